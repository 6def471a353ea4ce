# Quilt-ZROP limits

kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

# M8 and M9 belong to the chip's power grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Quad port from the rasterizer crossbar
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Result port to the color backend
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# L2 fill and evict port
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# Flush and clear broadcast, north in and south out
[[timing.port]]
name = "bcast_in_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "bcast_out_*"
modes = ["func"]
output_ns = [0.0, 0.330]

# Register ring, north in and south out
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# One quad per cycle on tile hits
[[goal]]
figure = "bench_hit_quads_per_cycle"
min = 1.0

# Quad accepted to result presented on a tile hit
[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 100.224 x 144.000 um, aspect 1.44, for 56% utilization
[[goal]]
figure = "die_area_um2"
min = 14432.0
max = 14433.0
