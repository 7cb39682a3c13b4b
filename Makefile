# Furlong-ME implementation flow: ORFS synthesis, then the project's own OpenROAD stages
#
# Every stage hangs on a content stamp: the hash of its input files and
# settings. A stage is redone when that hash changes, never because of a
# file date alone.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
export FLOW_HOME PROJECT_ROOT

include flow/common/rtl.mk

OPENROAD ?= openroad
YOSYS ?= yosys
TIMED := /usr/bin/time -f 'elapsed %e s, peak %M kB'
RUN_OPENROAD = $(TIMED) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# The platform's list plus DFFHQx4, which has no scan twin. It must be given
# on make's command line, because the platform overwrites the variable.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOOLS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)

.PHONY: all synth-tile synth-tile-modules floorplan-tile place-tile cts-tile grt-tile route-tile eco-tile final-tile views-tile signoff-tile early-tile tile synth-top signoff clean-tile clean-synth-top FORCE
all: tile synth-top

# Content stamps
# $(call stamp,SETTINGS) writes the hashes of the rule's prerequisites and the
# settings to the target, and touches it only when they differ.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1)) $(TOOLS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

# ORFS synthesis into a build folder of our own
# $(call orfs_synth,CONFIG,FOLDER[,MORE SETTINGS])
define orfs_synth
@mkdir -p $(2)
$(TIMED) $(MAKE) --no-print-directory -C $(FLOW_HOME) $(3) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  RTL_DIR=$(RTL_DIR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  RESULTS_DIR=$(abspath $(2))/results LOG_DIR=$(abspath $(2))/logs \
  REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects \
  do-yosys-canonicalize do-yosys > $(2)/orfs.log 2>&1 || { tail -n 30 $(2)/orfs.log; exit 1; }
@tail -n 1 $(2)/orfs.log
endef

# furlong_tile

TILE := $(BUILD)/furlong_tile
TILE_SDC := flow/furlong_tile/flow.sdc constraints/furlong_tile_common.sdc
TILE_COMMON := flow/common/asap7.tcl $(TILE_SDC)

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
grt-tile: $(TILE)/5_1_grt.odb
route-tile: $(TILE)/5_2_route.odb
eco-tile: $(TILE)/5_3_eco.odb
final-tile: $(TILE)/6_final.odb $(TILE)/6_final.gds
signoff-tile: $(BUILD)/signoff_tile/report.json
views-tile: $(TILE)/furlong_tile.lef $(TILE)/furlong_tile_ss.lib $(TILE)/furlong_tile_tt.lib $(TILE)/furlong_tile_ff.lib \
  $(TILE)/6_final.v $(TILE)/6_final.spef
early-tile: $(BUILD)/signoff_early_tile/report.json
tile: views-tile

$(TILE)/stamps/synth: $(TILE_RTL) flow/furlong_tile/config.mk flow/common/rtl.mk FORCE
	$(call stamp,$(DONT_USE))

$(TILE)/1_synth.v: $(TILE)/stamps/synth
	$(call orfs_synth,furlong_tile,$(TILE)/synth)
	cp $(TILE)/synth/results/1_2_yosys.v $@
	cp $(TILE)/synth/reports/synth_stat.txt $(TILE)/1_synth_stat.txt

# Cells by module, from a hierarchical run beside the flat one
synth-tile-modules: $(TILE)/synth_modules/synth_stat.txt

$(TILE)/synth_modules/synth_stat.txt: $(TILE)/stamps/synth
	$(call orfs_synth,furlong_tile,$(TILE)/synth_modules,SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0)
	cp $(TILE)/synth_modules/reports/synth_stat.txt $@

$(TILE)/stamps/floorplan: $(TILE)/1_synth.v flow/furlong_tile/floorplan.tcl \
    flow/furlong_tile/pdn.tcl flow/common/scan_swap.tcl $(TILE_COMMON) FORCE
	$(call stamp)

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	@mkdir -p $(TILE)/logs $(TILE)/reports
	BUILD_DIR=$(TILE) $(RUN_OPENROAD) flow/furlong_tile/floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log
	@test -f $@

$(TILE)/stamps/place_global: $(TILE)/2_floorplan.odb flow/furlong_tile/place_global.tcl $(TILE_COMMON) FORCE
	$(call stamp)

$(TILE)/3_1_place_gp.odb: $(TILE)/stamps/place_global
	BUILD_DIR=$(TILE) $(RUN_OPENROAD) flow/furlong_tile/place_global.tcl 2>&1 | tee $(TILE)/logs/3_1_place_gp.log
	@test -f $@

$(TILE)/stamps/place_scan: $(TILE)/3_1_place_gp.odb flow/furlong_tile/place_scan.tcl flow/common/scan_stitch.tcl FORCE
	$(call stamp)

$(TILE)/3_2_place_scan.odb: $(TILE)/stamps/place_scan
	BUILD_DIR=$(TILE) $(RUN_OPENROAD) flow/furlong_tile/place_scan.tcl 2>&1 | tee $(TILE)/logs/3_2_place_scan.log
	@test -f $@

$(TILE)/stamps/place: $(TILE)/3_2_place_scan.odb flow/furlong_tile/place.tcl $(TILE_COMMON) FORCE
	$(call stamp)

$(TILE)/3_place.odb: $(TILE)/stamps/place
	BUILD_DIR=$(TILE) $(RUN_OPENROAD) flow/furlong_tile/place.tcl 2>&1 | tee $(TILE)/logs/3_place.log
	@test -f $@

$(TILE)/stamps/cts: $(TILE)/3_place.odb flow/furlong_tile/cts.tcl flow/common/clock_insertion.tcl $(TILE_COMMON) FORCE
	$(call stamp)

$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	BUILD_DIR=$(TILE) $(RUN_OPENROAD) flow/furlong_tile/cts.tcl 2>&1 | tee $(TILE)/logs/4_cts.log
	@test -f $@

$(TILE)/stamps/grt: $(TILE)/4_cts.odb flow/furlong_tile/grt.tcl flow/common/clock_insertion.tcl $(TILE_COMMON) FORCE
	$(call stamp)

$(TILE)/5_1_grt.odb: $(TILE)/stamps/grt
	BUILD_DIR=$(TILE) $(RUN_OPENROAD) flow/furlong_tile/grt.tcl 2>&1 | tee $(TILE)/logs/5_1_grt.log
	@test -f $@

$(TILE)/stamps/route: $(TILE)/5_1_grt.odb flow/furlong_tile/route.tcl flow/common/asap7.tcl FORCE
	$(call stamp)

$(TILE)/5_2_route.odb: $(TILE)/stamps/route
	BUILD_DIR=$(TILE) $(RUN_OPENROAD) flow/furlong_tile/route.tcl 2>&1 | tee $(TILE)/logs/5_2_route.log
	@test -f $@

# ECO on the routed tile, only with TILE_ECO=1; the finish then starts from it
TILE_ECO ?= 0
TILE_ROUTED := $(if $(filter 1,$(TILE_ECO)),$(TILE)/5_3_eco.odb,$(TILE)/5_2_route.odb)

$(TILE)/stamps/eco: $(TILE)/5_2_route.odb flow/furlong_tile/eco.tcl flow/common/clock_insertion.tcl $(TILE_COMMON) FORCE
	$(call stamp)

$(TILE)/5_3_eco.odb: $(TILE)/stamps/eco
	BUILD_DIR=$(TILE) $(RUN_OPENROAD) flow/furlong_tile/eco.tcl 2>&1 | tee $(TILE)/logs/5_3_eco.log
	@test -f $@

$(TILE)/stamps/final: $(TILE_ROUTED) flow/furlong_tile/final.tcl flow/common/clock_insertion.tcl $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_ROUTED))

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE)/stamps/final
	BUILD_DIR=$(TILE) ROUTED_DB=$(TILE_ROUTED) $(RUN_OPENROAD) flow/furlong_tile/final.tcl 2>&1 | tee $(TILE)/logs/6_final.log
	@test -f $(TILE)/6_final.odb -a -f $(TILE)/6_final.def -a -f $(TILE)/6_final.v -a -f $(TILE)/6_final.spef

