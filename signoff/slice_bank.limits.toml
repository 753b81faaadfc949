# slice_bank sign-off limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_bank_write_stalls"
max = 0

# Outline fixed at RTL freeze: 52% utilization after placement,
# 917.76 x 975.24 um.
[[goal]]
figure = "die_area_um2"
max = 895050
