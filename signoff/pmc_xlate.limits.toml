# Buchite-PMC translator partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# Fabric clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at 54% utilization of the free area, with the pseudo-LRU state of
# every set of both caches (4,307 um2 of placed cells, 4,213 um2 of macros)
[[goal]]
figure = "die_area_um2"
max = 13100
