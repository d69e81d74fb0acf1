# Gerenuk-PPS sign-off, base revision after its functional ECO
design = "design-base_eco.json"

# the core clock's period, which the constraints read, and the bench run that gives power
[vars]
clk_period_ns = "1.176"
power_workload = "test=workload"

# the base's routed database, changed only by the ECO's cells
[frozen]
start = "build/flow/results/asap7/gerenuk_pps/base/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "the ECO adds the hit registers, mask gates and hit taps of the victim select's fix, and the free-slot flag with its gates, to the base's signed-off routed database, and the SoC floorplan and the neighbours' pin orders are frozen on that database"

# the ECO's counted cells: 48 hit registers, 48 mask gates, 30 hit taps (28 inverters, 2 OR gates), the
# free-slot flag's register and 39 gates, and the 23 hold buffers that its timing counts on the new scan
# hops (20 before routing, 3 after); fill taken out and put back is not counted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 189

[[goal]]
figure = "cells_removed"
max = 0

# deliberate faults that the project's own checks must catch
[[fault]]
patch = "tests/cases/faults/reset_xcheck_bvalid.patch"
command = "scripts/reset_xcheck design-base_eco.json build/checks/reset_xcheck tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv"
says = "control outputs X or Z after reset: s_axil_bvalid"

[[fault]]
name = "slvt_flood"
build = "tests/cases/faults/slvt_swap.tcl build/flow/results/asap7/gerenuk_pps/base/3_place.odb"
command = "scripts/slvt_share.tcl build/flow/results/asap7/gerenuk_pps/base/3_place.odb"
says = "standard cells are SLVT, over 35%"
needs = ["build/flow/results/asap7/gerenuk_pps/base/3_place.odb"]

[[fault]]
name = "l2_pin_west"
build = "tests/cases/faults/floorplan_pin_west.tcl build/flow/results/asap7/gerenuk_pps/base/3_3_place_gp.odb"
command = "scripts/check_floorplan.tcl build/flow/results/asap7/gerenuk_pps/base/3_3_place_gp.odb 49 54 80 flow/config.mk build/flow/results/asap7/gerenuk_pps/base/scan_chains.txt"
says = "port m_axi_arvalid is on the west edge, not north"
needs = ["build/flow/results/asap7/gerenuk_pps/base/3_3_place_gp.odb"]

[[fault]]
name = "scan_open_input"
build = "python3 tests/cases/faults/scan_open_input.py build/flow/results/asap7/gerenuk_pps/base_eco/6_final.v build/flow/results/asap7/gerenuk_pps/base_eco/scan_chains.txt"
command = "scripts/scan_flush build/flow/results/asap7/gerenuk_pps/base_eco/6_final.v build/flow/results/asap7/gerenuk_pps/base_eco/scan_chains.txt build/checks/scan_flush tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv"
says = "CHECK FAIL scan_flush: chain 3 position"
needs = ["build/flow/results/asap7/gerenuk_pps/base_eco/6_final.v"]

[[fault]]
name = "idle_gates_open"
build = "tests/cases/faults/idle_gates_open.tcl build/flow/results/asap7/gerenuk_pps/base_eco/6_final.odb"
command = "scripts/idle_power design-base_eco.json build/flow/results/asap7/gerenuk_pps/base_eco/6_final.odb constraints/gerenuk_pps.func.sdc build/flow/results/asap7/gerenuk_pps/base_eco/6_final.spef build/checks/idle_power tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv"
says = "CHECK FAIL idle_power: idle"
needs = ["build/flow/results/asap7/gerenuk_pps/base_eco/6_final.odb", "build/flow/results/asap7/gerenuk_pps/base_eco/6_final.spef"]
