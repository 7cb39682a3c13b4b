# Gate-level simulation checks of both levels' netlists (included by the Makefile):
# scan shift through every chain, four-state reset and the pixel bus's three cycles

SIM_CHECKS := $(BUILD)/sim_checks
SIM_TILE_NETLIST ?= $(BUILD)/furlong_tile/6_final.v
SIM_TOP_NETLIST ?= $(BUILD)/furlong/6_final.v
# idle: the pixel check runs the top netlist with idle tiles; netlist: with the tile netlist
SIM_PIXEL_TILES ?= idle
SIM_THREADS ?= 3
SIM_TIMEOUT ?= 1200
SIM_CHECK = $(TIMED) python3 scripts/sim_check.py --threads $(SIM_THREADS) --timeout $(SIM_TIMEOUT)
SIM_PIXEL_TILE = $(if $(filter netlist,$(SIM_PIXEL_TILES)),--tile-netlist $(SIM_TILE_NETLIST))

.PHONY: check-sim check-scan-tile check-scan-top check-reset-x check-reset-x-tile check-reset-x-top \
  check-pixel-bus test-sim-checks

check-sim: check-scan-tile check-scan-top check-reset-x check-pixel-bus

# Scan shift in Verilator, the tile alone and then the top with the tile inside
check-scan-tile:
	$(SIM_CHECK) scan --name scan-tile --tile-netlist $(SIM_TILE_NETLIST) --out $(SIM_CHECKS)/scan_tile

check-scan-top:
	$(SIM_CHECK) scan --name scan-top --tile-netlist $(SIM_TILE_NETLIST) --top-netlist $(SIM_TOP_NETLIST) \
	  --out $(SIM_CHECKS)/scan_top

# Four-state reset in Icarus, the tile alone and the flat top
check-reset-x: check-reset-x-tile check-reset-x-top

check-reset-x-tile:
	$(SIM_CHECK) reset --name reset-x-tile --tile-netlist $(SIM_TILE_NETLIST) --out $(SIM_CHECKS)/reset_x_tile

check-reset-x-top:
	$(SIM_CHECK) reset --name reset-x-top --tile-netlist $(SIM_TILE_NETLIST) --top-netlist $(SIM_TOP_NETLIST) \
	  --out $(SIM_CHECKS)/reset_x_top

# Pixel bus in Icarus, through core resets during traffic
check-pixel-bus:
	$(SIM_CHECK) pixel --name pixel-bus --top-netlist $(SIM_TOP_NETLIST) $(SIM_PIXEL_TILE) --out $(SIM_CHECKS)/pixel_bus

# Each check on a netlist with one fault of its kind, which it must fail with the listed line
# $(call sim_fails,CASE,CHECK AND NETLISTS,FAIL TEXT)
SIM_TEST := $(SIM_CHECKS)/test
SIM_CASE = python3 tests/cases/sim_bad_netlists.py --tile-netlist $(SIM_TILE_NETLIST) --top-netlist $(SIM_TOP_NETLIST)

define sim_fails
@mkdir -p $(SIM_TEST)
$(SIM_CASE) $(1) --out $(SIM_TEST)/$(1).v
@$(SIM_CHECK) $(2) --name $(1) --out $(SIM_TEST)/$(1) > $(SIM_TEST)/$(1).log 2>&1; code=$$?; \
if [ $$code -ne 0 ] && grep -q '^FAIL' $(SIM_TEST)/$(1)/check.log && grep -qF '$(3)' $(SIM_TEST)/$(1)/check.log; then \
  grep '^FAIL' $(SIM_TEST)/$(1)/check.log | head -n 3; \
  echo "PASS  $(1): the check fails on the bad netlist, as it must"; \
else \
  tail -n 20 $(SIM_TEST)/$(1).log; \
  echo "FAIL  $(1): the check exits with $$code on the bad netlist, without a FAIL line naming '$(3)'"; exit 1; \
fi
endef

SIM_CASES := scan_cut scan_swap reset_tile_x reset_top_x pixel_fourth pixel_skip
.PHONY: $(addprefix test-sim-,$(SIM_CASES))

test-sim-checks: $(addprefix test-sim-,$(SIM_CASES))

test-sim-scan_cut:
	$(call sim_fails,scan_cut,scan --tile-netlist $(SIM_TEST)/scan_cut.v,chain 1:)

test-sim-scan_swap:
	$(call sim_fails,scan_swap,scan --tile-netlist $(SIM_TILE_NETLIST) --top-netlist $(SIM_TEST)/scan_swap.v,unbalanced)

test-sim-reset_tile_x:
	$(call sim_fails,reset_tile_x,reset --tile-netlist $(SIM_TEST)/reset_tile_x.v,result_out_header[0] is x)

test-sim-reset_top_x:
	$(call sim_fails,reset_top_x,reset --tile-netlist $(SIM_TILE_NETLIST) --top-netlist $(SIM_TEST)/reset_top_x.v,homography_valid is x)

test-sim-pixel_fourth:
	$(call sim_fails,pixel_fourth,pixel --top-netlist $(SIM_TEST)/pixel_fourth.v,pixel_out not equal)

test-sim-pixel_skip:
	$(call sim_fails,pixel_skip,pixel --top-netlist $(SIM_TEST)/pixel_skip.v,pixel_out not equal)

SIGNOFF_CHECKS += check-sim test-sim-checks
