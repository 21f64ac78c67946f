# Sign-off of every level from a clean checkout: the flow to GDS and views,
# the sign-off command on each level, and the project's own checks. It runs
# outside CI; its failures are the next work.

# The top's layout needs only the tile's views, so it is built while the
# tile's sign-off runs, and the own checks run beside the top's sign-off.
# Both levels are judged with the release bars, so that an open item fails
# and the main figures must lie within 2% of runs/signoff.csv.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?= --release
TILE_FLOW_THREADS ?= 8
TOP_FLOW_THREADS ?= 4
CHECK_THREADS ?= 3

.PHONY: signoff signoff-levels tile-layout top-layout signoff-tile signoff-top own-checks bumps

# The hand-off set (flow/handoff.mk) follows, since its checks read the
# top's sign-off figures
signoff:
	$(MAKE) -j3 signoff-levels
	$(MAKE) handoff

signoff-levels: signoff-tile signoff-top own-checks

tile-layout:
	$(MAKE) finish gds views LEVEL=rast_tile BUILD=build/rast_tile THREADS=$(TILE_FLOW_THREADS)

signoff-tile: tile-layout
	signoff run signoff/rast_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/rast_tile $(SIGNOFF_FLAGS)

# The feed points of the IR-drop check follow the top's straps, so they are
# generated from its final layout and must match the committed copy
top-layout: tile-layout
	$(MAKE) finish gds LEVEL=rast_top BUILD=build/rast_top THREADS=$(TOP_FLOW_THREADS)
	python3 scripts/bump_sources.py build/rast_top/6_final.def build/rast_top/bumps.toml
	cmp build/rast_top/bumps.toml signoff/rast_top.bumps.toml

# The top's levels check reads the tile's finished sign-off
signoff-top: signoff-tile top-layout
	signoff run signoff/rast_top.toml -j $(SIGNOFF_CORES) --out build/signoff/rast_top $(SIGNOFF_FLAGS)

# The project's own checks on the final layouts, each in a sub-make so
# that every one runs and reports before make fails
own-checks: top-layout
	status=0; \
	for target in "scan-shift LEVEL=rast_tile BUILD=build/rast_tile SCAN_STAGE=6_final" \
	  "scan-shift LEVEL=rast_top BUILD=build/rast_top SCAN_STAGE=6_final" \
	  "equiv LEVEL=rast_tile BUILD=build/rast_tile EQUIV_STAGE=6_final" \
	  "equiv LEVEL=rast_top BUILD=build/rast_top EQUIV_STAGE=6_final" \
	  "equiv-fault LEVEL=rast_top BUILD=build/rast_top EQUIV_STAGE=6_final" \
	  xcheck bench4 gate-check gate-check-fault "gate-check4 GATE4_EXPECTED=$(GATE4_LISTED)" gate-check4-fault \
	  reset-start mutant-proofs layout-checks flat-timing idle-power; do \
	  $(MAKE) $$target THREADS=$(CHECK_THREADS) || status=1; \
	done; \
	exit $$status

# The four-state gate check's one listed difference (signoff/pending)
GATE4_LISTED := tests/cases/gate_check4_expected.txt

bumps:
	python3 scripts/bump_sources.py build/rast_top/6_final.def signoff/rast_top.bumps.toml

