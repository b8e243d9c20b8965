# Buchite-PMC top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Fabric clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# APB clock, functional mode
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Cluster ports
[[timing.port]]
name = "cl0_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "cl1_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "cl2_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "cl3_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Packet-memory AXI port
[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# APB port
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Sustained read bandwidth on cursor and cache hits
[[goal]]
figure = "bench_read_bits_per_cycle"
min = 1024

# First beat of a read that hits the cursor and the data cache
[[goal]]
figure = "bench_hit_first_beat_cycles"
max = 12

# Added latency of one chain hop
[[goal]]
figure = "bench_chain_hop_cycles"
max = 2

# Outline of the partition row at 2:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 110700