# GDS by KLayout from the DEF and the cells' GDS. The .lyt is generated under
# the build folder, since its LEF paths count from the DEF's folder.
ASAP7 := $(FLOW_HOME)/platforms/asap7
TILE_KLAYOUT := $(TILE)/klayout
TILE_CELL_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/stamps/gds: $(TILE)/6_final.def FORCE
	$(call stamp,$(TILE_CELL_LEFS) $(TILE_CELL_GDS))

$(TILE)/6_final.gds: $(TILE)/stamps/gds
	@mkdir -p $(TILE_KLAYOUT)
	cp $(ASAP7)/lef/asap7_tech_1x_201209.lef $(TILE_KLAYOUT)/tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(TILE_KLAYOUT)/furlong_tile.lyt --lef-files $(TILE_KLAYOUT)/tech.lef $(TILE_CELL_LEFS) \
	  --reference-dir $(TILE)
	$(TIMED) klayout -zz -rd design_name=furlong_tile -rd in_def=$(TILE)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TILE_KLAYOUT)/furlong_tile.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/6_gds.log
	@test -f $@

# Views from the final database and its parasitics, one session a corner, so
# that each view gets its own corner's clock-to-output
$(TILE)/stamps/views: $(TILE)/6_final.odb $(TILE)/6_final.spef flow/furlong_tile/views.tcl $(TILE_COMMON) FORCE
	$(call stamp)

