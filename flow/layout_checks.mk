# Layout figures that sign-off does not measure: make check-slvt|check-hold-buffers LEVEL=...,
# make check-utilization|check-channels|tile-pitch, make layout-checks for all of them

LAYOUT_STAGE ?= 6_final
TILE_BUILD ?= build/rast_tile
TOP_BUILD ?= build/rast_top
TILE_DEF ?= $(TILE_BUILD)/$(LAYOUT_STAGE).def
TOP_DEF ?= $(TOP_BUILD)/$(LAYOUT_STAGE).def
TILE_LEF ?= $(TILE_BUILD)/views/rast_tile.lef
LAYOUT_CHECKS ?= build/checks

# Limits
SLVT_LIMIT ?= 35
HOLD_BUFFER_LIMIT ?= 7
UTILIZATION_TARGET ?= 68
UTILIZATION_TOLERANCE ?= 2
CHANNEL_LIMIT ?= 10

LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TILE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LEFS := $(TILE_LEFS) $(LEF_DIR)/fakeram_256x128.lef $(TILE_LEF)

# The inputs are not prerequisites, so a missing layout fails the check
# instead of starting the flow that makes it
.PHONY: layout-checks check-slvt check-hold-buffers check-utilization check-channels \
        check-slvt-rast_tile check-slvt-rast_top check-hold-buffers-rast_tile check-hold-buffers-rast_top

layout-checks: check-slvt-rast_tile check-slvt-rast_top check-hold-buffers-rast_tile \
  check-hold-buffers-rast_top check-utilization check-channels tile-pitch

# The guard of the tile height that both floorplans use, on heights that
# the top must refuse and on ones that it takes
.PHONY: tile-pitch
tile-pitch:
	tclsh tests/cases/tile_pitch_cases.tcl

check-slvt: check-slvt-$(LEVEL)
check-hold-buffers: check-hold-buffers-$(LEVEL)

# SLVT share of the standard cells
check-slvt-rast_tile:
	python3 scripts/check_slvt.py --level rast_tile --def $(TILE_DEF) --lef $(TILE_LEFS) \
	  --limit $(SLVT_LIMIT) --report $(LAYOUT_CHECKS)/rast_tile/slvt.rpt

check-slvt-rast_top:
	python3 scripts/check_slvt.py --level rast_top --def $(TOP_DEF) --tile-def $(TILE_DEF) \
	  --lef $(TOP_LEFS) --limit $(SLVT_LIMIT) --report $(LAYOUT_CHECKS)/rast_top/slvt.rpt

# Hold-buffer share of the standard-cell area
check-hold-buffers-rast_tile:
	python3 scripts/check_hold_buffers.py --level rast_tile --def $(TILE_DEF) --lef $(TILE_LEFS) \
	  --limit $(HOLD_BUFFER_LIMIT) --report $(LAYOUT_CHECKS)/rast_tile/hold_buffers.rpt

check-hold-buffers-rast_top:
	python3 scripts/check_hold_buffers.py --level rast_top --def $(TOP_DEF) --tile-def $(TILE_DEF) \
	  --lef $(TOP_LEFS) --limit $(HOLD_BUFFER_LIMIT) --report $(LAYOUT_CHECKS)/rast_top/hold_buffers.rpt

# Tile utilization at placement, before the tree, hold repair and the ECO
# stage add their cells
UTILIZATION_DEF ?= $(TILE_BUILD)/3_place.def

check-utilization:
	python3 scripts/check_utilization.py --level rast_tile --def $(UTILIZATION_DEF) --lef $(TILE_LEFS) \
	  --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE) \
	  --report $(LAYOUT_CHECKS)/rast_tile/utilization.rpt

# Channels between neighbouring tiles, from the top's floorplan check
CHANNELS_DEF ?= $(TOP_DEF)
CHANNELS_REPORT := $(LAYOUT_CHECKS)/rast_top/channels.rpt

check-channels:
	@mkdir -p $(dir $(CHANNELS_REPORT))
	CHANNELS_ONLY=1 MAX_CHANNEL=$(CHANNEL_LIMIT) DEF=$(CHANNELS_DEF) TILE_LEF=$(TILE_LEF) \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_top_floorplan.tcl \
	  > $(CHANNELS_REPORT:.rpt=.log) 2>&1; status=$$?; \
	  grep -E '^(channel |ok:|FAULT:|PASS |FAIL )' $(CHANNELS_REPORT:.rpt=.log) > $(CHANNELS_REPORT); \
	  grep -qE '^(PASS|FAIL) ' $(CHANNELS_REPORT) || echo "FAIL rast_top_layout_channels: no result, exit $$status" >> $(CHANNELS_REPORT); \
	  cat $(CHANNELS_REPORT); \
	  test $$status -eq 0 && grep -q '^PASS ' $(CHANNELS_REPORT)
