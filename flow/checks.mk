# Checks of the netlists and the RTL: make equiv|equiv-fault|scan-shift LEVEL=..., make xcheck|bench4|gate-check|gate-check4|reset-start

CHECKS := build/checks/$(LEVEL)
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: equiv equiv-fault scan-shift xcheck bench4 reset-start

# Netlist of a router checkpoint, without taps
$(CHECKS)/%.v: $(BUILD)/%.odb
	$(call run_write_netlist,$<,$@)

# Equivalence of the synthesized netlist (EQUIV_STAGE=synth) or of a
# checkpoint's (3_place, 6_final) with the RTL, scan held off. The stage
# files that guide the proof come from a second synthesis of the same RTL.
EQUIV_STAGE ?= synth
EQUIV_NETLIST ?= $(if $(filter synth,$(EQUIV_STAGE)),$(BUILD)/synth.v,$(CHECKS)/$(EQUIV_STAGE).v)

$(CHECKS)/synth/stages/hints.lec: $(RTL_FILES) $(SDC) tools/synth.tcl tools/eqcheck/synth_stages.tcl
	rm -rf $(CHECKS)/synth
	$(call run_synth_stages,$(CHECKS)/synth)

equiv: $(EQUIV_NETLIST) $(CHECKS)/synth/stages/hints.lec
	@cmp -s $(CHECKS)/synth/synth.v $(BUILD)/synth.v \
	  && echo "the flow's netlist $(BUILD)/synth.v matches the synthesis of this RTL" \
	  || echo "note: $(BUILD)/synth.v differs from a synthesis of this RTL"
	$(call run_equiv,$(EQUIV_NETLIST),$(CHECKS)/synth/stages,$(CHECKS)/equiv_$(EQUIV_STAGE))

# The same proof on a copy of the netlist with one AND gate changed to an
# OR, which must end in a difference
equiv-fault: $(EQUIV_NETLIST) $(CHECKS)/synth/stages/hints.lec
	mkdir -p $(CHECKS)/fault_$(EQUIV_STAGE)
	python3 scripts/swap_gate.py $(EQUIV_NETLIST) $(CHECKS)/fault_$(EQUIV_STAGE)/swapped.v
	$(call run_equiv,$(CHECKS)/fault_$(EQUIV_STAGE)/swapped.v,$(CHECKS)/synth/stages,$(CHECKS)/equiv_fault_$(EQUIV_STAGE),1)

# Scan shift through every chain of the stitched netlist. The chain table
# (scan_chains.svh) is generated from the netlist next to the simulation copy.
SCAN_STAGE ?= 3_place
SCAN_NETLIST ?= $(CHECKS)/$(SCAN_STAGE).v
SCAN_CHAINS_rast_tile := 8
SCAN_CHAINS_rast_top := 65
SCAN_OUT ?= $(CHECKS)/scan

# Every tile instance of the top runs the routed tile's netlist
SCAN_TILE_CHECKPOINT ?= build/rast_tile/6_final.odb
SCAN_TILE_NETLIST ?= build/checks/rast_top/rast_tile_6_final.v
SCAN_BLOCKS_rast_top := $(SCAN_TILE_NETLIST)
SCAN_MODELS_rast_top := rtl/rast_pkg.sv tb/models/fakeram_256x128.sv

$(SCAN_TILE_NETLIST): $(SCAN_TILE_CHECKPOINT)
	$(call run_write_netlist,$<,$@)

scan-shift: $(SCAN_NETLIST) $(SCAN_BLOCKS_$(LEVEL))
	@test -f tb/scan/$(LEVEL)_scan_tb.sv || { echo "FAIL scan shift: no testbench for $(LEVEL)"; exit 1; }
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_OUT) --chains $(SCAN_CHAINS_$(LEVEL)) \
	  $(addprefix --block ,$(SCAN_BLOCKS_$(LEVEL)))
	$(call run_sim,$(LEVEL)_scan_tb,$(SCAN_OUT)/sim.log,-I $(SCAN_OUT) $(SCAN_MODELS_$(LEVEL)) $(CELL_MODELS) \
	  $(SCAN_OUT)/netlist_rvt.v tb/scan/$(LEVEL)_scan_tb.sv)

# Unknown control outputs of the top's RTL after both resets; XCHECK_RTL
# takes another copy of the RTL
XCHECK_RTL ?= $(RTL_FILES_rast_top)
XCHECK_OUT ?= build/checks/xcheck

