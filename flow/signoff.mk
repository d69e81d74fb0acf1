# Gerenuk-PPS sign-off

SIGNOFF_OUT := build/signoff/$(VARIANT)
SIGNOFF_LOG := build/signoff/$(VARIANT).log
OWN := build/signoff/own/$(VARIANT)
PENDING := signoff/pending
OWN_CHECKS := scan_flush reset_xcheck idle_power slvt_share check_floorplan check_floorplan_placed
OWN_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv
OWN_TIMEOUT := 21600
FINAL_DB := $(RESULTS)/6_final
CHAINS := $(RESULTS)/scan_chains.txt

# Record the figures when the project has no record of this revision yet
# Later runs compare their figures with the committed record, and a change that moves them is recorded
# by hand with SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?= $(if $(shell grep -s '^gerenuk_pps-$(VARIANT),' $(ROOT)/runs/signoff.csv),,--record)

# Utilization windows, in percent
# The specification's figure is a starting utilization (51% base, about 55% final), so it is held on the
# placed database, 2 points under to 3 over, as in CI. The 950 MHz grade has no utilization target, only
# a reported figure (its netlist is the final's; its placement repairs reached 58.8% in run r24), so its
# placed database is held to the regions alone, as every routed database is: at most 80% each.
ifeq ($(VARIANT),final)
PLACED_UTILIZATION := 53 58
else ifeq ($(VARIANT),final_950)
PLACED_UTILIZATION := 0 80
else
PLACED_UTILIZATION := 49 54
endif
ROUTED_UTILIZATION := 0 80
REGION_MAX := 80

# Commands of the own checks
# The constraints set no transition limit on clock paths, so no slew is measured on the tree pins.
SCAN_FLUSH_RUN = scripts/scan_flush $(FINAL_DB).v $(CHAINS) $(OWN)/scan_flush $(OWN_MODELS)
RESET_XCHECK_RUN = scripts/reset_xcheck $(notdir $(DESIGN_JSON)) $(OWN)/reset_xcheck $(OWN_MODELS) tb/cells/ICGx2_ASAP7_75t_L.sv
IDLE_POWER_RUN = scripts/idle_power $(notdir $(DESIGN_JSON)) $(FINAL_DB).odb constraints/gerenuk_pps.func.sdc $(FINAL_DB).spef \
	$(OWN)/idle_power $(OWN_MODELS)
SLVT_SHARE_RUN = scripts/slvt_share.tcl $(FINAL_DB).odb
CHECK_FLOORPLAN_RUN = scripts/check_floorplan.tcl $(FINAL_DB).odb $(ROUTED_UTILIZATION) $(REGION_MAX) flow/config.mk $(CHAINS)
# The ECO'd base has no placement of its own: its placed figures are the base's.
PLACED_RESULTS := $(if $(filter base_eco,$(VARIANT)),$(WORK)/results/asap7/gerenuk_pps/base,$(RESULTS))
CHECK_FLOORPLAN_PLACED_RUN = scripts/check_floorplan.tcl $(PLACED_RESULTS)/3_place.odb $(PLACED_UTILIZATION) $(REGION_MAX) \
	flow/config.mk $(PLACED_RESULTS)/scan_chains.txt

