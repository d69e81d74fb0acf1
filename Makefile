# Gerenuk-PPS build

VARIANT ?= base
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WORK := $(ROOT)/build/flow
STAMPS := $(WORK)/stamps/$(VARIANT)
RESULTS := $(WORK)/results/asap7/gerenuk_pps/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/gerenuk_pps/$(VARIANT)
LOGS := $(WORK)/logs/asap7/gerenuk_pps/$(VARIANT)
SDC_STUB := $(WORK)/sdc/$(VARIANT)/gerenuk_pps.func.sdc

ifeq ($(filter $(VARIANT),base base_eco final final_950),)
$(error VARIANT must be base, base_eco, final or final_950)
endif

# Keep DFFHQx4 and every RVT cell out of the netlist
# The platform sets DONT_USE_CELLS itself, so the list must come from make's command line.
# DFFHQx4 has no scan twin, and the RVT library is read only for the port driver of the constraints.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Keep scan flops and SLVT out of synthesis
# The floorplan swaps flops for scan flops, which repair may then size, and repair may swap a critical
# cell to SLVT.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL

# Run the flow's goals of a stage one at a time
# They hand files to each other that the flow's Makefile does not name as prerequisites, so under
# make -j (make signoff) they raced: synthesis read its canonical RTLIL before it was written.
# The ECO'd base names its design description here, so that the flow's settings stay as the base's.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) $(if $(filter base_eco,$(VARIANT)),PPS_DESIGN=$(DESIGN_JSON))

