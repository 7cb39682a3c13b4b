# Static checks of both levels' final layouts (included by the Makefile):
# flat timing across the levels, utilization, SLVT share and the clock trees

STA ?= sta
STA_CHECKS := $(BUILD)/sta_checks
STA_TILE_RUN ?= $(BUILD)/signoff_tile
STA_TOP_RUN ?= $(BUILD)/signoff_top
STA_CORNERS := SS TT FF

# Inputs
# final: the sign-off runs' layouts, netlists and parasitics. placed: netlists
# and wires estimated from the placed databases, for use while the layouts are
# built. A level's clock tree database serves as placed once it exists.
STA_INPUTS ?= final
STA_TILE_PLACED ?= $(or $(lastword $(wildcard $(TILE)/3_place.odb $(TILE)/4_cts.odb)),$(TILE)/3_place.odb)
STA_TOP_PLACED ?= $(or $(lastword $(wildcard $(TOP)/3_place.odb $(TOP)/4_cts.odb)),$(TOP)/3_place.odb)
STA_OUT := $(STA_CHECKS)/$(STA_INPUTS)
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

ifeq ($(STA_INPUTS),placed)
STA_TILE_NETLIST := $(STA_OUT)/furlong_tile.v
STA_TOP_NETLIST := $(STA_OUT)/furlong.v
STA_NETLISTS := $(STA_TILE_NETLIST) $(STA_TOP_NETLIST)
flat_spef = $(STA_OUT)/$(1).spef
sta_spef = none
sta_db = $(if $(filter furlong_tile,$(1)),$(STA_TILE_PLACED),$(STA_TOP_PLACED))
sta_layout_db = $(call sta_db,$(1))
else ifeq ($(STA_INPUTS),final)
STA_TILE_NETLIST := $(STA_TILE_RUN)/layout/final.v
STA_TOP_NETLIST := $(STA_TOP_RUN)/layout/final.v
STA_NETLISTS :=
flat_spef = $(call sta_spef,$(1),$(2))
sta_spef = $(if $(filter furlong_tile,$(1)),$(STA_TILE_RUN),$(STA_TOP_RUN))/parasitics/$(2).spef
sta_db = $(if $(filter furlong_tile,$(1)),$(STA_TILE_RUN),$(STA_TOP_RUN))/layout/final.odb
sta_layout_db = $(BUILD)/$(1)/6_final.odb
else
$(error STA_INPUTS is final or placed, not $(STA_INPUTS))
endif

RUN_STA = $(TIMED) $(STA) -no_splash -threads $(THREADS) -exit
RUN_CHECK_OPENROAD = $(TIMED) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: check-flat-timing check-layout-targets test-sta-checks

# Netlists and estimated wires of the placed databases. The databases are
# read as they stand and are no prerequisites, so that a check never starts a
# stage of the flow.
$(STA_OUT)/furlong_tile.v $(STA_OUT)/furlong_tile.spef &: FORCE
	@mkdir -p $(STA_OUT)
	NETLIST_DB=$(STA_TILE_PLACED) NETLIST_OUT=$(STA_OUT)/furlong_tile.v NETLIST_SPEF=$(STA_OUT)/furlong_tile.spef \
	  STA_LIBERTY=$(STA_CHECKS)/liberty $(OPENROAD) -no_init -no_splash -exit scripts/write_netlist.tcl > $(STA_OUT)/furlong_tile.log 2>&1

$(STA_OUT)/furlong.v $(STA_OUT)/furlong.spef &: FORCE
	@mkdir -p $(STA_OUT)
	NETLIST_DB=$(STA_TOP_PLACED) NETLIST_OUT=$(STA_OUT)/furlong.v NETLIST_SPEF=$(STA_OUT)/furlong.spef \
	  STA_LIBERTY=$(STA_CHECKS)/liberty $(OPENROAD) -no_init -no_splash -exit scripts/write_netlist.tcl > $(STA_OUT)/furlong.log 2>&1

# Flat timing, one mode and corner a session: setup and hold at SS, TT and FF
FLAT_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

