# Tool commands for the root Makefile: gatesyn for synthesis, laypnr as the
# router. Each recipe runs from the project's root with LEVEL, BUILD and
# THREADS exported.

SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr

# run_synth: tools/synth.tcl on the level's RTL
define run_synth
mkdir -p $(BUILD)/logs
RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" KEEP_MODULES="$(KEEP_MODULES)" SDC=$(SDC) \
  $(SYNTH_TOOL) --run-record $(BUILD)/logs/synth.record.json tools/synth.tcl \
  > $(BUILD)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/logs/synth.log; exit 1; }
grep -E '^Warning|^Error|FLOW-04[0-2]' $(BUILD)/logs/synth.log || true
endef

# run_router STAGE [ENV] [LOG_SUFFIX]: flow/STAGE.tcl in a fresh session
define run_router
mkdir -p $(BUILD)/logs
$(2) $(ROUTER_TOOL) -exit -no_splash -threads $(THREADS) flow/$(1).tcl \
  > $(BUILD)/logs/$(1)$(3).log 2>&1 || { tail -30 $(BUILD)/logs/$(1)$(3).log; exit 1; }
endef

# Versions go into the stamps, so a new tool redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1) $(shell $(ROUTER_TOOL) -version 2>&1 | head -1)

# Checks of flow/checks.mk: eqcheck for equivalence, poppy as the simulator
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# run_synth_stages DIR: synthesis of the level once more, with the inner
# stages that guide eqcheck in DIR/stages
define run_synth_stages
mkdir -p $(1)/logs
RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" KEEP_MODULES="$(KEEP_MODULES)" SDC=$(SDC) \
  BUILD=$(1) STAGES_DIR=$(1)/stages \
  $(SYNTH_TOOL) tools/eqcheck/synth_stages.tcl > $(1)/logs/synth.log 2>&1 || { tail -30 $(1)/logs/synth.log; exit 1; }
endef

# run_write_netlist CHECKPOINT NETLIST: Verilog of a router checkpoint
define run_write_netlist
mkdir -p $(dir $(2))
CHECKPOINT=$(1) NETLIST=$(2) $(ROUTER_TOOL) -exit -no_splash -threads $(THREADS) tools/eqcheck/write_netlist.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# run_equiv NETLIST STAGES WORK [1]: the netlist against the level's RTL;
# with 1, the netlist holds a planted fault that must be found
define run_equiv
RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" THREADS=$(THREADS) EXPECT_DIFFERENCE=$(if $(4),1,0) \
  EQUIV_TOOL=$(EQUIV_TOOL) REF_TOOL=$(SYNTH_TOOL) tools/eqcheck/equiv.sh $(LEVEL) $(1) $(2) $(3)
endef

# run_sim TOP LOG FILES: a testbench in four states; it passes only with a
# zero exit and its own PASS line
define run_sim
mkdir -p $(dir $(2))
$(SIM_TOOL) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(3) > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) ' $(2) || { tail -20 $(2); echo "FAIL $(1): no result line in $(2)"; }; \
  grep -q '^PASS ' $(2) && test $$status -eq 0
endef

# run_bench LOG FILES PLUSARGS: one run of the top testbench in four states,
# every register starting unknown; it passes only with a zero exit and the
# testbench's BENCH PASS line
define run_bench
mkdir -p $(dir $(1))
$(SIM_TOOL) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top rast_tb $(2) $(3) > $(1) 2>&1; status=$$?; \
  grep -E '^BENCH (PASS|FAIL)' $(1) || { tail -20 $(1); echo "FAIL rast_tb: no result line in $(1)"; }; \
  grep -q '^BENCH PASS' $(1) && test $$status -eq 0
endef

# run_bench_exit LOG FILES PLUSARGS: one run of the top testbench in four
# states, judged by the caller from the log and the exit code in LOG.exit
define run_bench_exit
mkdir -p $(dir $(1))
rm -f $(1).exit
$(SIM_TOOL) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top rast_tb $(2) $(3) > $(1) 2>&1; echo $$? > $(1).exit
endef

# Inputs of the equivalence checks, so that a changed script or job file
# redoes what depends on it
EQUIV_INPUTS := tools/synth.tcl $(wildcard tools/eqcheck/*)

# run_equiv_job NETLIST STAGES WORK JOB [1]: run_equiv under another job
# file of tools/eqcheck, with the ports of REMOVED_PORTS left out of both
# sides
define run_equiv_job
RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" THREADS=$(THREADS) EXPECT_DIFFERENCE=$(if $(5),1,0) \
  EQUIV_JOB=tools/eqcheck/$(4).job REMOVED_PORTS="$(REMOVED_PORTS)" \
  EQUIV_TOOL=$(EQUIV_TOOL) REF_TOOL=$(SYNTH_TOOL) tools/eqcheck/equiv.sh $(LEVEL) $(1) $(2) $(3)
endef
