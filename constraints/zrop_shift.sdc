# Scan shift mode

# Clocks
# Both clocks shift at 100 MHz and stay asynchronous to each other.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift on
# scan_en is held high for the whole mode, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, west
# Chains 0 to 6 shift on core_clk and chain 7 on ring_clk.
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 4000 $scan_core
set_input_delay {*}$core -min 0 $scan_core
set scan_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 4000 $scan_core
set_output_delay {*}$core -min 0 $scan_core
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Quad, result, L2 and broadcast ports on core_clk
set core_in [get_ports {quad_valid quad_x[*] quad_y[*] quad_late quad_face quad_cover[*] quad_payload[*]
  res_ready l2_rreq_ready l2_rdata_valid l2_rdata[*] l2_rdata_last l2_wreq_ready l2_wdata_ready
  bcast_in_valid bcast_in_op[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {quad_ready res_valid res_mask[*] res_x[*] res_y[*]
  l2_rreq_valid l2_rreq_addr[*] l2_rdata_ready l2_wreq_valid l2_wreq_addr[*] l2_wdata_valid l2_wdata[*] l2_wdata_last
  bcast_out_valid bcast_out_op[*]}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
# Hold across the seam is made on the south outputs, as in the functional mode
set_output_delay {*}$core -min -40 [get_ports {bcast_out_valid bcast_out_op[*]}]

# Register ring on ring_clk
set ring_in [get_ports {ring_in_valid ring_in_write ring_in_bcast ring_in_hop[*] ring_in_addr[*] ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_write ring_out_bcast ring_out_hop[*] ring_out_addr[*] ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min -40 $ring_out

# Reset pins
# Both resets are asynchronous at the pins and enter a two-flop synchronizer in their own domain.
# Each pin counts from its domain's clock edge, bounded to one shift period, and has no hold
# check, since its edges are unrelated to the clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The clocks stay asynchronous while shifting, and no chain crosses between them. Both speed grades
# share this mode, so the functional crossings keep the 943 ps bound of the 1.06 GHz grade, well
# inside the 10 ns shift period, and hold between unrelated edges is dropped.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
