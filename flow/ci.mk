# Landing checks: the sign-off command's function checks, mutants and
# coverage (from the RTL freeze on), the clock-gate check, the flow at full size through detailed
# routing, the ECO and the finish at both levels, the gate on slack and router violations, equivalence of each
# level's last netlist and the top's with a planted fault, the mutant proofs, early sign-off on each placed layout and the
# floorplan checks. Each sub-make names its BUILD, because the parent
# exports its own. The function checks and the flow share no files, so
# `make -j2 ci` runs them side by side.

# Thread counts of the recorded runs, so that CI repeats them exactly
CI_TILE_THREADS ?= 8
CI_TOP_THREADS ?= 10
CI_SIGNOFF_CORES ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-gate ci-equiv

ci: ci-function ci-early ci-floorplan ci-gate ci-equiv

ci-function:
	signoff run signoff/rast_top.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_top_function
	signoff run signoff/rast_tile.toml --only lock,design,coverage -j $(CI_SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_tile_function
	$(MAKE) gate-check gate-check-fault THREADS=$(CI_SIGNOFF_CORES)
	$(MAKE) -j$(CI_SIGNOFF_CORES) gate-check4 GATE4_EXPECTED=tests/cases/gate_check4_expected.txt THREADS=1
	$(MAKE) gate-check4-fault THREADS=$(CI_SIGNOFF_CORES)

ci-flow:
	$(MAKE) finish gds views LEVEL=rast_tile BUILD=build/rast_tile THREADS=$(CI_TILE_THREADS)
	$(MAKE) finish LEVEL=rast_top BUILD=build/rast_top THREADS=$(CI_TOP_THREADS)

ci-early: ci-flow
	signoff run signoff/rast_tile.toml --early build/rast_tile/3_place.def -j $(CI_SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_tile_early
	signoff run signoff/rast_top.toml --early build/rast_top/3_place.def -j $(CI_SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_top_early

ci-floorplan: ci-flow
	$(MAKE) tile-pitch
	$(MAKE) check-floorplan LEVEL=rast_tile BUILD=build/rast_tile
	DEF=build/rast_top/3_place.def openroad -exit -no_splash -threads 4 \
	  scripts/check_top_floorplan.tcl

ci-gate: ci-flow
	python3 scripts/flow_gate.py rast_tile final
	python3 scripts/flow_gate.py rast_top final

ci-equiv: ci-flow
	$(MAKE) equiv LEVEL=rast_tile BUILD=build/rast_tile EQUIV_STAGE=6_final THREADS=4
	$(MAKE) equiv LEVEL=rast_top BUILD=build/rast_top EQUIV_STAGE=6_final THREADS=4
	$(MAKE) equiv-fault LEVEL=rast_top BUILD=build/rast_top EQUIV_STAGE=6_final THREADS=4
	$(MAKE) mutant-proofs THREADS=4
