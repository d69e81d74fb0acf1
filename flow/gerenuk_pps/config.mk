# Gerenuk-PPS block settings

# Locate the project
export PPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PPS_FLOW := $(PPS_ROOT)/flow
export PPS_BLOCK := $(PPS_FLOW)/gerenuk_pps

# Name the design
export DESIGN_NAME = gerenuk_pps
export DESIGN_NICKNAME = gerenuk_pps
export PLATFORM = asap7

# Read the RTL in the order of the revision's design description
# The final revision's define selects its victim select in the directory. The 950 MHz grade is the
# final's RTL, built at its own clock.
ifneq ($(filter final final_950,$(FLOW_VARIANT)),)
export PPS_DESIGN = $(PPS_ROOT)/design-$(FLOW_VARIANT).json
export VERILOG_DEFINES = -DPPS_FINAL
else
export PPS_DESIGN = $(PPS_ROOT)/design.json
endif
export VERILOG_FILES = $(addprefix $(PPS_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PPS_DESIGN)))

# Take the core clock's period from the design description
# The constraints read it from PPS_CLK_PERIOD_NS, and synthesis maps at it.
export PPS_CLK_PERIOD_NS := $(shell python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' $(PPS_DESIGN))

# Read the mode constraints through a stub that keeps their own folder
export SDC_FILE = $(WORK_HOME)/sdc/$(FLOW_VARIANT)/gerenuk_pps.func.sdc
export PPS_SDC_FUNC = $(PPS_ROOT)/constraints/gerenuk_pps.func.sdc
export PPS_SDC_SHIFT = $(PPS_ROOT)/constraints/gerenuk_pps.shift.sdc

# Add the SRAM macros
PPS_MACROS = fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(PPS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PPS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Load the port driver of the constraints
# BUFx4_ASAP7_75t_R is the specification's port driver. Its RVT library is read for that cell alone,
# and every RVT cell stays on the don't-use list that the Makefile passes.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Add each stage's settings
include $(PPS_BLOCK)/synth.mk
include $(PPS_BLOCK)/floorplan.mk
include $(PPS_BLOCK)/place.mk
