# Gerenuk-PPS back end

# Run ORFS with a stage's own settings
# Each settings file includes the one of the stage before, so a change reruns its stage and every
# later one. Routing runs on 12 threads, every other stage on 4. The flow's goals run one at a time
# even under make -j, as in synthesis.
BACKEND_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) DONT_USE_CELLS="$(DONT_USE)"
CTS_ORFS = $(BACKEND_ORFS) DESIGN_CONFIG=$(BLOCK)/cts.mk NUM_CORES=4
ROUTE_ORFS = $(BACKEND_ORFS) DESIGN_CONFIG=$(BLOCK)/route.mk NUM_CORES=12
ECO_ORFS = $(BACKEND_ORFS) DESIGN_CONFIG=$(BLOCK)/eco.mk NUM_CORES=4
FINAL_ORFS = $(BACKEND_ORFS) DESIGN_CONFIG=$(BLOCK)/final.mk NUM_CORES=4
VIEWS := $(WORK)/views/$(VARIANT)

# Inputs of each stage
CTS_INPUTS := $(addprefix $(BLOCK)/,cts.mk clock.tcl cts_repair.tcl) $(ROOT)/flow/lib/clock.tcl \
	$(ROOT)/flow/lib/cells.tcl $(CONSTRAINTS)
GRT_INPUTS := $(addprefix $(BLOCK)/,route.mk route_layers.tcl route_global.tcl)
ROUTE_INPUTS := $(addprefix $(BLOCK)/,route_decap.tcl route_straps.tcl route_report.tcl)
ECO_INPUTS := $(addprefix $(BLOCK)/,eco.mk eco.tcl) $(addprefix $(ROOT)/flow/lib/,clock.tcl cells.tcl)
FINAL_INPUTS := $(addprefix $(BLOCK)/,final.mk final_report.tcl) \
	$(if $(filter base_eco,$(VARIANT)),$(ROOT)/flow/lib/def_legs.py)
VIEWS_INPUTS := $(addprefix $(BLOCK)/,views_liberty.tcl views_abstract.tcl views_model.tcl views_sdc.tcl) \
	$(ROOT)/scripts/clock_tree_report.tcl $(CONSTRAINTS)

# Commands of each stage
CTS_RUN = $(CTS_ORFS) do-4_1_cts do-4_cts
GRT_RUN = $(ROUTE_ORFS) do-5_1_grt
# Detailed routing takes 28 to 30 GB on 12 threads, so the two revisions' routes and the ECOs' patch
# routes wait for each other through one lock. The ECO takes it only around its detailed routes.
ROUTE_LOCK := $(WORK)/route.lock
ROUTE_RUN = flock $(ROUTE_LOCK) $(ROUTE_ORFS) do-5_2_route && \
	$(ROUTE_ORFS) run RUN_SCRIPT=$(BLOCK)/route_report.tcl RUN_LOG_NAME_STEM=5_4_route_report
ECO_RUN = PPS_ROUTE_LOCK=$(ROUTE_LOCK) $(ECO_ORFS) run RUN_SCRIPT=$(BLOCK)/eco.tcl RUN_LOG_NAME_STEM=5_3_eco

# Start the ECO'd base from a copy of the base's final database
BASE_ECO_ORFS = $(BACKEND_ORFS) DESIGN_CONFIG=$(BLOCK)/base_eco.mk NUM_CORES=4
BASE_ECO_INPUTS := $(addprefix $(BLOCK)/,eco.mk base_eco.mk base_eco.tcl eco_hit_nets.py) $(ROOT)/flow/lib/cells.tcl \
	$(ROOT)/flow/lib/clock.tcl
