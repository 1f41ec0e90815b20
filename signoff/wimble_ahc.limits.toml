# Wimble-AHC send slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals and clocks on M1 to M7

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x64 = 2.5, fakeregfile_128x64 = 2.0 }

[timing]
max_delay_ns = 1.25                 # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.2]

# PORT BUDGETS, functional mode
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# PORT BUDGETS, every mode
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_hit_mrps"           # FIGURE hit_mrps from the sustained all-hit workload
min = 400.0

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 53% starting utilization at RTL freeze: 255.6 x 159.8 um core, 1.08 um margin
max = 41800.0
