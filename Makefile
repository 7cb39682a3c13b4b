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

.PHONY: all synth-tile synth-tile-modules floorplan-tile place-tile views-tile early-tile tile synth-top signoff clean-tile clean-synth-top FORCE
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
views-tile: $(TILE)/furlong_tile.lef $(TILE)/furlong_tile_ss.lib $(TILE)/furlong_tile_ff.lib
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

# One session a corner, so that each view gets its own corner's clock-to-output
$(TILE)/stamps/views: $(TILE)/3_place.odb flow/furlong_tile/views.tcl $(TILE_COMMON) FORCE
	$(call stamp)

$(TILE)/furlong_tile.lef $(TILE)/furlong_tile_ss.lib $(TILE)/furlong_tile_ff.lib &: $(TILE)/stamps/views
	BUILD_DIR=$(TILE) CORNER=slow $(RUN_OPENROAD) flow/furlong_tile/views.tcl 2>&1 | tee $(TILE)/logs/4_views_ss.log
	BUILD_DIR=$(TILE) CORNER=fast $(RUN_OPENROAD) flow/furlong_tile/views.tcl 2>&1 | tee $(TILE)/logs/4_views_ff.log
	@test -f $(TILE)/furlong_tile_ss.lib -a -f $(TILE)/furlong_tile_ff.lib -a -f $(TILE)/furlong_tile.lef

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

# Sign-off of what is built so far: the tile's views and its early check, the
# top's synthesis, and whatever flow/furlong.mk adds to SIGNOFF_TOP.
signoff: views-tile early-tile synth-top $(SIGNOFF_TOP)

FORCE:
