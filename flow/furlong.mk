# furlong: the top's own stages after synthesis (included by the Makefile)

TOP := $(BUILD)/furlong
TOP_STAGE := flow/furlong/settings.tcl constraints/furlong_func.sdc
TOP_VIEWS := BUILD_DIR=$(TOP) FURLONG_NETLIST=$(TOP)/1_synth.v FURLONG_TILE_LEF=$(TILE)/furlong_tile.lef \
  FURLONG_TILE_LIB_SS=$(TILE)/furlong_tile_ss.lib

.PHONY: floorplan-top pdn-top place-top check-floorplan early-top top clean-top

floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb
early-top: $(BUILD)/signoff_early_top/report.json
top: place-top

# Yosys writes the black box's parameters on each tile instance, and the
# OpenROAD Verilog reader takes none there, so they are dropped.
$(TOP)/1_synth.v: $(SYNTH_TOP)/1_synth.v
	@mkdir -p $(TOP)
	perl -0pe 's/furlong_tile #\(.*?\n  \) /furlong_tile /gs' $< > $@

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TILE)/furlong_tile.lef $(TILE)/furlong_tile_ss.lib \
    flow/furlong/floorplan.tcl flow/furlong/pixel_pipe.tcl flow/furlong/pins.tcl flow/common/scan_swap.tcl \
    $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs
	$(TOP_VIEWS) $(RUN_OPENROAD) flow/furlong/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log
	@test -f $@

$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb flow/furlong/pdn.tcl $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/2_pdn.odb: $(TOP)/stamps/pdn
	$(TOP_VIEWS) $(RUN_OPENROAD) flow/furlong/pdn.tcl 2>&1 | tee $(TOP)/logs/2_pdn.log
	@test -f $@

$(TOP)/stamps/place: $(TOP)/2_pdn.odb flow/furlong/place.tcl flow/furlong/pixel_pipe.tcl flow/furlong/pins.tcl \
    flow/furlong/scan_stitch.tcl $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(TOP_VIEWS) $(RUN_OPENROAD) flow/furlong/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log
	@test -f $@

# Floorplan and scan targets of both levels. The check's own test follows: a
# settings file that breaks five targets must fail it, each one reported.
CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan: $(TOP)/3_place.odb $(TILE)/3_place.odb
	@mkdir -p $(TOP)/logs
	status=0; \
	FLOORPLAN_LEVEL=furlong FLOORPLAN_DB=$(TOP)/3_place.odb FLOORPLAN_SETTINGS=flow/furlong/settings.tcl \
	  $(CHECK_FLOORPLAN) 2>&1 | tee $(TOP)/logs/check_floorplan.log || status=1; \
	FLOORPLAN_LEVEL=furlong_tile FLOORPLAN_DB=$(TILE)/3_place.odb FLOORPLAN_SETTINGS=flow/furlong_tile/config.mk \
	  $(CHECK_FLOORPLAN) 2>&1 | tee $(TOP)/logs/check_floorplan_tile.log || status=1; \
	FLOORPLAN_LEVEL=furlong FLOORPLAN_DB=$(TOP)/3_place.odb FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  $(CHECK_FLOORPLAN) > $(TOP)/logs/check_floorplan_bad.log 2>&1; \
	if [ $$? -eq 1 ] && [ $$(grep -c '^FAIL  settings' $(TOP)/logs/check_floorplan_bad.log) -eq 5 ]; then \
	  echo "check_floorplan fails on tests/cases/floorplan_bad_settings.tcl, as it must"; \
	else \
	  echo "check_floorplan passed tests/cases/floorplan_bad_settings.tcl"; status=1; \
	fi; \
	exit $$status

$(BUILD)/signoff_early_top/report.json: $(TOP)/3_place.odb signoff/furlong.toml \
    constraints/furlong_func.sdc constraints/furlong_shift.sdc
	$(TIMED) signoff run signoff/furlong.toml -j $(THREADS) --early $(TOP)/3_place.odb --out $(BUILD)/signoff_early_top

SIGNOFF_TOP := place-top check-floorplan early-top

clean-top:
	rm -rf $(TOP)
