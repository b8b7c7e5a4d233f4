# forward-link modulator, IHP SG13G2: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# functional port budgets
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["epoch_strobe"]
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# scan shift: every port against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# throughput: one composite sample every six clk_core cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 6.0

# outline fixed at RTL freeze: 53% utilization, 1.4:1, die 1507.68 x 2105.46 um
[[goal]]
figure = "die_area_um2"
max = 3174400
