# furlong: the top's own stages after synthesis (included by the Makefile)

TOP := $(BUILD)/furlong
# Threads of every top stage, pinned so that a run repeats exactly
TOP_THREADS ?= 8
TOP_STAGE := flow/furlong/settings.tcl constraints/furlong_func.sdc
TOP_TIMING := flow/furlong/corners.tcl flow/furlong/reports.tcl $(TILE)/furlong_tile_ff.lib
TOP_VIEWS := BUILD_DIR=$(TOP) THREADS=$(TOP_THREADS) FURLONG_NETLIST=$(TOP)/1_synth.v \
  FURLONG_TILE_LEF=$(TILE)/furlong_tile.lef FURLONG_TILE_LIB_SS=$(TILE)/furlong_tile_ss.lib \
  FURLONG_TILE_LIB_FF=$(TILE)/furlong_tile_ff.lib FURLONG_TILE_REPORTS=$(TILE)/reports
RUN_TOP = $(TOP_VIEWS) $(TIMED) $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS)
TILE_GDS := $(TILE)/6_final.gds
# The tile's latest clock report gives its insertion delay.
TILE_CLOCK_REPORT = $(lastword $(sort $(wildcard $(TILE)/reports/*_clock.rpt)))

.PHONY: floorplan-top pdn-top place-top cts-top grt-top route-top eco-top mend-top vt-top final-top gds-top views-top \
  check-floorplan early-top signoff-top top clean-top

floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
mend-top: $(TOP)/5_3_mend.odb
vt-top: $(TOP)/5_4_vt.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
views-top: $(TOP)/furlong.lef $(TOP)/furlong_ss.lib $(TOP)/furlong_ff.lib
early-top: $(BUILD)/signoff_early_top/report.json
signoff-top: $(BUILD)/signoff_top/report.json
top: gds-top views-top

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
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(RUN_TOP) flow/furlong/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log
	@test -f $@

$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb flow/furlong/pdn.tcl $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/2_pdn.odb: $(TOP)/stamps/pdn
	$(RUN_TOP) flow/furlong/pdn.tcl 2>&1 | tee $(TOP)/logs/2_pdn.log
	@test -f $@

$(TOP)/stamps/place: $(TOP)/2_pdn.odb flow/furlong/place.tcl flow/furlong/pixel_pipe.tcl flow/furlong/pins.tcl \
    flow/furlong/scan_stitch.tcl $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(RUN_TOP) flow/furlong/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log
	@test -f $@

# Clock tree, lockup latches and repair at both corners
$(TOP)/stamps/cts: $(TOP)/3_place.odb flow/furlong/cts.tcl flow/furlong/clock_edits.tcl flow/furlong/scan_lockup.tcl $(TOP_TIMING) \
    $(TILE_CLOCK_REPORT) $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	@mkdir -p $(TOP)/reports $(TOP)/scratch
	$(RUN_TOP) flow/furlong/cts.tcl 2>&1 | tee $(TOP)/logs/4_cts.log
	@test -f $@

$(TOP)/stamps/grt: $(TOP)/4_cts.odb flow/furlong/grt.tcl flow/furlong/clock_edits.tcl flow/furlong/tile_routing_copy.tcl $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(RUN_TOP) flow/furlong/grt.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log
	@test -f $@

# The detailed route runs alone, on 14 threads, pinned like the others.
ROUTE_THREADS ?= 14

$(TOP)/stamps/route: $(TOP)/5_1_grt.odb flow/furlong/route.tcl $(TOP_STAGE) FORCE
	$(call stamp,$(ROUTE_THREADS))

$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	$(TOP_VIEWS) THREADS=$(ROUTE_THREADS) $(TIMED) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  flow/furlong/route.tcl 2>&1 | tee $(TOP)/logs/5_2_route.log
	@test -f $@

# Incremental repair of what the extracted routing still misses
# It ends in a detailed route, so it runs on the route's threads.
$(TOP)/stamps/eco: $(TOP)/5_2_route.odb flow/furlong/eco.tcl flow/furlong/clock_edits.tcl flow/furlong/clock_estimate.tcl \
    flow/furlong/extraction.tcl flow/furlong/tile_routing_copy.tcl $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp,$(ROUTE_THREADS))

$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco
	$(TOP_VIEWS) THREADS=$(ROUTE_THREADS) $(TIMED) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  flow/furlong/eco.tcl 2>&1 | tee $(TOP)/logs/5_3_eco.log
	@test -f $@

# Mend: two rounds of edits on the extracted routed top, each routing only
# the nets that its edits touched, with every other wire held
# (held_routing.py), and a third that routes the nets of round 2's router
# violations again. Rounds 1 and 2 extract first in a session of their own.
MEND_FILES := flow/furlong/mend.tcl flow/furlong/mend_extract.tcl flow/furlong/mend_route.tcl \
  flow/furlong/mend_wires.tcl flow/furlong/held_routing.py flow/furlong/clock_edits.tcl flow/furlong/clock_estimate.tcl
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

define mend_extract
MEND_ROUND=$(1) MEND_INPUT=$(2) $(RUN_TOP) flow/furlong/mend_extract.tcl 2>&1 | tee $(TOP)/logs/5_3_mend_$(1)_extract.log
@test -f $(TOP)/5_3_mend_$(1)_before.spef
endef

define mend_round
MEND_ROUND=$(1) MEND_INPUT=$(2) $(RUN_TOP) flow/furlong/mend.tcl 2>&1 | tee $(TOP)/logs/5_3_mend_$(1).log
@test -f $(TOP)/5_3_mend_$(1)_placed.odb
python3 flow/furlong/held_routing.py hold $(TOP)/5_3_mend_$(1)_placed.def $(TOP)/5_3_mend_$(1)_nets.txt $(TECH_LEF) \
  $(TOP)/5_3_mend_$(1)_held.def
MEND_ROUND=$(1) $(RUN_TOP) flow/furlong/mend_route.tcl 2>&1 | tee $(TOP)/logs/5_3_mend_$(1)_route.log
python3 flow/furlong/held_routing.py wires $(TOP)/5_3_mend_$(1)_routed.def $(TOP)/5_3_mend_$(1)_nets.txt $(TECH_LEF) \
  $(TOP)/5_3_mend_$(1)_wires.tcl
MEND_ROUND=$(1) $(RUN_TOP) flow/furlong/mend_wires.tcl 2>&1 | tee $(TOP)/logs/5_3_mend_$(1)_wires.log
@test -f $(TOP)/5_3_mend_$(1).odb
endef

$(TOP)/stamps/mend: $(TOP)/5_3_eco.odb $(MEND_FILES) $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/5_3_mend_3.odb: $(TOP)/stamps/mend
	@rm -f $(TOP)/5_3_mend_* $(TOP)/reports/5_3_mend_*
	$(call mend_extract,1,$(TOP)/5_3_eco.odb)
	$(call mend_round,1,$(TOP)/5_3_eco.odb)
	$(call mend_extract,2,$(TOP)/5_3_mend_1.odb)
	$(call mend_round,2,$(TOP)/5_3_mend_1.odb)
	$(call mend_round,3,$(TOP)/5_3_mend_2.odb)

# Round 4 checks the mended database with the router's own checker, splits
# the data nets over the slew limit at their middle, and routes the nets of
# both in the database itself, with every other net's wires kept and
# checked (mend_route_all.tcl), on ROUTE_THREADS like the other detailed
# routes of the whole top. Where the router stops with DRT-1231 on a held
# net's pin, the script names that net and the held nets of the last pass's
# markers in 5_3_mend_4_access.txt, and the next of up to four attempts
# routes them too. The list starts from mend_4_access.txt: the held nets
# that earlier stops of this layout's round 4 named (net17213 at
# u_descriptor_bank0_odd.read_data[41]$_DFF_P_/SI, net12656 at
# u_pixel_pipe.stage2_data[426]$_DFF_P_/SE), so that a rebuild routes
# them in its first attempt.
MEND_CHECK_FILES := flow/furlong/mend_check.tcl flow/furlong/mend_route_all.tcl flow/furlong/mend_extract.tcl \
  flow/furlong/mend_4_access.txt

$(TOP)/stamps/mend_check: $(TOP)/5_3_mend_3.odb $(MEND_CHECK_FILES) $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/5_3_mend_4.odb: $(TOP)/stamps/mend_check
	@rm -f $(TOP)/5_3_mend_4* $(TOP)/reports/5_3_mend_4_*
	$(call mend_extract,4,$(TOP)/5_3_mend_3.odb)
	MEND_ROUND=4 MEND_INPUT=$(TOP)/5_3_mend_3.odb $(RUN_TOP) flow/furlong/mend_check.tcl 2>&1 | \
	  tee $(TOP)/logs/5_3_mend_4.log
	@test -f $(TOP)/5_3_mend_4_placed.odb
	cp flow/furlong/mend_4_access.txt $(TOP)/5_3_mend_4_access.txt
	@named=$$(wc -l < $(TOP)/5_3_mend_4_access.txt); for attempt in 1 2 3 4; do \
	  log=$(TOP)/logs/5_3_mend_4_route$$(test $$attempt = 1 || echo _$$attempt).log; \
	  echo "mend round 4: detailed route, attempt $$attempt, log $$log"; \
	  $(TOP_VIEWS) THREADS=$(ROUTE_THREADS) $(TIMED) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	    flow/furlong/mend_route_all.tcl 2>&1 | tee $$log; \
	  test -f $@ && break; \
	  now=$$(cat $(TOP)/5_3_mend_4_access.txt 2>/dev/null | wc -l); test $$now -gt $$named || break; named=$$now; \
	done
	@test -f $@

# Round 5 routes the data nets that are over 300 ps of slew on round 4's
# extraction again, alone, in corridors on M6 and M7 over their pins
# (mend_slew.tcl): round 4's new routes of some pixel repeater nets left the
# M7 tracks over the tiles for M4 and M5 in a channel.
MEND_SLEW_FILES := flow/furlong/mend_slew.tcl flow/furlong/mend_extract.tcl

$(TOP)/stamps/mend_slew: $(TOP)/5_3_mend_4.odb $(MEND_SLEW_FILES) $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/5_3_mend_5.odb: $(TOP)/stamps/mend_slew
	@rm -f $(TOP)/5_3_mend_5* $(TOP)/reports/5_3_mend_5_*
	$(call mend_extract,5,$(TOP)/5_3_mend_4.odb)
	MEND_INPUT=$(TOP)/5_3_mend_4.odb $(TOP_VIEWS) THREADS=$(ROUTE_THREADS) $(TIMED) $(OPENROAD) -no_init -no_splash \
	  -exit -threads $(ROUTE_THREADS) flow/furlong/mend_slew.tcl 2>&1 | tee $(TOP)/logs/5_3_mend_5.log
	@test -f $@

# Round 6 puts repeaters on the clock nets whose wires alone take their
# loads over the clock slew limit at SS (mend_clock.tcl), and routes their
# nets in the database itself as round 4 does. It runs with
# TOP_MEND_CLOCK=1 and is not yet part of the default flow, whose last round
# is round 5: its first routed result missed hold at FF by 2.0 ps
# (runs/furlong_mend6.rst). Its detailed route runs on 10 threads, since the
# whole top in one router session took 37 GB at 14 threads for 11 nets and
# ran out of the machine's 48 GB for 59.
MEND_CLOCK_FILES := flow/furlong/mend_clock.tcl flow/furlong/mend_extract.tcl flow/furlong/clock_edits.tcl
MEND_CLOCK_THREADS ?= 10
TOP_MEND_CLOCK ?= 0

$(TOP)/stamps/mend_clock: $(TOP)/5_3_mend_5.odb $(MEND_CLOCK_FILES) $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp,$(MEND_CLOCK_THREADS))

$(TOP)/5_3_mend_6.odb: $(TOP)/stamps/mend_clock
	@rm -f $(TOP)/5_3_mend_6* $(TOP)/reports/5_3_mend_6_*
	$(call mend_extract,6,$(TOP)/5_3_mend_5.odb)
	MEND_INPUT=$(TOP)/5_3_mend_5.odb $(TOP_VIEWS) THREADS=$(MEND_CLOCK_THREADS) $(TIMED) $(OPENROAD) -no_init \
	  -no_splash -exit -threads $(MEND_CLOCK_THREADS) flow/furlong/mend_clock.tcl 2>&1 | tee $(TOP)/logs/5_3_mend_6.log
	@test -f $@

# Round 7 repairs hold at FF on its input's extraction and routes again, in
# the database itself, the nets that the repair changed and the data nets of
# the router's markers that round 5 (or round 6) left, which those rounds
# held without guides and so could not move (mend_markers.tcl). Like round 4 it
# runs up to four attempts while a DRT-1231 stop, or markers left after the
# route, name more held nets; the list starts from mend_7_access.txt. With no
# marker and no repair it writes the database unchanged. TOP_MEND_MARKERS=0 leaves
# it out.
TOP_MEND_ROUTED := $(if $(filter 1,$(TOP_MEND_CLOCK)),$(TOP)/5_3_mend_6.odb,$(TOP)/5_3_mend_5.odb)
TOP_MEND_MARKER_REPORT := $(if $(filter 1,$(TOP_MEND_CLOCK)),$(TOP)/reports/5_3_mend_6_drc.rpt,$(TOP)/reports/5_3_mend_5_drc.rpt)
TOP_MEND_MARKERS ?= 1

$(TOP)/stamps/mend_markers: $(TOP_MEND_ROUTED) flow/furlong/mend_markers.tcl flow/furlong/mend_extract.tcl \
    flow/furlong/mend_7_access.txt $(TOP_TIMING) \
    $(TOP_STAGE) FORCE
	$(call stamp,$(TOP_MEND_ROUTED) $(ROUTE_THREADS))

$(TOP)/5_3_mend_7.odb: $(TOP)/stamps/mend_markers
	@rm -f $(TOP)/5_3_mend_7* $(TOP)/reports/5_3_mend_7_*
	@test -f $(TOP_MEND_MARKER_REPORT)
	$(call mend_extract,7,$(TOP_MEND_ROUTED))
	cp flow/furlong/mend_7_access.txt $(TOP)/5_3_mend_7_access.txt
	@for attempt in 1 2 3 4; do \
	  log=$(TOP)/logs/5_3_mend_7$$(test $$attempt = 1 || echo _$$attempt).log; \
	  echo "mend round 7: detailed route, attempt $$attempt, log $$log"; \
	  named=$$(cat $(TOP)/5_3_mend_7_access.txt 2>/dev/null | wc -l); \
	  MEND_INPUT=$(TOP_MEND_ROUTED) MEND_MARKERS=$(TOP_MEND_MARKER_REPORT) MEND_ATTEMPT=$$attempt MEND_ATTEMPTS=4 \
	    $(TOP_VIEWS) THREADS=$(ROUTE_THREADS) \
	    $(TIMED) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/furlong/mend_markers.tcl 2>&1 | \
	    tee $$log; \
	  test -f $@ && break; \
	  now=$$(cat $(TOP)/5_3_mend_7_access.txt 2>/dev/null | wc -l); test $$now -gt $$named || break; \
	done
	@test -f $@

# The mended database is the last round's, copied when its content changes
TOP_MEND_LAST := $(if $(filter 1,$(TOP_MEND_MARKERS)),$(TOP)/5_3_mend_7.odb,$(TOP_MEND_ROUTED))

$(TOP)/stamps/mend_last: $(TOP_MEND_LAST) FORCE
	$(call stamp)

$(TOP)/5_3_mend.odb: $(TOP)/stamps/mend_last
	cp $(TOP_MEND_LAST) $@

# The mend runs unless TOP_MEND=0, which gives the finish the ECO's
# database as before. Its round 4 cleared the 224 corner spacing violations
# that rounds 1 to 3 left (runs/furlong_mend.rst, runs/furlong_mend4.rst).
TOP_MEND ?= 1
TOP_ECO_DB := $(if $(filter 1,$(TOP_MEND)),$(TOP)/5_3_mend.odb,$(TOP)/5_3_eco.odb)

# Vt swaps on the ECO's (or the mend's) database for its last setup, hold and
# slew misses: no cell moves and no wire changes. The first session chooses
# the swaps on its own extraction, the second makes them on a fresh copy.
$(TOP)/stamps/vt: $(TOP_ECO_DB) flow/furlong/eco_vt.tcl flow/furlong/eco_vt_apply.tcl flow/furlong/extraction.tcl \
    $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp,$(TOP_ECO_DB))

$(TOP)/5_4_vt.odb: $(TOP)/stamps/vt
	@rm -f $(TOP)/5_4_vt_swaps.txt
	VT_INPUT=$(TOP_ECO_DB) $(RUN_TOP) flow/furlong/eco_vt.tcl 2>&1 | tee $(TOP)/logs/5_4_vt.log
	@test -f $(TOP)/5_4_vt_swaps.txt
	VT_INPUT=$(TOP_ECO_DB) $(RUN_TOP) flow/furlong/eco_vt_apply.tcl 2>&1 | tee $(TOP)/logs/5_4_vt_apply.log
	@test -f $@

# The finish starts from the Vt swaps unless TOP_VT=0, and from the ECO
# unless TOP_ECO=0 as well.
TOP_ECO ?= 1
TOP_VT ?= 1
TOP_ROUTED := $(if $(filter 1,$(TOP_ECO)),$(if $(filter 1,$(TOP_VT)),$(TOP)/5_4_vt.odb,$(TOP_ECO_DB)),$(TOP)/5_2_route.odb)

$(TOP)/stamps/final: $(TOP_ROUTED) flow/furlong/final.tcl $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp,$(TOP_ROUTED))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/stamps/final
	ROUTED_DB=$(TOP_ROUTED) $(RUN_TOP) flow/furlong/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log
	@test -f $(TOP)/6_final.odb -a -f $(TOP)/6_final.def -a -f $(TOP)/6_final.v

# GDS by KLayout: the DEF with the cells', the tile's and no SRAM layout. The
# kit's fakeram macros have no GDS and stay black boxes. The technology file
# finds the LEFs from the DEF's folder.
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(abspath $(TILE)/furlong_tile.lef)
TOP_GDS_IN := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/furlong_tile.lef $(wildcard $(TILE_GDS))
	@test -f $(TILE_GDS) || echo "warning: $(TILE_GDS) does not exist yet, the tiles stay empty in the GDS"
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TOP)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(abspath $(TOP)/klayout_tech.lef) $(TOP_LEFS) \
	  --reference-dir $(abspath $(TOP))
	GDS_ALLOW_EMPTY='fakeram.*$(if $(wildcard $(TILE_GDS)),,|furlong_tile)' $(TIMED) klayout -zz \
	  -rd design_name=furlong -rd in_def=$(abspath $(TOP)/6_final.def) \
	  -rd in_files="$(TOP_GDS_IN) $(abspath $(wildcard $(TILE_GDS)))" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(TOP)/klayout.lyt) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_gds.log
	@test -f $@

# Views for the level above: the abstract, and Liberty at SS and FF, each in
# a session of its own so that each view gets its own clock-to-output
$(TOP)/stamps/views: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/furlong/views.tcl $(TOP_TIMING) $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/furlong.lef $(TOP)/furlong_ss.lib $(TOP)/furlong_ff.lib &: $(TOP)/stamps/views
	CORNER=slow $(RUN_TOP) flow/furlong/views.tcl 2>&1 | tee $(TOP)/logs/7_views_ss.log
	CORNER=fast $(RUN_TOP) flow/furlong/views.tcl 2>&1 | tee $(TOP)/logs/7_views_ff.log
	@test -f $(TOP)/furlong.lef -a -f $(TOP)/furlong_ss.lib -a -f $(TOP)/furlong_ff.lib

# Floorplan and scan targets of both levels. The check's own test follows: a
# settings file that breaks five targets must fail it, each one reported.
CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan: $(TOP)/3_place.odb $(TILE)/3_place.odb
	@mkdir -p $(TOP)/logs
	status=0; \
	FLOORPLAN_LEVEL=furlong FLOORPLAN_DB=$(TOP)/3_place.odb FLOORPLAN_SETTINGS=flow/furlong/settings.tcl \
	  $(TOP_VIEWS) $(CHECK_FLOORPLAN) 2>&1 | tee $(TOP)/logs/check_floorplan.log || status=1; \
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

# The whole sign-off of the top, on its GDS and the tile's views
$(BUILD)/signoff_top/report.json: $(TOP)/6_final.gds $(TOP)/furlong.lef $(TOP)/furlong_ss.lib $(TOP)/furlong_ff.lib \
    signoff/furlong.toml signoff/furlong.limits.toml constraints/furlong_func.sdc constraints/furlong_shift.sdc
	$(TIMED) signoff run signoff/furlong.toml -j $(TOP_THREADS) --out $(BUILD)/signoff_top

SIGNOFF_TOP := top check-floorplan early-top signoff-top

clean-top:
	rm -rf $(TOP)