$(TILE)/furlong_tile.lef $(TILE)/furlong_tile_ss.lib $(TILE)/furlong_tile_tt.lib $(TILE)/furlong_tile_ff.lib &: $(TILE)/stamps/views
	BUILD_DIR=$(TILE) CORNER=slow $(RUN_OPENROAD) flow/furlong_tile/views.tcl 2>&1 | tee $(TILE)/logs/7_views_ss.log
	BUILD_DIR=$(TILE) CORNER=typical $(RUN_OPENROAD) flow/furlong_tile/views.tcl 2>&1 | tee $(TILE)/logs/7_views_tt.log
	BUILD_DIR=$(TILE) CORNER=fast $(RUN_OPENROAD) flow/furlong_tile/views.tcl 2>&1 | tee $(TILE)/logs/7_views_ff.log
	@test -f $(TILE)/furlong_tile_ss.lib -a -f $(TILE)/furlong_tile_tt.lib -a -f $(TILE)/furlong_tile_ff.lib -a -f $(TILE)/furlong_tile.lef

# Whole sign-off run of the routed tile
$(TILE)/stamps/signoff: $(TILE)/6_final.odb $(TILE)/6_final.gds $(TILE)/1_synth.v $(TILE_RTL) \
    signoff/furlong_tile.toml signoff/furlong_tile.limits.toml designs/furlong_tile.json \
    constraints/furlong_tile_func.sdc constraints/furlong_tile_shift.sdc constraints/furlong_tile_common.sdc FORCE
	$(call stamp)

$(BUILD)/signoff_tile/report.json: $(TILE)/stamps/signoff
	$(TIMED) signoff run signoff/furlong_tile.toml -j $(THREADS) --out $(BUILD)/signoff_tile

SIGNOFF_TILE := views-tile $(BUILD)/signoff_tile/report.json

$(TILE)/stamps/early: $(TILE)/3_place.odb signoff/furlong_tile.toml signoff/furlong_tile.limits.toml \
    constraints/furlong_tile_func.sdc constraints/furlong_tile_shift.sdc constraints/furlong_tile_common.sdc FORCE
	$(call stamp)

$(BUILD)/signoff_early_tile/report.json: $(TILE)/stamps/early
	$(TIMED) signoff run signoff/furlong_tile.toml -j $(THREADS) --early $(TILE)/3_place.odb --out $(BUILD)/signoff_early_tile

clean-tile:
	rm -rf $(TILE)

# furlong, synthesis with the tile as a black box

SYNTH_TOP := $(BUILD)/synth_top

synth-top: $(SYNTH_TOP)/1_synth.v

$(SYNTH_TOP)/stamps/synth: $(TOP_RTL) flow/synth_top/config.mk flow/synth_top/clocks.sdc \
    flow/common/rtl.mk FORCE
	$(call stamp,$(DONT_USE))

$(SYNTH_TOP)/1_synth.v: $(SYNTH_TOP)/stamps/synth
	$(call orfs_synth,synth_top,$(SYNTH_TOP))
	cp $(SYNTH_TOP)/results/1_2_yosys.v $@
	cp $(SYNTH_TOP)/reports/synth_stat.txt $(SYNTH_TOP)/1_synth_stat.txt

clean-synth-top:
	rm -rf $(SYNTH_TOP)

# The top's own stages
-include flow/furlong.mk

# The project's own sign-off scripts
-include flow/sim_checks.mk
-include flow/sta_checks.mk

# Sign-off of what is built so far: the tile's views and its early check, the
# top's synthesis, and whatever flow/furlong.mk adds to SIGNOFF_TOP.
signoff: views-tile early-tile synth-top $(SIGNOFF_TILE) $(SIGNOFF_TOP) $(SIGNOFF_CHECKS)

# Continuous integration
# make ci runs each step below as a make target of its own, logged to
# build/ci/STEP.log. A failed step does not stop the ones after it, so that one
# run shows every failure, and the summary ends with the counts.

CI_DIR := $(BUILD)/ci
CI_STEPS := lock signoff-top signoff-tile flow-tile check-placed test-checks \
  early-tile synth-top early-top check-floorplan
