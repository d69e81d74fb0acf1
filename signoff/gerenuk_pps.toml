# Gerenuk-PPS sign-off configuration
include = "signoff/gerenuk_pps.limits.toml"
name = "gerenuk_pps-$variant"
design = "design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/gerenuk_pps/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/gerenuk_pps/$variant/6_final.odb"
gds = "build/flow/results/asap7/gerenuk_pps/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/gerenuk_pps.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gerenuk_pps.shift.sdc"]

# macros, simulated by the project's plain models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
reason = "each reset pin is asynchronous and enters a two-flop synchronizer of its own clock"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

# power from the sustained full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
