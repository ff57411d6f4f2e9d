# Binner limits from the specification (both outline revisions)
kind = "block"
kit = "ihp-sg13g2"

# planned size: 31,000 instances; ceiling twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 117.5 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

# scan shift, 50 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# west: segment input, 65%
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.53]
output_ns = [0.0, 5.53]
driver = "sg13g2_buf_4"
load_ff = 20

# east: strip output, 45%
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.83]
output_ns = [0.0, 3.83]
driver = "sg13g2_buf_4"
load_ff = 20

# north: overflow and status flags, 40%
[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 3.40]
driver = "sg13g2_buf_4"
load_ff = 20

# south: clock, reset, scan and memory test, 50%
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.26]
output_ns = [0.0, 4.26]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift: each side keeps its share of the shift period
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# a row of 512 pieces leaves in about 260 cycles with four lanes
[[goal]]
figure = "bench_row_cycles"
max = 270

# outline fixed at RTL freeze: 49% starting utilization gives a die of
# 2,651.55 x 1,767.70 um; revision B gives up a north strip of it
[[goal]]
figure = "die_area_um2"
max = 4687200
