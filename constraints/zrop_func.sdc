# Functional mode

# Clocks
# core_clk runs at the speed grade's period, in ps, which the grade's settings give as CORE_PERIOD
# (943 for 1.06 GHz, 833 for 1.20 GHz). Every bound below that follows the period is taken from it.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift off
# scan_en is held low in this mode. The shift mode times the scan paths with it high.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Reference register of a clock for the slowest or the fastest corner loaded
# A one-corner session picks the register nearest its own corner's mean arrival. The layout stages
# load the slow and fast corners together, and sign-off's setup binds at the slow corner and hold at
# the fast one, so they take the register that a session of each of those corners picks.
proc corner_reference {clock side} {
  set means {}
  foreach scene [sta::scenes] {
    lappend means [list [$scene name] [mean_clock_arrival $clock [$scene name]]]
  }
  set means [lsort -real -index 1 $means]
  lassign [lindex $means [expr {$side eq "late" ? "end" : 0}]] corner mean
  set clock_object [lindex [get_clocks $clock] 0]
  set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set ranked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
    lappend ranked [list [expr {abs(($early + $late) / 2 - $rise - $mean)}] [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "corner_reference: no register of $clock has a rising arrival at corner $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# Port references by session
# A one-corner session counts an input delay from its reference register's late arrival on setup
# and early arrival on hold, and each output delay is given from the corner's mean as a number,
# since the router's timer would count a reference pin the other way round. With several corners
# and the tree built, inputs take the slow corner's register on setup and the fast corner's on
# hold. Outputs keep the reference register there: the router counts it from its early arrival on
# setup, a few ps harsher than the mean, and a number would leave the launch clock without a common
# path, for which the timing ECO pads every output (bcast_out_op[0] to 369 ps of its 330 ps).
set one_corner [expr {[info commands ::sta::scenes] ne "" && [llength [sta::scenes]] == 1}]
set by_corner [expr {!$one_corner && [info exists ::clock_tree_built] && $::clock_tree_built}]
set core_setup [if {$by_corner} {list -clock core_clk -reference_pin [corner_reference core_clk late]} else {set core}]
set core_hold [if {$by_corner} {list -clock core_clk -reference_pin [corner_reference core_clk early]} else {set core}]
set core_external [if {$one_corner} {list -clock core_clk} else {set core}]
set core_mean [if {$one_corner} {mean_clock_arrival core_clk} else {expr 0}]
set ring_setup [if {$by_corner} {list -clock ring_clk -reference_pin [corner_reference ring_clk late]} else {set ring}]
set ring_hold [if {$by_corner} {list -clock ring_clk -reference_pin [corner_reference ring_clk early]} else {set ring}]
set ring_external [if {$one_corner} {list -clock ring_clk} else {set ring}]
set ring_mean [if {$one_corner} {mean_clock_arrival ring_clk} else {expr 0}]

# Quad port, west
set quad_in [get_ports {quad_valid quad_x[*] quad_y[*] quad_late quad_face quad_cover[*] quad_payload[*]}]
set_input_delay {*}$core_setup -max 470 $quad_in
set_input_delay {*}$core_hold -min 0 $quad_in
set_output_delay {*}$core_external -max [expr {470 - $core_mean}] [get_ports quad_ready]
set_output_delay {*}$core_external -min [expr {0 - $core_mean}] [get_ports quad_ready]

# Result port, east
set_input_delay {*}$core_setup -max 380 [get_ports res_ready]
set_input_delay {*}$core_hold -min 0 [get_ports res_ready]
set res_out [get_ports {res_valid res_mask[*] res_x[*] res_y[*]}]
set_output_delay {*}$core_external -max [expr {380 - $core_mean}] $res_out
set_output_delay {*}$core_external -min [expr {0 - $core_mean}] $res_out

# L2 port, east
set l2_in [get_ports {l2_rreq_ready l2_rdata_valid l2_rdata[*] l2_rdata_last l2_wreq_ready l2_wdata_ready}]
set_input_delay {*}$core_setup -max 510 $l2_in
set_input_delay {*}$core_hold -min 0 $l2_in
set l2_out [get_ports {l2_rreq_valid l2_rreq_addr[*] l2_rdata_ready l2_wreq_valid l2_wreq_addr[*] l2_wdata_valid l2_wdata[*] l2_wdata_last}]
set_output_delay {*}$core_external -max [expr {510 - $core_mean}] $l2_out
set_output_delay {*}$core_external -min [expr {0 - $core_mean}] $l2_out

# Broadcast, north in and south out
# The north inputs meet the neighbour's south outputs by abutment, and the two instances' clocks
# may differ by up to 40 ps. Hold across the seam is made on the south leg, which has the setup
# room: each south output must stay 40 ps past the mean clock arrival, and each north input gets
# no margin beyond its own flop's hold.
set bcast_in [get_ports {bcast_in_valid bcast_in_op[*]}]
set_input_delay {*}$core_setup -max 330 $bcast_in
set_input_delay {*}$core_hold -min 0 $bcast_in
set bcast_out [get_ports {bcast_out_valid bcast_out_op[*]}]
set_output_delay {*}$core_external -max [expr {330 - $core_mean}] $bcast_out
set_output_delay {*}$core_external -min [expr {-40 - $core_mean}] $bcast_out

# Register ring, north in and south out
# The seam is split as on the broadcast pins.
set ring_in [get_ports {ring_in_valid ring_in_write ring_in_bcast ring_in_hop[*] ring_in_addr[*] ring_in_data[*]}]
set_input_delay {*}$ring_setup -max 4000 $ring_in
set_input_delay {*}$ring_hold -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_write ring_out_bcast ring_out_hop[*] ring_out_addr[*] ring_out_data[*]}]
set_output_delay {*}$ring_external -max [expr {4000 - $ring_mean}] $ring_out
set_output_delay {*}$ring_external -min [expr {-40 - $ring_mean}] $ring_out

# Scan ports, west
# Chains 0 to 6 run on core_clk and chain 7 on ring_clk. They sit beside the quad port and get
# its budget, although scan_en is held low here and no scan flop takes SI.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_setup -max 470 $scan_core_in
set_input_delay {*}$core_hold -min 0 $scan_core_in
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_external -max [expr {470 - $core_mean}] $scan_core_out
set_output_delay {*}$core_external -min [expr {0 - $core_mean}] $scan_core_out
set_input_delay {*}$ring_setup -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_hold -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_external -max [expr {4000 - $ring_mean}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_external -min [expr {0 - $ring_mean}] [get_ports {scan_out[7]}]

# Reset pins
# Both resets are asynchronous at the pins and enter a two-flop synchronizer in their own domain.
# Each pin counts from its domain's clock edge, bounded to one period of that domain, and has no
# hold check, since its edges are unrelated to the clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Levels cross through two-flop synchronizers, and the staging
# registers are held still by the commit handshake while core_clk copies them. Bound each crossing
# to one core_clk period, so that a synchronizer keeps nearly a full cycle to settle and the copied
# word arrives within one cycle, and drop hold between unrelated edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