# Run one own check, and keep its log and a verdict line
# A time-out, a crash or a log without a verdict counts as a failure.
# $(1) check, $(2) command, $(3) the name in the script's verdict if another
define own_check
	@cd $(ROOT) && rm -f $(OWN)/$(1).verdict && echo "signoff: running $(1)" && \
	/usr/bin/time -f "$(1): %e s, peak memory %M kB" -o $(OWN)/$(1).time \
	  timeout --kill-after=60 $(OWN_TIMEOUT) $(2) >$(OWN)/$(1).log 2>&1; \
	status=$$?; \
	cat $(OWN)/$(1).time; \
	line=$$(grep -a "^CHECK \(PASS\|FAIL\) $(or $(3),$(1)):" $(OWN)/$(1).log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${line%%:*}" = "CHECK PASS $(or $(3),$(1))" ]; then \
	  verdict="PASS $(1):$${line#*:}"; \
	elif [ $$status -eq 124 ]; then \
	  verdict="FAIL $(1): timed out after $(OWN_TIMEOUT) s"; \
	elif [ $$status -eq 137 ]; then \
	  verdict="FAIL $(1): killed, by the time-out or for lack of memory"; \
	elif [ "$${line%%:*}" = "CHECK FAIL $(or $(3),$(1))" ]; then \
	  verdict="FAIL $(1):$${line#*:}"; \
	else \
	  verdict="FAIL $(1): exit status $$status without a failure verdict, see $(OWN)/$(1).log"; \
	fi; \
	echo "$$verdict" | tee $(OWN)/$(1).verdict
endef

.PHONY: signoff signoff-revision build-base build-base_eco build-final views-base views-base_eco views-final \
	judge-base judge-base_eco judge-final signoff-command signoff-own signoff-summary frozen-start frozen-start-db \
	checks-base checks-base_eco checks-final views-only-base views-only-base_eco views-only-final \
	build-final_950 views-final_950 judge-final_950 checks-final_950 views-only-final_950

# Reduce the base revision's routed block to its macros and taps
# The frozen checks of the final revision and of its 950 MHz grade compare their outline, pins and these
# cells with this start, which each keeps in its own results.
BASE_RESULTS := $(WORK)/results/asap7/gerenuk_pps/base
FROZEN_VARIANT ?= final
FROZEN_START = $(WORK)/results/asap7/gerenuk_pps/$(FROZEN_VARIANT)/frozen_start.odb
frozen-start: build-base
	@$(MAKE) --no-print-directory frozen-start-db

frozen-start-db:
	@test -f $(BASE_RESULTS)/6_final.odb || { echo "frozen-start: the base revision is not built"; exit 1; }
	@mkdir -p $(dir $(FROZEN_START))
	PPS_FROZEN_IN=$(BASE_RESULTS)/6_final.odb PPS_FROZEN_OUT=$(FROZEN_START) \
	  openroad -no_init -exit $(BLOCK)/frozen_start.tcl

# Build the delivered revisions, then sign off all three
# The ECO'd base, the final and its 950 MHz grade build side by side, and the detailed routes and the
# ECOs' patch routes (28 to 30 GB each) take turns through the route lock, which an ECO session keeps to
# its end, since a session that has routed holds up to 27 GB (run r20). The ECO'd base builds the base
# first, as its start. The base itself is not delivered since release 1.2, because it can hang in
# review finding R-3, so its own sign-off is left out. The checks and views start only when the builds
# have ended, because in run r14 the base's checks and views beside the final's detailed route ran out
# of the machine's 47 GB; the ECO'd base's and the final's run together, as in run r20 (40 GB at
# most), and the grade's after them. A revision whose build failed is not judged, and the run fails.
# The memory in use is sampled throughout.
MEMORY_LOG := build/signoff/memory.log
SIGNOFF_JOBS ?= 5
signoff:
	@cd $(ROOT) && mkdir -p build/signoff && rm -f $(MEMORY_LOG) && \
	{ scripts/memory_log $(MEMORY_LOG) & sampler=$$!; \
	  trap 'kill $$sampler 2>/dev/null' EXIT; trap 'exit 1' INT TERM HUP; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j3 build-base_eco build-final build-final_950; \
	  echo "signoff: builds ended after $$(( $$(date +%s) - start )) s"; \
	  $(MAKE) --no-print-directory -k -j4 checks-base_eco checks-final views-only-base_eco views-only-final; \
	  status=$$?; \
	  $(MAKE) --no-print-directory -k -j2 checks-final_950 views-only-final_950 || status=1; \
	  echo "signoff: checks ended after $$(( $$(date +%s) - start )) s"; \
	  scripts/memory_log --peak $(MEMORY_LOG); \
	  exit $$status; }

# Build one revision through its GDS
# The marker tells the checks that this build ended without an error.
build-base build-final build-final_950: build-%:
	@rm -f $(WORK)/stamps/$*/built
	$(MAKE) --no-print-directory VARIANT=$* place
	$(MAKE) --no-print-directory VARIANT=$* final
	@touch $(WORK)/stamps/$*/built

# Build the ECO'd base from the base's routed database
# Its synthesis of the patched RTL serves only the equivalence check.
build-base_eco: build-base
	@rm -f $(WORK)/stamps/base_eco/built
	$(MAKE) --no-print-directory VARIANT=base_eco synth
	$(MAKE) --no-print-directory VARIANT=base_eco final
	@touch $(WORK)/stamps/base_eco/built

views-base views-base_eco views-final views-final_950: views-%: build-%
	$(MAKE) --no-print-directory VARIANT=$* views

judge-base: build-base
judge-base_eco: build-base_eco
judge-final: build-final build-base
judge-final_950: build-final_950 build-base

judge-base judge-base_eco judge-final judge-final_950: judge-%:
	@$(MAKE) --no-print-directory checks-$*

# Judge or write the views of a revision that is built
# These never build, so a failed build is not tried again beside the other revision's checks.
define require_built
	@test -f $(WORK)/stamps/$(1)/built || { echo "signoff: gerenuk_pps-$(1) was not built, so it is not judged"; exit 1; }
endef

checks-base:
	$(call require_built,base)
	@$(MAKE) --no-print-directory -j2 VARIANT=base signoff-command signoff-own
	@$(MAKE) --no-print-directory VARIANT=base signoff-summary

# The mutants of the ECO's patch run beside the ECO'd base's checks, and a miss among them fails it.
checks-base_eco:
	$(call require_built,base_eco)
	@$(MAKE) --no-print-directory -k -j3 VARIANT=base_eco signoff-command signoff-own eco-mutants; \
	status=$$?; $(MAKE) --no-print-directory VARIANT=base_eco signoff-summary && exit $$status

checks-final checks-final_950: checks-%:
	$(call require_built,$*)
	$(call require_built,base)
	@$(MAKE) --no-print-directory FROZEN_VARIANT=$* frozen-start-db
	@$(MAKE) --no-print-directory -j2 VARIANT=$* signoff-command signoff-own
	@$(MAKE) --no-print-directory VARIANT=$* signoff-summary

views-only-base views-only-base_eco views-only-final views-only-final_950: views-only-%:
	$(call require_built,$*)
	$(MAKE) --no-print-directory VARIANT=$* views

# Build and sign off one revision
signoff-revision:
	@$(MAKE) --no-print-directory judge-$(VARIANT)

# Run the sign-off command and keep its output and exit status
signoff-command:
	@cd $(ROOT) && mkdir -p $(dir $(SIGNOFF_LOG)) && rm -f $(SIGNOFF_LOG) $(SIGNOFF_LOG:.log=.status) && \
	{ /usr/bin/time -f "signoff run: %e s, peak memory %M kB" -o $(SIGNOFF_LOG:.log=.time) \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1; echo $$? >$(SIGNOFF_LOG:.log=.status); } | \
	tee $(SIGNOFF_LOG)

# Check the scan chains, the reset and the idle power
signoff-own:
	@cd $(ROOT) && rm -rf $(OWN) && mkdir -p $(OWN)
	$(call own_check,scan_flush,$(SCAN_FLUSH_RUN))
	$(call own_check,reset_xcheck,$(RESET_XCHECK_RUN))
	$(call own_check,idle_power,$(IDLE_POWER_RUN))

# Check the SLVT share, the floorplan, the pins and the region densities
	$(call own_check,slvt_share,$(SLVT_SHARE_RUN))
	$(call own_check,check_floorplan,$(CHECK_FLOORPLAN_RUN))
	$(call own_check,check_floorplan_placed,$(CHECK_FLOORPLAN_PLACED_RUN),check_floorplan)

# List each own check and the sign-off verdict
signoff-summary:
	@cd $(ROOT) && mkdir -p $(OWN) && { \
	  echo "Sign-off of gerenuk_pps-$(VARIANT)"; \
	  for check in $(OWN_CHECKS); do cat $(OWN)/$$check.verdict 2>/dev/null || echo "FAIL $$check: no verdict"; done; \
	  grep -a "^SIGNOFF " $(SIGNOFF_LOG) 2>/dev/null | tail -n 1 | grep . || echo "SIGNOFF verdict missing"; \
	} | tee $(OWN)/summary.txt

# Fail on a miss that the pending list leaves out, or on a pending row with nothing failing
	@cd $(ROOT) && failed=0; \
	for check in $(OWN_CHECKS); do \
	  listed=0; \
	  [ -f $(PENDING) ] && awk -v key=$$check '$$1 == key {found = 1} END {exit !found}' $(PENDING) && listed=1; \
	  if grep -q "^PASS $$check:" $(OWN)/$$check.verdict 2>/dev/null; then \
	    [ $$listed -eq 0 ] || { echo "signoff: $$check passes, so its row must leave $(PENDING)"; failed=1; }; \
	  elif [ $$listed -eq 1 ]; then \
	    echo "signoff: $$check fails and is pending"; \
	  else \
	    echo "signoff: $$check fails and is not in $(PENDING)"; \
	    failed=1; \
	  fi; \
	done; \
	status=$$(cat $(SIGNOFF_LOG:.log=.status) 2>/dev/null); \
	case "$$(grep -a '^SIGNOFF ' $(SIGNOFF_LOG) 2>/dev/null | tail -n 1)" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) [ "$$status" = 0 ] || { echo "signoff: the sign-off command exited with $$status"; failed=1; } ;; \
	  *) echo "signoff: the sign-off command gave no PASS or OPEN verdict"; failed=1 ;; \
	esac; \
	exit $$failed
