# Maracayo-CKC sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# 48,000 placed instances planned; twice that as the ceiling
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR analysis estimates for the SRAMs
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_64x28  = 0.4

# Clocks: the first entry that matches binds
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode
[[timing.port]]
name     = ["cr_ready"]
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name     = ["rd_*"]
modes    = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name      = ["cr_*"]
modes     = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = ["queue_almost_full"]
modes     = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Port budgets in scan shift at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput (one line every two cycles) and clean-read latency
# from the testbench's workload run
[[goal]]
figure = "bench_line_interval_cycles"
max    = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 16

# Outline at RTL freeze: 2:1, long edge south, 52% starting utilization of
# the frozen RTL's synthesized cells, scan growth and macros
# (263.52 x 131.76 um core, 265.68 x 133.92 um die)
[[goal]]
figure = "die_area_um2"
max    = 35580