DESIGN_JSON := $(ROOT)/$(if $(filter base,$(VARIANT)),design.json,design-$(VARIANT).json)
RTL := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
CONSTRAINTS := $(wildcard $(ROOT)/constraints/*.sdc)
LIBRARY := $(wildcard $(ROOT)/flow/lib/*.tcl)
BLOCK := $(ROOT)/flow/gerenuk_pps

# Inputs of each stage
# Synthesis reads only the file list of the design description, so the bench's entries there never
# rerun it.
SYNTH_INPUTS := $(RTL) $(ROOT)/flow/config.mk $(BLOCK)/config.mk $(BLOCK)/synth.mk
FLOORPLAN_INPUTS := $(addprefix $(BLOCK)/,floorplan.mk floorplan.tcl pdn.tcl) $(LIBRARY)
GLOBAL_PLACE_INPUTS := $(addprefix $(BLOCK)/,place.mk scan.tcl) $(LIBRARY) $(CONSTRAINTS)
PLACE_INPUTS := $(addprefix $(BLOCK)/,resize.tcl place_report.tcl) $(addprefix $(ROOT)/flow/lib/,picture.py layout_files.py)

# Run a stage when its inputs differ from its stamp
# A stamp holds the hash of the stage's input files, its settings and the stamp of the stage before,
# so file dates never matter and a change reruns that stage and every later one.
# $(1) stage, $(2) stage before, $(3) input files, $(4) settings, $(5) outputs, $(6) command
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$( { $(if $(2),cat $(STAMPS)/$(2);) cat $(3); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && ls $(5) >/dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, database kept"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(STAMPS)/$(1) $(5); \
	  /usr/bin/time -f "$(1): %e s, peak memory %M kB" -o $(LOGS)/$(1).time sh -c '$(6)' && \
	  cat $(LOGS)/$(1).time && \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# Commands of each stage
SYNTH_RUN = $(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth && \
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(BLOCK)/synth_report.tcl RUN_LOG_NAME_STEM=1_3_synth_report
FLOORPLAN_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(BLOCK)/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan && \
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_place_gp_skip_io.odb && \
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
GLOBAL_PLACE_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_3_place_gp
PLACE_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(BLOCK)/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report && \
	klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd image=$(REPORTS)/3_place.png -rd lefs="$(PICTURE_LEFS)" \
	-r $(ROOT)/flow/lib/picture.py

# LEFs for the layout picture
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)


.PHONY: eco-rtl
.PHONY: all synth floorplan global_place place ci-flow check clean ci-function-base ci-function-base_eco \
	ci-function-final
all: place

# Patch a copy of the base's victim select for its functional ECO
# The base's RTL stays as release 1.1 signed it off. The ECO'd base is synthesized from this copy, for
# the equivalence of its routed database, and simulated from it.
ECO_RTL := $(ROOT)/build/eco/rtl/pps_victim.sv
$(ECO_RTL): $(ROOT)/rtl/pps_victim.sv $(ROOT)/eco/pps_victim.patch
	@mkdir -p $(dir $@)
	patch --quiet -o $@ $(ROOT)/rtl/pps_victim.sv $(ROOT)/eco/pps_victim.patch

eco-rtl: $(ECO_RTL)

# Synthesize, then count cells
synth: $(if $(filter base_eco,$(VARIANT)),$(ECO_RTL))
	@mkdir -p $(dir $(SDC_STUB))
	@echo 'source $(ROOT)/constraints/gerenuk_pps.func.sdc' > $(SDC_STUB)
	$(call stage,synth,,$(SYNTH_INPUTS),$(VARIANT) $(SYNTH_DONT_USE),$(RESULTS)/1_synth.odb,$(SYNTH_RUN))
	@grep -v '(\* src = ' $(RESULTS)/1_2_yosys.v | cat - $(RESULTS)/1_2_yosys.sdc | sha256sum | cut -d' ' -f1 \
	  > $(STAMPS)/netlist

# Build the floorplan with scan flops, macros, pins and power grid
# The floorplan follows the netlist's content, without its source-line attributes, so an edit of the
# RTL or the synthesis settings that leaves the netlist as it was keeps the layout.
floorplan: synth
	$(call stage,floorplan,netlist,$(FLOORPLAN_INPUTS),$(DONT_USE),$(RESULTS)/2_floorplan.odb,$(FLOORPLAN_RUN))

# Place globally, timing and routability driven, and stitch the chains
global_place: floorplan
	$(call stage,global_place,floorplan,$(GLOBAL_PLACE_INPUTS),$(DONT_USE),$(RESULTS)/3_3_place_gp.odb,$(GLOBAL_PLACE_RUN))

# Repair, legalize and report the placement
place: global_place
	$(call stage,place,global_place,$(PLACE_INPUTS),$(DONT_USE),$(RESULTS)/3_place.odb,$(PLACE_RUN))

# Check a database in both modes
# Names in the constraints that match nothing, unconstrained endpoints, illegal macros and unconnected
# supplies fail it.
CHECK_DB ?= 3_place
check:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" PPS_CHECK_DB=$(CHECK_DB) PPS_CHECK_MODE=func \
	  run RUN_SCRIPT=$(BLOCK)/check.tcl RUN_LOG_NAME_STEM=check_func
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" PPS_CHECK_DB=$(CHECK_DB) PPS_CHECK_MODE=shift \
	  run RUN_SCRIPT=$(BLOCK)/check.tcl RUN_LOG_NAME_STEM=check_shift
	@! grep -h "^CHECK FAIL" $(LOGS)/check_func.log $(LOGS)/check_shift.log
	@grep -q "^CHECK PASS" $(LOGS)/check_func.log && grep -q "^CHECK PASS" $(LOGS)/check_shift.log

# Run the base revision through global placement and check it
ci-flow:
	$(MAKE) --no-print-directory VARIANT=base global_place
	$(MAKE) --no-print-directory VARIANT=base CHECK_DB=3_3_place_gp check

# Remove this variant's build
clean:
	rm -rf $(STAMPS) $(RESULTS) $(REPORTS) $(LOGS) $(WORK)/objects/asap7/gerenuk_pps/$(VARIANT) $(dir $(SDC_STUB))

# Run the project's own checks on the placed database of CI
# Utilization may sit between 49% and 54% after placement, and no region above 80%.
CI_DB := $(RESULTS)/3_3_place_gp.odb
ci-checks:
	scripts/check_floorplan.tcl $(CI_DB) 49 54 80 flow/config.mk $(RESULTS)/scan_chains.txt
	scripts/slvt_share.tcl $(CI_DB)

# Prove the surviving mutants equivalent
proofs:
	tests/proofs/run

# Run the mutants of the base ECO's patch through the bench
# About 20 minutes on two threads: each mutant is a bench build of its own.
eco-mutants:
	tests/eco_mutants/run

# Judge each revision's function
CI_JOBS ?= 5
ci-function-base_eco: eco-rtl
ci-function-base ci-function-base_eco ci-function-final: ci-function-%:
	signoff run $(SIGNOFF_CONFIG) -D variant=$* -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/ci/function-$*

# Place the base revision and judge its constraints and floorplan
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(CI_DB) --out build/ci/early
	$(MAKE) --no-print-directory ci-checks

# Place the 950 MHz grade and judge its constraints at its clock
# The grade's netlist is the final's, so this holds the grade's constraints, not its function, at every
# landing. It judges the placed database, as for the base, because the synthesized netlist has no scan
# chains yet, so the false path to scan_out matches nothing there.
ci-early-final_950:
	$(MAKE) --no-print-directory VARIANT=final_950 global_place
	signoff run $(SIGNOFF_CONFIG) -D variant=final_950 --early build/flow/results/asap7/gerenuk_pps/final_950/3_3_place_gp.odb \
	  --out build/ci/early-final_950

# Judge the function, the proofs, the constraints and the floorplan at every landing
# The five parts run side by side on about 15 cores: 5 for each revision's function, 4 for the layout
# and up to 4 proofs at once, which wait on the layout's single-threaded steps, and the grade's
# placement, 4 more.
SIGNOFF_CONFIG := signoff/gerenuk_pps.toml
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j5 ci-function-base_eco ci-function-final proofs ci-layout ci-early-final_950; \
	status=$$?; \
	echo "ci: ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: ci ci-checks ci-layout ci-early-final_950 proofs eco-mutants

include $(ROOT)/flow/backend.mk
include $(ROOT)/flow/signoff.mk