check-flat-timing: $(addprefix sta-flat-,$(FLAT_SESSIONS))

sta-flat-%: $(STA_NETLISTS) FORCE
	@mkdir -p $(STA_OUT)/flat
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TILE_NETLIST=$(STA_TILE_NETLIST) FLAT_TOP_NETLIST=$(STA_TOP_NETLIST) \
	  FLAT_TILE_SPEF=$(call flat_spef,furlong_tile,$(word 2,$(subst _, ,$*))) \
	  FLAT_TOP_SPEF=$(call flat_spef,furlong,$(word 2,$(subst _, ,$*))) \
	  FLAT_REPORTS=$(STA_OUT)/flat STA_LIBERTY=$(STA_CHECKS)/liberty \
	  $(RUN_STA) scripts/check_flat_timing.tcl 2>&1 | tee $(STA_OUT)/flat/$*.log

# Layout targets of each level, and its clock trees in each mode at each corner
CLOCK_SESSIONS := $(foreach level,furlong_tile furlong,$(foreach mode,func shift,$(foreach corner,$(STA_CORNERS),$(level)-$(mode)-$(corner))))

check-layout-targets: sta-layout-furlong_tile sta-layout-furlong $(addprefix sta-clocks-,$(CLOCK_SESSIONS))

sta-layout-%: FORCE
	@mkdir -p $(STA_OUT)/layout
	LAYOUT_LEVEL=$* LAYOUT_DB=$(call sta_layout_db,$*) \
	  $(RUN_CHECK_OPENROAD) scripts/check_layout_targets.tcl 2>&1 | tee $(STA_OUT)/layout/$*.log

part = $(word $(1),$(subst -, ,$(2)))

