# Flat timing and core_clk skew over the top and its eight tiles

FLAT_OUT ?= build/checks/flat
FLAT_TOP_DIR ?= build/rast_top
FLAT_TILE_DIR ?= build/rast_tile
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/6_final_%.spef
FLAT_TILE_SPEF ?= $(FLAT_TILE_DIR)/6_final_%.spef
FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func shift
FLAT_THREADS ?= 4

.PHONY: flat-timing flat-timing-dev

# run_flat OUT DEV: one session for each corner and mode, one corner per
# session because clock latencies mix corners in a shared one. The % of a
# SPEF name stands for the corner.
define run_flat
mkdir -p $(1)
for corner in $(FLAT_CORNERS); do \
  for mode in $(FLAT_MODES); do \
    rm -f $(1)/$${corner}_$${mode}.rpt; \
    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_DEV=$(2) FLAT_REPORT=$(1)/$${corner}_$${mode}.rpt \
      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
      FLAT_TOP_SPEF=$(if $(filter 1,$(2)),,$(subst %,$${corner},$(FLAT_TOP_SPEF))) \
      FLAT_TILE_SPEF=$(subst %,$${corner},$(FLAT_TILE_SPEF)) \
      sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
      > $(1)/$${corner}_$${mode}.log 2>&1; \
    grep -E '^(PASS|FAIL) ' $(1)/$${corner}_$${mode}.log \
      || { tail -5 $(1)/$${corner}_$${mode}.log; echo "FAIL flat_timing_$${corner}_$${mode}: no result line"; }; \
  done; \
done
python3 scripts/flat_timing_summary.py $(1) --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)"
endef

flat-timing:
	@$(call run_flat,$(FLAT_OUT),0)

# Development runs on a top without parasitics; never a pass
flat-timing-dev:
	@$(call run_flat,$(FLAT_OUT)/dev,1)