BASE_ECO_RUN = mkdir -p $(RESULTS) && \
	cp $(BASE_RESULTS_DIR)/6_final.odb $(RESULTS)/5_0_eco_start.odb && \
	cp $(BASE_RESULTS_DIR)/6_final.sdc $(RESULTS)/5_1_grt.sdc && \
	python3 $(BLOCK)/eco_hit_nets.py $(BASE_RESULTS_DIR)/6_final.v $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  $(RESULTS)/eco_hits.json > $(LOGS)/5_3_eco_hits.log && \
	PPS_ROUTE_LOCK=$(ROUTE_LOCK) PPS_ECO_HITS=$(RESULTS)/eco_hits.json PPS_ECO_SPEF=$(BASE_RESULTS_DIR)/6_final.spef \
	PPS_ECO_CHAINS_IN=$(BASE_RESULTS_DIR)/scan_chains.txt PPS_ECO_CHAINS_OUT=$(RESULTS)/scan_chains.txt \
	$(BASE_ECO_ORFS) run RUN_SCRIPT=$(BLOCK)/base_eco.tcl RUN_LOG_NAME_STEM=5_3_eco

# Fill the repaired database
# The flow's fill step names 5_2_route.odb, but its loader keeps a database that is already open, so
# OpenROAD opens the ECO's database first. The GDS writer's technology file lists the LEFs that place
# the cells, and make keeps an older one, so it is written again with this stage's list.
#
# The ECO'd base's patch routes wrote every net as whole paths, which the GDS streamer extends only at
# their two ends, so its DEF is written again one leg at a time before streaming (flow/lib/def_legs.py).
FINAL_RUN = $(FINAL_ORFS) OR_ARGS="-db $(RESULTS)/5_2_eco.odb" do-5_3_fillcell && \
	rm -f $(WORK)/objects/asap7/gerenuk_pps/$(VARIANT)/klayout.lyt && \
	$(FINAL_ORFS) do-5_route do-5_route.sdc do-finish && \
	$(if $(filter base_eco,$(VARIANT)),python3 $(ROOT)/flow/lib/def_legs.py $(RESULTS)/6_final.def $(RESULTS)/6_final.legs.def && \
	  mv $(RESULTS)/6_final.legs.def $(RESULTS)/6_final.def && ) \
	$(FINAL_ORFS) do-gds
# Write the hand-off views
# The abstract, netlists and GDS need no corner. Each corner's parasitics and timing model, each mode's
# written constraints and each corner and mode's clock tree report come from a session of their own,
# because a session with several corners mixes their clock latencies, and OpenSTA crashed when a second
# mode was read into one session.
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_ORFS = $(FINAL_ORFS) PPS_VIEWS=$(VIEWS)
VIEWS_CLOCK_LOGS := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(LOGS)/7_clock_tree_$(corner)_$(mode).log))
VIEWS_RUN = rm -rf $(VIEWS) && mkdir -p $(VIEWS)/constraints && \
	$(VIEWS_ORFS) CORNERS=slow run RUN_SCRIPT=$(BLOCK)/views_abstract.tcl RUN_LOG_NAME_STEM=7_views_abstract && \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ORFS) CORNERS=$(corner) \
	  run RUN_SCRIPT=$(BLOCK)/views_model.tcl RUN_LOG_NAME_STEM=7_views_$(corner) && ) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_ORFS) CORNERS="slow fast" PPS_VIEWS_MODE=$(mode) \
	  run RUN_SCRIPT=$(BLOCK)/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$(mode) && ) \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_ORFS) CORNERS=$(corner) \
	  PPS_CLOCK_MODE=$(mode) PPS_CLOCK_SPEF=$(VIEWS)/gerenuk_pps_$(corner).spef \
	  run RUN_SCRIPT=$(ROOT)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=7_clock_tree_$(corner)_$(mode) && )) \
	grep -h -e "^CLOCK" -e "^CHECK" $(VIEWS_CLOCK_LOGS) > $(VIEWS)/gerenuk_pps_clock_tree.txt && \
	cp $(RESULTS)/6_final.gds $(VIEWS)/gerenuk_pps.gds && \
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/gerenuk_pps_scan_chains.txt && \
	cp $(CONSTRAINTS) $(VIEWS)/constraints/
VIEWS_OUTPUTS := $(addprefix $(VIEWS)/gerenuk_pps,.gds .lef .v _physical.v _clock_tree.txt _scan_chains.txt) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/gerenuk_pps_$(corner).lib $(VIEWS)/gerenuk_pps_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/gerenuk_pps_$(mode).sdc) \
	$(addprefix $(VIEWS)/constraints/,$(notdir $(CONSTRAINTS)))