xcheck:
	$(call run_sim,rast_top_xcheck_tb,$(XCHECK_OUT)/sim.log,$(XCHECK_RTL) tb/models/fakeram_256x128.sv \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/xcheck/rast_top_xcheck_tb.sv)

# The top testbench in four states, every register starting unknown.
# BENCH4_RTL takes another copy of the RTL.
BENCH4_TESTS ?= workload random chunks edge backpressure config order apb reset_core reset_apb \
  reset_both reset_access
BENCH4_SEED ?= 1
BENCH4_RTL ?= $(RTL_FILES_rast_top)
BENCH4_OUT ?= build/checks/bench4
BENCH4_FILES = $(BENCH4_RTL) tb/models/fakeram_256x128.sv \
  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v model/rast_model.sv tb/rast_gate_pkg.sv tb/rast_tb.sv

bench4: $(addprefix bench4-,$(BENCH4_TESTS))

bench4-%:
	$(call run_bench,$(BENCH4_OUT)/$*.log,$(BENCH4_FILES),+test=$* +seed=$(BENCH4_SEED) +period_ns=0.69)

# The clock gates that idle power rests on, checked in every run of the top
# testbench with a monitor bound into each ICG cell. The sign-off bench
# stays at the ports, so the monitors are built here alone, in two states as
# the sign-off bench runs. GATE_RTL takes another copy of the RTL, and
# gate-check-fault one whose tile root gate never closes, which must fail.
GATE_TESTS ?= $(BENCH4_TESTS)
GATE_RTL ?= $(RTL_FILES_rast_top)
GATE_OUT ?= build/checks/gate_check

.PHONY: gate-check gate-check-fault
gate-check:
	mkdir -p $(GATE_OUT)
	verilator --binary --timing -j $(THREADS) --top-module rast_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --Mdir $(GATE_OUT)/obj -o rast_tb \
	  $(GATE_RTL) tb/models/fakeram_256x128.sv $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  model/rast_model.sv tb/rast_gate_pkg.sv tb/rast_gate_monitor.sv tb/rast_tb.sv \
	  > $(GATE_OUT)/build.log 2>&1 || { tail -20 $(GATE_OUT)/build.log; exit 1; }
	@status=0; \
	for test in $(GATE_TESTS); do \
	  log=$(GATE_OUT)/$$test.log; \
	  $(GATE_OUT)/obj/rast_tb +test=$$test +seed=1 +period_ns=0.69 +gate_check > $$log 2>&1; result=$$?; \
	  grep -q '^BENCH PASS' $$log && [ $$result -eq 0 ] && echo "PASS gate-check $$test: $$(grep -h 'clock gates:' $$log)" \
	    || { grep -m1 -h 'ERROR' $$log; echo "FAIL gate-check $$test"; status=1; }; \
	done; \
	exit $$status

GATE_FAULT_OUT := build/checks/gate_fault

$(GATE_FAULT_OUT)/rtl/rast_tile.sv: rtl/rast_tile.sv tests/cases/tile_gate_open.patch
	mkdir -p $(@D)
	patch -s --fuzz=0 --no-backup-if-mismatch -r - -o - $< < tests/cases/tile_gate_open.patch > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

gate-check-fault: $(GATE_FAULT_OUT)/rtl/rast_tile.sv
	@if $(MAKE) --no-print-directory gate-check GATE_TESTS=workload GATE_OUT=$(GATE_FAULT_OUT) \
	  GATE_RTL="$(patsubst rtl/rast_tile.sv,$<,$(RTL_FILES_rast_top))" > $(GATE_FAULT_OUT)/make.log 2>&1; then \
	  echo "FAIL gate-check-fault: the workload passed with a tile root gate that never closes"; exit 1; \
	fi; \
	grep -q 'BENCH FAIL' $(GATE_FAULT_OUT)/workload.log && grep -m1 -h 'clock gate' $(GATE_FAULT_OUT)/workload.log \
	  && echo "PASS gate-check-fault: the workload fails on the open tile gate"

# The clock-gate check in four states, with the same runs, monitors and
# file list as gate-check. Each run must end in BENCH PASS with a zero exit.
# GATE4_EXPECTED may name a file of runs that must instead end in exactly
# the error line given there, which keeps a known difference checked.
GATE4_TESTS ?= $(GATE_TESTS)
GATE4_RTL ?= $(RTL_FILES_rast_top)
GATE4_OUT ?= build/checks/gate_check4
GATE4_EXPECTED ?=
GATE4_FILES = $(GATE4_RTL) tb/models/fakeram_256x128.sv $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  model/rast_model.sv tb/rast_gate_pkg.sv tb/rast_gate_monitor.sv tb/rast_tb.sv

