# Gerenuk-PPS sign-off limits, from the statement of work

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# assumed macro power for the static drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# clocks: shift first, so that it is never held to the functional period
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# L2 AXI4 read master, north edge
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# shader-cluster fetch ports, south edge
[[timing.port]]
name = ["fp*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# renderer draws and completion credits, east edge
[[timing.port]]
name = ["ren_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# west edge: AXI4-Lite, interrupt, clocks, resets and scan
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained throughput and fetch latency, printed by the workload run
[[goal]]
figure = "bench_hit_draws_per_kcycle"
min = 2000

[[goal]]
figure = "bench_fetch_reads_per_kcycle"
min = 4000

[[goal]]
figure = "bench_fetch_latency_cycles"
max = 6

# outline fixed at RTL freeze: 241.92 x 123.12 um die from the base netlist at 51% utilization;
# the final revision keeps it
[[goal]]
figure = "die_area_um2"
max = 29786
