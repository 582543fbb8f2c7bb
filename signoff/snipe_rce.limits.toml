kind = "block"
kit = "asap7"

# The specification plans about 52,000 cells. This ceiling is twice that.
cells = 104000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "inflt_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ovf_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "free_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PORT BUDGETS, SCAN SHIFT
# Every port in shift mode takes the APB budget, since both run at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# OUTLINE
# Fixed at RTL freeze: the die that gives 53% starting utilization of the frozen netlist at 1.5:1
# (235.28 x 156.87 um, 36,908 um2 in the frozen design's sign-off).
[[goal]]
figure = "die_area_um2"
min = 36500
max = 36950

# THROUGHPUT
[[goal]]
figure = "bench_updates_per_cycle"
min = 2.0

[[goal]]
figure = "bench_reclaims_per_cycle"
min = 1.0