.PHONY: gate-check4 gate-check4-fault
gate-check4: $(addprefix gate-check4-run-,$(GATE4_TESTS))
	@scripts/bench_verdict.sh gate-check4 $(GATE4_OUT) "$(GATE4_EXPECTED)" $(GATE4_TESTS)

gate-check4-run-%:
	$(call run_bench_exit,$(GATE4_OUT)/$*.log,$(GATE4_FILES),+test=$* +seed=1 +period_ns=0.69 +gate_check)

# The tile root gate that never closes must fail the workload in four states too
GATE4_FAULT_OUT := build/checks/gate4_fault

gate-check4-fault: $(GATE_FAULT_OUT)/rtl/rast_tile.sv
	@mkdir -p $(GATE4_FAULT_OUT)
	@if $(MAKE) --no-print-directory gate-check4 GATE4_TESTS=workload GATE4_OUT=$(GATE4_FAULT_OUT) GATE4_EXPECTED= \
	  GATE4_RTL="$(patsubst rtl/rast_tile.sv,$<,$(RTL_FILES_rast_top))" > $(GATE4_FAULT_OUT)/make.log 2>&1; then \
	  echo "FAIL gate-check4-fault: the workload passed with a tile root gate that never closes"; exit 1; \
	fi; \
	grep -q 'BENCH FAIL' $(GATE4_FAULT_OUT)/workload.log && grep -m1 -h 'clock gate' $(GATE4_FAULT_OUT)/workload.log \
	  && echo "PASS gate-check4-fault: the workload fails on the open tile gate"

# First screen tile after a minimum core reset, in two states, with the
# registers that have no reset started at zeros, ones and a pattern. The
# last two runs start every other register at random.
START_RTL ?= $(RTL_FILES_rast_top)
START_OUT ?= build/checks/reset_start

reset-start:
	mkdir -p $(START_OUT)
	verilator --binary --timing -j $(THREADS) --top-module rast_top_start_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --Mdir $(START_OUT)/obj -o rast_top_start_tb \
	  $(START_RTL) tb/models/fakeram_256x128.sv $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  model/rast_model.sv tb/xcheck/rast_top_start_tb.sv > $(START_OUT)/build.log 2>&1 \
	  || { tail -20 $(START_OUT)/build.log; exit 1; }
	@status=0; \
	for run in "zeros 0" "ones 0" "pattern 0" "pattern 1" "pattern 2"; do \
	  set -- $$run; log=$(START_OUT)/$$1_$$2.log; \
	  if [ $$2 = 0 ]; then random=; else random="+verilator+rand+reset+2 +verilator+seed+$$2"; fi; \
	  $(START_OUT)/obj/rast_top_start_tb +start=$$1 $$random > $$log 2>&1; result=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log || { tail -5 $$log; echo "FAIL reset start $$1 $$2: no result line"; }; \
	  grep -q '^PASS ' $$log && [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

# The whole testbench's workload at two lanes, built from a copy of the RTL
# whose package sets LANES = 2. It runs outside CI, at 16 cycles a splat.
LANES2_OUT ?= build/checks/lanes2
LANES2_RTL := $(LANES2_OUT)/rast_pkg.sv $(filter-out rtl/rast_pkg.sv,$(RTL_FILES_rast_top))

.PHONY: lanes2
lanes2:
	mkdir -p $(LANES2_OUT)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 2;/' rtl/rast_pkg.sv > $(LANES2_OUT)/rast_pkg.sv
	grep -q 'LANES = 2;' $(LANES2_OUT)/rast_pkg.sv
	verilator --binary --timing -j $(THREADS) --top-module rast_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --Mdir $(LANES2_OUT)/obj -o rast_tb \
	  $(LANES2_RTL) tb/models/fakeram_256x128.sv $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  model/rast_model.sv tb/rast_gate_pkg.sv tb/rast_tb.sv > $(LANES2_OUT)/build.log 2>&1 || { tail -20 $(LANES2_OUT)/build.log; exit 1; }
	$(LANES2_OUT)/obj/rast_tb +test=workload +seed=1 +period_ns=0.69 | tee $(LANES2_OUT)/workload.log
	grep -q '^BENCH PASS' $(LANES2_OUT)/workload.log