sta-clocks-%: FORCE
	@mkdir -p $(STA_OUT)/clocks
	CLOCK_LEVEL=$(call part,1,$*) CLOCK_MODE=$(call part,2,$*) CLOCK_CORNER=$(call part,3,$*) \
	  CLOCK_DB=$(call sta_db,$(call part,1,$*)) CLOCK_SPEF=$(call sta_spef,$(call part,1,$*),$(call part,3,$*)) \
	  CLOCK_TILE_LIB=$(TILE)/furlong_tile_$(call lower,$(call part,3,$*)).lib STA_LIBERTY=$(STA_CHECKS)/liberty \
	  $(RUN_CHECK_OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(STA_OUT)/clocks/$*.log

# Each check on its bad inputs from tests/cases
# $(call sta_fails,CASE,EXIT CODE,FAILED NAMES IN ALPHABETICAL ORDER) reads
# the case's log and passes only when the check exited with that code and
# failed exactly those names.
STA_TEST := $(STA_OUT)/test

define sta_fails
found=$$(sed -n 's/^FAIL  *\([a-z]*\) .*/\1/p' $(STA_TEST)/$(1).log | sort -u | xargs); \
if [ $$code -eq $(2) ] && [ "$$found" = "$(3)" ]; then \
  echo "PASS  $(1): exits with $$code, failing $$found, as it must"; \
else \
  tail -n 20 $(STA_TEST)/$(1).log; \
  echo "FAIL  $(1): exits with $$code, failing [$$found] instead of [$(3)]"; exit 1; \
fi
endef

STA_TESTS := layout slew late hop inputs

test-sta-checks:
	@$(MAKE) --no-print-directory -k $(addprefix sta-test-,$(STA_TESTS))

sta-test-layout: FORCE
	@mkdir -p $(STA_TEST)
	@CASE_DB=$(call sta_db,furlong_tile) CASE_OUT=$(STA_TEST)/layout.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/layout_slvt_crowded.tcl > $(STA_TEST)/layout_case.log 2>&1 \
	  || { cat $(STA_TEST)/layout_case.log; exit 1; }
	@LAYOUT_LEVEL=furlong_tile LAYOUT_DB=$(STA_TEST)/layout.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_layout_targets.tcl > $(STA_TEST)/layout.log 2>&1; \
	code=$$?; $(call sta_fails,layout,1,slvt utilization)

sta-test-slew: FORCE
	@mkdir -p $(STA_TEST)
	@CLOCK_LEVEL=furlong_tile CLOCK_SDC=tests/cases/clock_slew_tight.sdc CLOCK_DB=$(call sta_db,furlong_tile) \
	  CLOCK_SPEF=$(call sta_spef,furlong_tile,SS) STA_LIBERTY=$(STA_CHECKS)/liberty \
	  $(RUN_CHECK_OPENROAD) scripts/check_clocks.tcl > $(STA_TEST)/slew.log 2>&1; \
	code=$$?; $(call sta_fails,slew,1,slew)

# The delayed copy has new nets, so its wires are estimated.
sta-test-late: FORCE
	@mkdir -p $(STA_TEST)
	@CASE_DB=$(call sta_db,furlong_tile) CASE_OUT=$(STA_TEST)/late.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/clock_late_register.tcl > $(STA_TEST)/late_case.log 2>&1 \
	  || { cat $(STA_TEST)/late_case.log; exit 1; }
	@CLOCK_LEVEL=furlong_tile CLOCK_DB=$(STA_TEST)/late.odb CLOCK_SPEF=none STA_LIBERTY=$(STA_CHECKS)/liberty \
	  $(RUN_CHECK_OPENROAD) scripts/check_clocks.tcl > $(STA_TEST)/late.log 2>&1; \
	code=$$?; $(call sta_fails,late,1,ports skew)

# The hop's own line must fail. Other lines are left to check-flat-timing, so
# that the case also serves while the placed design misses elsewhere.
sta-test-hop: $(STA_NETLISTS) FORCE
	@mkdir -p $(STA_TEST)
	@CASE_DB=$(call sta_db,furlong) CASE_OUT=$(STA_TEST)/hop.v \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/flat_hop_delay.tcl > $(STA_TEST)/hop_case.log 2>&1 \
	  || { cat $(STA_TEST)/hop_case.log; exit 1; }
	@FLAT_MODE=func FLAT_CORNER=SS FLAT_TILE_NETLIST=$(STA_TILE_NETLIST) FLAT_TOP_NETLIST=$(STA_TEST)/hop.v \
	  FLAT_TILE_SPEF=none FLAT_TOP_SPEF=none FLAT_REPORTS=$(STA_TEST)/hop STA_LIBERTY=$(STA_CHECKS)/liberty \
	  $(RUN_STA) scripts/check_flat_timing.tcl > $(STA_TEST)/hop.log 2>&1; \
	code=$$?; line=$$(grep -E '^FAIL +hop +g_tile\[1\]\.u_tile +g_tile\[2\]\.u_tile +stream ' $(STA_TEST)/hop.log); \
	if [ $$code -eq 1 ] && [ -n "$$line" ]; then \
	  echo "PASS  hop: exits with 1, failing the delayed hop, as it must: $$line"; \
	else \
	  tail -n 40 $(STA_TEST)/hop.log; echo "FAIL  hop: exits with $$code without failing the delayed hop"; exit 1; \
	fi

# Every check fails on an input that is not there.
sta-test-inputs: FORCE
	@mkdir -p $(STA_TEST)
	@FLAT_TOP_NETLIST=$(STA_TEST)/missing.v $(STA) -no_splash -exit scripts/check_flat_timing.tcl > $(STA_TEST)/flat_missing.log 2>&1; \
	code=$$?; $(call sta_fails,flat_missing,2,input)
	@LAYOUT_DB=$(STA_TEST)/missing.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_layout_targets.tcl \
	  > $(STA_TEST)/layout_missing.log 2>&1; \
	code=$$?; $(call sta_fails,layout_missing,2,input)
	@CLOCK_SPEF=$(STA_TEST)/missing.spef $(OPENROAD) -no_init -no_splash -exit scripts/check_clocks.tcl \
	  > $(STA_TEST)/clocks_missing.log 2>&1; \
	code=$$?; $(call sta_fails,clocks_missing,2,input)

SIGNOFF_CHECKS += check-flat-timing check-layout-targets test-sta-checks
