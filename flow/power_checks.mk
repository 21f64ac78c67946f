# Idle power of the top against full load on the workload: make idle-power

POWER_OUT ?= build/checks/power
POWER_WORK ?= build/power
POWER_PLUSARGS ?= +test=workload +seed=1 +period_ns=0.69

# The finished layouts of both levels; a parasitics variable may be set
# empty to run on a layout that has none yet
POWER_TILE_NETLIST ?= build/rast_tile/6_final.v
POWER_TILE_SPEF ?= build/rast_tile/6_final_tt.spef
POWER_TOP_NETLIST ?= build/rast_top/6_final.v
POWER_TOP_SPEF ?= build/rast_top/6_final_tt.spef
POWER_SDC ?= constraints/rast_top.func.sdc
POWER_LOAD_POWER ?= $(POWER_OUT)/load_power.json
POWER_IDLE_POWER ?= $(POWER_OUT)/idle_power.json

IDLE_POWER_LIMIT ?= 0.15
POWER_MIN_SHARE ?= 0.95

.PHONY: idle-power

# Testbench with a waveform window, on the RTL
POWER_SIM := $(POWER_WORK)/obj/rast_power_tb
POWER_SIM_FILES := $(RTL_FILES_rast_top) tb/models/fakeram_256x128.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  model/rast_model.sv tb/rast_gate_pkg.sv tb/rast_tb.sv tb/power/rast_power_tb.sv

$(POWER_SIM): $(POWER_SIM_FILES)
	mkdir -p $(POWER_WORK)
	verilator --binary --timing -j $(THREADS) --top-module rast_power_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --trace-vcd --trace-max-width 4096 --trace-max-array 1024 \
	  --Mdir $(POWER_WORK)/obj -o rast_power_tb $(POWER_SIM_FILES) \
	  > $(POWER_WORK)/build.log 2>&1 || { tail -20 $(POWER_WORK)/build.log; exit 1; }

# The whole run gives the two windows and must pass
$(POWER_OUT)/workload.log: $(POWER_SIM)
	mkdir -p $(POWER_OUT)
	$(POWER_SIM) $(POWER_PLUSARGS) > $@ 2>&1 || { tail -20 $@; exit 1; }
	python3 scripts/idle_power.py figure $@ idle_end_ns > /dev/null || { rm -f $@; exit 1; }

# Each window is dumped by a run of its own, which stops at the window's end
$(POWER_WORK)/%.vcd: $(POWER_OUT)/workload.log
	start=$$(python3 scripts/idle_power.py figure $< $*_start_ns) && \
	  end=$$(python3 scripts/idle_power.py figure $< $*_end_ns) && \
	  $(POWER_SIM) $(POWER_PLUSARGS) +dump_file=$@ +dump_start_ns=$$start +dump_end_ns=$$end \
	  > $(POWER_WORK)/$*.log 2>&1 || { tail -20 $(POWER_WORK)/$*.log; rm -f $@; exit 1; }
	grep '^DUMP ' $(POWER_WORK)/$*.log

# The waveforms are large, so only their bit activity is kept
.INTERMEDIATE: $(POWER_WORK)/load.vcd $(POWER_WORK)/idle.vcd

$(POWER_OUT)/%_activity.tsv: $(POWER_WORK)/%.vcd scripts/idle_power.py
	python3 scripts/idle_power.py activity $< $@ --window \
	  $$(python3 scripts/idle_power.py figure $(POWER_OUT)/workload.log $*_start_ns) \
	  $$(python3 scripts/idle_power.py figure $(POWER_OUT)/workload.log $*_end_ns)

# Power of each window on the finished netlists, in a session of its own,
# so that `make -j2 idle-power` runs both windows side by side. It runs every
# time, because the netlists can't be prerequisites here: the level rules of
# the Makefile would rebuild them.
$(POWER_OUT)/%_power.json: $(POWER_OUT)/%_activity.tsv scripts/idle_power.tcl FORCE
	rm -f $@
	POWER_WINDOW=$* POWER_ACTIVITY=$< POWER_OUT=$(POWER_OUT) \
	  POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) POWER_TILE_SPEF=$(POWER_TILE_SPEF) \
	  POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_SDC=$(POWER_SDC) \
	  sta -no_splash -threads $(THREADS) -exit scripts/idle_power.tcl > $(POWER_OUT)/$*_sta.log 2>&1; \
	  test -s $@ || { grep -E '^(FAIL|Error)' $(POWER_OUT)/$*_sta.log || tail -20 $(POWER_OUT)/$*_sta.log; \
	  echo "FAIL rast_top:idle_power: no $* power figures, see $(POWER_OUT)/$*_sta.log"; exit 1; }

idle-power: $(POWER_LOAD_POWER) $(POWER_IDLE_POWER)
	python3 scripts/idle_power.py verdict $(POWER_LOAD_POWER) $(POWER_IDLE_POWER) \
	  --limit $(IDLE_POWER_LIMIT) --min-share $(POWER_MIN_SHARE) --output $(POWER_OUT)/idle_power.rpt
