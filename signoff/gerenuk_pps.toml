# Gerenuk-PPS sign-off configuration
include = ["signoff/gerenuk_pps.limits.toml", "signoff/gerenuk_pps.$variant.toml"]
name = "gerenuk_pps-$variant"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/gerenuk_pps/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/gerenuk_pps/$variant/6_final.odb"
gds = "build/flow/results/asap7/gerenuk_pps/$variant/6_final.gds"

# modes; the constraints take the core clock's period from the revision's configuration
[[mode]]
name = "func"
sdc = ["constraints/gerenuk_pps.func.sdc"]
vars = { PPS_CLK_PERIOD_NS = "$clk_period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/gerenuk_pps.shift.sdc"]
vars = { PPS_CLK_PERIOD_NS = "$clk_period_ns" }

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

# outputs that the design holds constant
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]"]
reason = "every read starts on a 256-byte boundary, because DRAW_BASE keeps bits 7:0 at 0 and a program starts at PROG_BASE + handle * 512"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "the longest burst is a program load of 32 beats (ARLEN 31)"

[[allow]]
what = "constant_output"
names = ["ren_vslot[6]", "ren_vslot[13]", "ren_fslot[6]", "ren_fslot[13]"]
reason = "slot numbers are 7 bits at every port, and with DIR_ENTRIES = 48 the top bit of each is 0"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the registers answer OKAY (0) or SLVERR (2) only"

# register address bits below the word
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored"

# power from the sustained full-load window of the workload run, at the revision's clock
[power]
workload = "$power_workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
