# dsirx sign-off limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ppia_clk", "ppib_clk"]
modes = ["func", "bist"]
period_ns = 10.667
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ppia_clk", "ppib_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.3, 0.3]

[[timing.port]]
name = ["ppia_*", "ppib_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["dec*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[goal]]
figure = "bench_dec_cycles_per_word"
max = 2.0

[[goal]]
figure = "bench_release_cycles"
max = 10

[[goal]]
figure = "bench_port_words_lost"
max = 0

[[goal]]
figure = "bench_bank_write_stalls"
max = 0

# Outline fixed at RTL freeze: 52% utilization in the partitions, 20.16 um
# channels, 4,091.52 x 1,632.96 um.
[[goal]]
figure = "die_area_um2"
max = 6681300
