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
