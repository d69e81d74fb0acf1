# Gerenuk-PPS clock tree settings

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Time and repair at the slow and fast corners
# The SRAMs have a typical view only, which both corners read, and the constraints derate it.
# The RVT buffer library stays in both lists for the constraints' port driver.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
    $(foreach macro,$(PPS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Keep a few picoseconds of hold in hand
# Extraction after routing and the flat reading of sign-off each moved hold by a few ps.
export HOLD_SLACK_MARGIN = 5

# Build the tree from LVT BUFx12
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30

# Prepare the tree, then repair once it is built
# Repair waits for POST_CTS_TCL, which reads the constraints again so that the port budgets count
# from the built tree.
export PRE_CTS_TCL = $(PPS_BLOCK)/clock.tcl
export POST_CTS_TCL = $(PPS_BLOCK)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Clock the registers of late inputs later in the 950 MHz grade
# The limit is the specification's port-register skew, 5% of the period (52.6 ps at 1.052 ns). The
# revisions at 850 MHz keep the balanced tree, as released.
ifeq ($(FLOW_VARIANT),final_950)
export PPS_PORT_SKEW_PS = $(shell python3 -c 'print(round(0.05 * $(PPS_CLK_PERIOD_NS) * 1000, 1))')
endif