# Find the total of the last congestion table of global routing
OVERFLOW_LINE := ^Total +[0-9]+ +[0-9]+ +[0-9.]+%

# Detailed routing starts only from a global route this close to closure
ROUTE_SETUP_LIMIT_PS ?= -50

# Print the figures of a stage from its logs
# $(1) stage logs
define figures
	@grep -h "^FIGURES" $(1) || true
endef

.PHONY: cts grt route eco final views handoff backend

# Build and balance the clock trees, then repair setup and hold
# The back end starts from the placement's stamp and never reruns placement itself.
cts:
	@test -f $(STAMPS)/place || { echo "cts: no placement, run make place first"; exit 1; }
	$(call stage,cts,place,$(CTS_INPUTS),$(DONT_USE),$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc,$(CTS_RUN))
	$(call figures,$(LOGS)/4_1_cts.log)

# Route globally and repair on the routes
grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS),$(DONT_USE),$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc,$(GRT_RUN))
	$(call figures,$(LOGS)/5_1_grt.log)
	@grep -hE "$(OVERFLOW_LINE)" $(LOGS)/5_1_grt.log | tail -1 | awk '{print "FIGURES grt overflow " $$NF}'

# Route in detail, once global routing has no overflow and setup is near closure
route: grt
	@grep -hE "$(OVERFLOW_LINE)" $(LOGS)/5_1_grt.log | tail -1 | awk '$$NF != 0 {print "route: global routing overflows by " $$NF; exit 1}'
	@grep -h "^FIGURES grt slow" $(LOGS)/5_1_grt.log | tail -1 | \
	  awk '$$5 < $(ROUTE_SETUP_LIMIT_PS) {print "route: setup misses by " $$5 " ps at global route"; exit 1}'
	$(call stage,route,grt,$(ROUTE_INPUTS),$(DONT_USE),$(RESULTS)/5_2_route.odb,$(ROUTE_RUN))
	$(call figures,$(LOGS)/5_4_route_report.log)

ifeq ($(VARIANT),base_eco)
# Apply the functional ECO to the base's signed-off database
# The ECO'd base starts from the base's routed, filled database, which make builds or keeps by its own
# stamps. The search for the hit nets reads the base's netlist, and the ECO writes 5_2_eco.odb and the
# new chain description for the final stage.
BASE_RESULTS_DIR := $(WORK)/results/asap7/gerenuk_pps/base
eco:
	$(MAKE) --no-print-directory VARIANT=base final
	$(call stage,eco,../base/final,$(BASE_ECO_INPUTS),$(DONT_USE),$(RESULTS)/5_2_eco.odb $(RESULTS)/scan_chains.txt,$(BASE_ECO_RUN))
	$(call figures,$(LOGS)/5_3_eco.log)
else
# Repair the last setup and hold misses on the routed database
# The ECO reads 5_2_route.odb with the routing report's extraction and writes 5_2_eco.odb, a plain copy
# when nothing fails, so a rerun starts again from the routed database.
eco: route
	$(call stage,eco,route,$(ECO_INPUTS),$(DONT_USE),$(RESULTS)/5_2_eco.odb,$(ECO_RUN))
	$(call figures,$(LOGS)/5_3_eco.log)
endif

# Fill, extract, report and stream the GDS
final: eco
	$(call stage,final,eco,$(FINAL_INPUTS),$(DONT_USE),$(addprefix $(RESULTS)/6_final,.odb .gds .v .spef),$(FINAL_RUN))
	$(call figures,$(LOGS)/6_report.log)

# Write the hand-off views and report the clock trees
views: final
	$(call stage,views,final,$(VIEWS_INPUTS),$(DONT_USE) $(VIEWS_CORNERS) $(VIEWS_MODES),$(VIEWS_OUTPUTS),$(VIEWS_RUN))
	@grep -h "^CLOCK .* registers " $(VIEWS)/gerenuk_pps_clock_tree.txt