CHECK_PLACED = THREADS=$(THREADS) OPENROAD=$(OPENROAD) flow/common/check_placed.sh
TILE_MODES := constraints/furlong_tile_func.sdc constraints/furlong_tile_shift.sdc
TILE_PLACED := $(TILE)/3_1_place_gp.odb

.PHONY: ci test-checks $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); lines=3; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); lines=40; \
	  fi; \
	  printf '%-4s  %-16s %5d s\n' $$result $$step $$(($$(date +%s) - start)) | tee -a $(CI_DIR)/summary.txt; \
	  tail -n $$lines $(CI_DIR)/$$step.log | sed 's/^/      /'; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Locked limits
ci-lock:
	signoff lock

# Function of both levels
ci-signoff-top:
	$(TIMED) signoff run signoff/furlong.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/furlong

ci-signoff-tile:
	$(TIMED) signoff run signoff/furlong_tile.toml -j $(THREADS) --only lock,design,bench,coverage --out $(CI_DIR)/furlong_tile

# The tile through global placement, and the checks of its database
ci-flow-tile: $(TILE_PLACED)

ci-check-placed: $(TILE_PLACED)
	$(CHECK_PLACED) $(CI_DIR)/check_placed $(TILE_PLACED) $(TILE_MODES)

ci-test-checks: test-checks

# Each bad input must fail the check on exactly the listed checks.
# $(call check_fails,NAME,DATABASE,SDC,FAILED CHECKS IN ALPHABETICAL ORDER)
define check_fails
@$(CHECK_PLACED) $(CI_DIR)/test_checks/$(1) $(2) $(3) > $(CI_DIR)/test_checks/$(1).log; code=$$?; \
found=$$(sed -n 's/^FAIL  *\([a-z_]*\) .*/\1/p' $(CI_DIR)/test_checks/$(1).log | sort -u | xargs); \
if [ $$code -ne 0 ] && [ "$$found" = "$(4)" ]; then \
  echo "PASS  $(1): check_placed fails on $$found, as it must"; \
else \
  cat $(CI_DIR)/test_checks/$(1).log; \
  echo "FAIL  $(1): check_placed exits with $$code, failing [$$found] instead of [$(4)]"; exit 1; \
fi
endef

test-checks: $(TILE_PLACED)
	@rm -rf $(CI_DIR)/test_checks && mkdir -p $(CI_DIR)/test_checks
	CASE_DB=$(TILE_PLACED) CASE_OUT=$(CI_DIR)/test_checks/layout.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/check_placed_layout.tcl > $(CI_DIR)/test_checks/layout_case.log 2>&1
	$(call check_fails,unmatched,$(TILE_PLACED),tests/cases/check_placed_unmatched.sdc,unmatched)
	$(call check_fails,unconstrained,$(TILE_PLACED),tests/cases/check_placed_unconstrained.sdc,endpoints output_delay)
	$(call check_fails,layout,$(CI_DIR)/test_checks/layout.odb,,macros supplies)

# Early sign-off: the tile on its placed database, the top on its netlist
ci-early-tile: $(TILE_PLACED)
	$(TIMED) signoff run signoff/furlong_tile.toml -j $(THREADS) --early $(TILE_PLACED) --out $(CI_DIR)/early_tile

# The top's netlist is read from flow/furlong.mk's copy without the black
# box parameters on the tile instances, which OpenROAD cannot parse.
TOP_NETLIST := $(BUILD)/furlong/1_synth.v

ci-synth-top: $(TOP_NETLIST)

ci-early-top: $(TOP_NETLIST)
	$(TIMED) signoff run signoff/furlong.toml -j $(THREADS) --early $(TOP_NETLIST) --out $(CI_DIR)/early_top

# Floorplan targets of the placed tile, and the check's own failure test on
# settings that break them
ci-check-floorplan: $(TILE_PLACED)
	FLOORPLAN_LEVEL=furlong_tile FLOORPLAN_DB=$(TILE_PLACED) FLOORPLAN_SETTINGS=flow/furlong_tile/config.mk \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
	@FLOORPLAN_LEVEL=furlong_tile FLOORPLAN_DB=$(TILE_PLACED) FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(CI_DIR)/check_floorplan_bad.log 2>&1; \
	code=$$?; \
	if [ $$code -eq 1 ] && grep -q '^FAIL  settings' $(CI_DIR)/check_floorplan_bad.log; then \
	  echo "check_floorplan fails on tests/cases/floorplan_bad_settings.tcl, as it must"; \
	else \
	  cat $(CI_DIR)/check_floorplan_bad.log; \
	  echo "check_floorplan exits with $$code on tests/cases/floorplan_bad_settings.tcl, where it must fail its settings"; exit 1; \
	fi

FORCE:
