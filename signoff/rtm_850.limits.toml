# Lyddite-RTM sign-off limits, from the requirements (statement of work)
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # M1 to M7 for signals

[power]
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 4.0      # stated macro powers
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeregfile_64x64 = 1.5

# Clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_mon"
modes = ["func"]
period_ns = 1.1765                 # 850 MHz ECO revision
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

# Ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "trc_*"                     # trace input, south edge
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "trp_*"                     # trap, acknowledge and empty, south edge
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "l2_*"                      # L2 port, north edge
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "fab_*"                     # ring pass-through, west in, east out
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "apb_*"                     # APB, south edge
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Outline at netlist freeze: 52% starting utilization, about 2.2:1
[[goal]]
figure = "die_area_um2"              # 270.864 x 124.2 um die of the frozen netlist
max = 33650

# Testbench figures
[[goal]]
figure = "bench_records_per_kcycle"   # sustained workload, 2% metadata miss rate
min = 1600

[[goal]]
figure = "bench_hit_trap_latency"     # record accepted to trap, hit without bank conflict
max = 9