# Write the views of the revisions and compare their abstracts with the base's
# The ECO'd base, the final and its 950 MHz grade must keep the base's outline, site and every pin exactly.
handoff:
	$(MAKE) --no-print-directory VARIANT=base views
	$(MAKE) --no-print-directory VARIANT=base_eco views
	$(MAKE) --no-print-directory VARIANT=final views
	$(MAKE) --no-print-directory VARIANT=final_950 views
	python3 $(ROOT)/scripts/compare_lef.py $(WORK)/views/base/gerenuk_pps.lef $(WORK)/views/base_eco/gerenuk_pps.lef
	python3 $(ROOT)/scripts/compare_lef.py $(WORK)/views/base/gerenuk_pps.lef $(WORK)/views/final/gerenuk_pps.lef
	python3 $(ROOT)/scripts/compare_lef.py $(WORK)/views/base/gerenuk_pps.lef $(WORK)/views/final_950/gerenuk_pps.lef

backend: views

# Draw the routed layout from the GDS
# The ECO'd base's picture marks the ECO's cells.
picture: final
ifeq ($(VARIANT),base_eco)
	klayout -zz -rd gds_file=$(RESULTS)/6_final.gds -rd cells_file=$(RESULTS)/eco_cells.txt \
	  -rd image=$(REPORTS)/6_final.png -r $(ROOT)/flow/lib/eco_picture.py
else
	klayout -zz -rd gds_file=$(RESULTS)/6_final.gds -rd image=$(REPORTS)/6_final.png -r $(ROOT)/flow/lib/routed_picture.py
endif

# Report the three worst setup paths of each class, with their levels and regions
PATHS_DB ?= 6_final
paths:
	$(FINAL_ORFS) PPS_PATHS_DB=$(PATHS_DB) run RUN_SCRIPT=$(BLOCK)/worst_paths.tcl \
	  RUN_LOG_NAME_STEM=worst_paths_$(PATHS_DB)

# Report the worst setup path to each register group of the final's victim select
victim-paths:
	$(FINAL_ORFS) PPS_PATHS_DB=$(PATHS_DB) run RUN_SCRIPT=$(BLOCK)/victim_paths.tcl \
	  RUN_LOG_NAME_STEM=victim_paths_$(PATHS_DB)

# Report the three worst paths of each class through the points of the base's functional ECO
# VARIANT=base reads the points that the ECO joins, VARIANT=base_eco the ECO's cells. Both need the
# hit map of the ECO'd base's build.
eco-paths:
	$(FINAL_ORFS) PPS_ECO_HITS=$(WORK)/results/asap7/gerenuk_pps/base_eco/eco_hits.json \
	  run RUN_SCRIPT=$(BLOCK)/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths

# Sort the setup misses of a database into the path classes of the specification's section on the grade
# PATHS_DB is a stage of this variant or the path of another .odb, which is timed at this variant's clock.
CLASSES_SLACK ?= 0
CLASSES_NAME ?= $(notdir $(basename $(PATHS_DB)))
CLASSES_OUT := $(REPORTS)/classes_$(CLASSES_NAME)
classes:
	@mkdir -p $(REPORTS)
	$(FINAL_ORFS) PPS_PATHS_DB=$(PATHS_DB) PPS_CLASSES_SLACK=$(CLASSES_SLACK) PPS_CLASSES_OUT=$(CLASSES_OUT).tsv \
	  run RUN_SCRIPT=$(BLOCK)/path_classes.tcl RUN_LOG_NAME_STEM=classes_$(CLASSES_NAME)
	python3 $(ROOT)/scripts/path_classes.py $(CLASSES_OUT).tsv > $(CLASSES_OUT).txt
	@cat $(CLASSES_OUT).txt

# Draw the floorplan from the placement: outline, regions, fences, macros and the pins of each edge
floorplan-picture:
	klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd lefs="$(PICTURE_LEFS)" -rd image=$(REPORTS)/floorplan.png \
	  -r $(ROOT)/flow/lib/floorplan_picture.py

.PHONY: picture paths victim-paths eco-paths classes floorplan-picture
