# Hand-off set of both levels in one folder, from the finished layouts:
# make handoff

HANDOFF ?= build/handoff
HANDOFF_TILE ?= build/rast_tile
HANDOFF_TOP ?= build/rast_top
HANDOFF_SIGNOFF ?= build/signoff/rast_top
HANDOFF_THREADS ?= 4
HANDOFF_CHECKS := $(HANDOFF)/checks

# Limits of the checks, in ps
HANDOFF_SLACK_TOLERANCE ?= 1
MACRO_OPTIMISM ?= 5
MACRO_PESSIMISM ?= 15

# Layout files that the set is made from. The hand-off never remakes them:
# each sub-make takes them as they stand (make -o), so that a finished
# build can be handed off alone and a missing file stops it.
TILE_LAYOUT := $(addprefix $(HANDOFF_TILE)/,6_final.def 6_final.gds 6_final.v views/rast_tile.lef \
  $(foreach corner,ss tt ff,views/rast_tile_$(corner).lib))
TOP_LAYOUT := $(addprefix $(HANDOFF_TOP)/,6_final.odb 6_final.def 6_final.gds 6_final.v \
  $(foreach corner,ss tt ff,6_final_$(corner).spef))
HANDOFF_KEEP := $(addprefix -o ,$(TILE_LAYOUT) $(TOP_LAYOUT))

.PHONY: handoff handoff-set

# The top's abstract and timing views come from the views rule, then the set.
# The top's model is characterized on the hand-off extraction, which is
# sign-off's: on the router's own parasitics it read splat_ready 5.1 ps
# optimistic at SS (clean sign-off run 3).
HANDOFF_VIEW_SPEF := VIEW_SPEF=$(HANDOFF)/rast_top/rast_top_%.spef
handoff:
	$(MAKE) $(HANDOFF)/rast_top/rast_top_ss.spef $(HANDOFF)/rast_top/rast_top_tt.spef $(HANDOFF)/rast_top/rast_top_ff.spef \
	  LEVEL=rast_top BUILD=$(HANDOFF_TOP) THREADS=$(HANDOFF_THREADS) $(HANDOFF_KEEP)
	$(MAKE) views LEVEL=rast_top BUILD=$(HANDOFF_TOP) THREADS=$(HANDOFF_THREADS) $(HANDOFF_VIEW_SPEF) $(HANDOFF_KEEP)
	$(MAKE) handoff-set LEVEL=rast_top BUILD=$(HANDOFF_TOP) THREADS=$(HANDOFF_THREADS) $(HANDOFF_VIEW_SPEF) $(HANDOFF_KEEP)

# Files of the set; a stem such as func.ss names the mode and the corner
upper = $(shell echo $(1) | tr a-z A-Z)
mode_of = $(basename $(1))
corner_of = $(subst .,,$(suffix $(1)))
HANDOFF_CORNERS := ss tt ff
HANDOFF_TIMED_CORNERS := ss ff
HANDOFF_MODES := func shift
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

SET_TILE := $(addprefix $(HANDOFF)/rast_tile/,rast_tile.lef rast_tile.gds rast_tile.v \
  $(foreach corner,$(HANDOFF_CORNERS),rast_tile_$(corner).spef rast_tile_$(corner).lib))
SET_TOP := $(addprefix $(HANDOFF)/rast_top/,rast_top.gds rast_top.v rast_top_only.v fakeram_256x128.lib \
  rast_top.lef $(foreach corner,$(HANDOFF_CORNERS),rast_top_$(corner).spef rast_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMED_CORNERS),rast_top.$(mode).$(corner).sdc)))

# Copies of the tile's layout and views
$(HANDOFF)/rast_tile/rast_tile.lef: $(HANDOFF_TILE)/views/rast_tile.lef
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/rast_tile/rast_tile.gds: $(HANDOFF_TILE)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/rast_tile/rast_tile.v: $(HANDOFF_TILE)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

# Copies of the top's layout, its views and the SRAM's timing, which the
# platform holds outside the cell library
$(HANDOFF)/rast_top/rast_top.gds: $(HANDOFF_TOP)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/rast_top/rast_top_only.v: $(HANDOFF_TOP)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/rast_top/rast_top.lef: $(HANDOFF_TOP)/views/rast_top.lef
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/rast_top/fakeram_256x128.lib: $(SRAM_LIB)
	@mkdir -p $(dir $@)
	cp $< $@

# Timing models of both levels. The rules are written out for each corner,
# because a pattern would make make take the build's own views for
# intermediate files and delete them after the run.
define handoff_lib
$(HANDOFF)/$(1)/$(1)_$(3).lib: $(2)/views/$(1)_$(3).lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,rast_tile,$(HANDOFF_TILE),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,rast_top,$(HANDOFF_TOP),$(corner))))

# The whole block as one hierarchy: the tile's module, then the top's
$(HANDOFF)/rast_top/rast_top.v: $(HANDOFF_TILE)/6_final.v $(HANDOFF_TOP)/6_final.v
	@mkdir -p $(dir $@)
	cat $^ > $@

# Parasitics of each level, extracted again from its final DEF as sign-off
# extracts them. The router's own extraction read up to 14 ps off sign-off
# at the top's ports (hand-off run 1). One set of extraction rules serves
# every corner, so the corners' files are copies of one.
define handoff_spef
$(HANDOFF)/$(1)/$(1)_ss.spef: $(2)/6_final.def flow/handoff_spef.tcl flow/platform.tcl $(if $(filter rast_top,$(1)),$(HANDOFF_TILE)/views/rast_tile.lef)
	@mkdir -p $$(dir $$@) $(HANDOFF_CHECKS)
	LEVEL=$(1) BUILD=$(2) SPEF_OUT=$$@ openroad -exit -no_splash -threads 1 flow/handoff_spef.tcl \
	  > $(HANDOFF_CHECKS)/$(1)_spef.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/$(1)_spef.log; exit 1; }
$(HANDOFF)/$(1)/$(1)_tt.spef $(HANDOFF)/$(1)/$(1)_ff.spef: $(HANDOFF)/$(1)/$(1)_ss.spef
	cp $$< $$@
endef
$(eval $(call handoff_spef,rast_tile,$(HANDOFF_TILE)))
$(eval $(call handoff_spef,rast_top,$(HANDOFF_TOP)))

# Stand-alone constraints, one mode and corner a session: the committed
# SDC read on the hand-off parasitics, with the port budgets' reference
# registers resolved, written back without the helper that it sources
SDC_INPUTS := $(HANDOFF_TOP)/6_final.def $(HANDOFF)/rast_top/rast_top_ss.spef $(HANDOFF)/rast_top/rast_top_ff.spef \
  $(HANDOFF_TILE)/views/rast_tile_ss.lib $(HANDOFF_TILE)/views/rast_tile_ff.lib \
  constraints/rast_top.func.sdc constraints/rast_top.shift.sdc flow/handoff_sdc.tcl flow/platform.tcl
$(HANDOFF)/rast_top/rast_top.%.sdc: $(SDC_INPUTS)
	@mkdir -p $(HANDOFF_CHECKS)
	LEVEL=rast_top BUILD=$(HANDOFF_TOP) HANDOFF=$(HANDOFF) MODE=$(call mode_of,$*) \
	  CORNER=$(call upper,$(call corner_of,$*)) SPEF=$(HANDOFF)/rast_top/rast_top_$(call corner_of,$*).spef SDC_OUT=$@ \
	  openroad -exit -no_splash -threads $(THREADS) flow/handoff_sdc.tcl \
	  > $(HANDOFF_CHECKS)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/sdc_$*.log; exit 1; }

# Checks of the set. Each writes its report as a log first and keeps it
# only on a PASS line and a zero exit, so a crash or a missing result fails.
define run_check
$(1) > $@.log 2>&1; status=$$?; cat $@.log; \
  grep -qE '^(PASS|FAIL) ' $@.log || echo "FAIL $(2): no result line, exit $$status" | tee -a $@.log; \
  test $$status -eq 0 && grep -q '^PASS ' $@.log && mv $@.log $@
endef

# The tile's layout must stand inside the top's GDS
$(HANDOFF_CHECKS)/gds.rpt: $(HANDOFF)/rast_top/rast_top.gds scripts/gds_cells.py
	@mkdir -p $(dir $@)
	@$(call run_check,$(PYTHON_EXE) scripts/gds_cells.py $< --top rast_top --cells rast_tile \
	  --empty fakeram_256x128 --name handoff_gds_rast_top,handoff_gds_rast_top)

# The whole block's netlist must link as one hierarchy
$(HANDOFF_CHECKS)/netlist.rpt: $(HANDOFF)/rast_top/rast_top.v $(HANDOFF)/rast_top/fakeram_256x128.lib scripts/handoff_netlist.tcl
	@mkdir -p $(dir $@)
	@$(call run_check,HANDOFF=$(HANDOFF) sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_netlist.tcl,handoff_netlist_rast_top)

# Port slacks of a plain session on the set alone, against sign-off's at
# every port, one mode and corner a session
HANDOFF_TIMING_INPUTS := $(HANDOFF)/rast_top/rast_top_only.v $(HANDOFF)/rast_top/fakeram_256x128.lib \
  $(foreach corner,$(HANDOFF_TIMED_CORNERS),$(HANDOFF)/rast_top/rast_top_$(corner).spef $(HANDOFF)/rast_tile/rast_tile_$(corner).lib)
$(HANDOFF_CHECKS)/slacks_%.tsv: $(HANDOFF)/rast_top/rast_top.%.sdc $(HANDOFF_TIMING_INPUTS) scripts/handoff_timing.tcl
	@mkdir -p $(dir $@)
	HANDOFF=$(HANDOFF) MODE=$(call mode_of,$*) CORNER=$(call upper,$(call corner_of,$*)) SLACKS=$@.part \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_timing.tcl \
	  > $(HANDOFF_CHECKS)/slacks_$*.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/slacks_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_CHECKS)/constraints_%.rpt: $(HANDOFF_CHECKS)/slacks_%.tsv $(HANDOFF)/rast_top/rast_top.gds scripts/port_slacks.py
	@$(call run_check,python3 scripts/port_slacks.py signoff $< \
	  $(HANDOFF_SIGNOFF)/timing/$(call mode_of,$*)/$(call upper,$(call corner_of,$*))/sta.tsv \
	  --signoff-report $(HANDOFF_SIGNOFF)/report.json --gds $(HANDOFF)/rast_top/rast_top.gds \
	  --name handoff_constraints_$(subst .,_,$*) --tolerance $(HANDOFF_SLACK_TOLERANCE),handoff_constraints_$(subst .,_,$*))

# The top's own Liberty against the routed top, worst slack of each port
# group under the same port budgets
$(HANDOFF_CHECKS)/macro_%.tsv: $(HANDOFF_TIMING_INPUTS) $(foreach corner,$(HANDOFF_TIMED_CORNERS),\
  $(HANDOFF)/rast_top/rast_top_$(corner).lib $(HANDOFF)/rast_top/rast_top.func.$(corner).sdc) scripts/macro_timing.tcl
	@mkdir -p $(dir $@)
	HANDOFF=$(HANDOFF) SIDE=$(call mode_of,$*) CORNER=$(call upper,$(call corner_of,$*)) SLACKS=$@.part OUT_DIR=$(HANDOFF_CHECKS) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/macro_timing.tcl \
	  > $(HANDOFF_CHECKS)/macro_$*.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/macro_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_CHECKS)/macro_%.rpt: $(HANDOFF_CHECKS)/macro_routed.%.tsv $(HANDOFF_CHECKS)/macro_model.%.tsv scripts/port_slacks.py
	@$(call run_check,python3 scripts/port_slacks.py model $(word 1,$^) $(word 2,$^) --name handoff_macro_$* \
	  --optimistic $(MACRO_OPTIMISM) --pessimistic $(MACRO_PESSIMISM),handoff_macro_$*)

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMED_CORNERS),$(HANDOFF_CHECKS)/slacks_$(mode).$(corner).tsv)) \
  $(foreach side,routed model,$(foreach corner,$(HANDOFF_TIMED_CORNERS),$(HANDOFF_CHECKS)/macro_$(side).$(corner).tsv))

HANDOFF_REPORTS := $(addprefix $(HANDOFF_CHECKS)/,gds.rpt netlist.rpt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMED_CORNERS),constraints_$(mode).$(corner).rpt)) \
  $(foreach corner,$(HANDOFF_TIMED_CORNERS),macro_$(corner).rpt))

# Manifest: each file with the level and stage that made it, and the stamp
# and log of that run where the build has them
manifest_entry = $(1)|$(2)|$(3)|$(4)|$(5)|$(6)
MANIFEST_ENTRIES := \
  $(call manifest_entry,rast_tile/rast_tile.lef,$(HANDOFF_TILE)/views/rast_tile.lef,rast_tile,views,$(HANDOFF_TILE)/stamps/views,$(HANDOFF_TILE)/logs/views_ss.log) \
  $(call manifest_entry,rast_tile/rast_tile.gds,$(HANDOFF_TILE)/6_final.gds,rast_tile,gds,,$(HANDOFF_TILE)/logs/gds.log) \
  $(call manifest_entry,rast_tile/rast_tile.v,$(HANDOFF_TILE)/6_final.v,rast_tile,finish,$(HANDOFF_TILE)/stamps/finish,$(HANDOFF_TILE)/logs/finish.log) \
  $(call manifest_entry,rast_top/rast_top.gds,$(HANDOFF_TOP)/6_final.gds,rast_top,gds,,$(HANDOFF_TOP)/logs/gds.log) \
  $(call manifest_entry,rast_top/rast_top_only.v,$(HANDOFF_TOP)/6_final.v,rast_top,finish,$(HANDOFF_TOP)/stamps/finish,$(HANDOFF_TOP)/logs/finish.log) \
  $(call manifest_entry,rast_top/rast_top.v,$(HANDOFF_TILE)/6_final.v+$(HANDOFF_TOP)/6_final.v,rast_top,finish,$(HANDOFF_TOP)/stamps/finish,$(HANDOFF_TOP)/logs/finish.log) \
  $(call manifest_entry,rast_top/rast_top.lef,$(HANDOFF_TOP)/views/rast_top.lef,rast_top,views,$(HANDOFF_TOP)/stamps/views,$(HANDOFF_TOP)/logs/views_ss.log) \
  $(call manifest_entry,rast_top/fakeram_256x128.lib,$(SRAM_LIB),fakeram_256x128,platform,,) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(call manifest_entry,rast_tile/rast_tile_$(corner).lib,$(HANDOFF_TILE)/views/rast_tile_$(corner).lib,rast_tile,views,$(HANDOFF_TILE)/stamps/views,$(HANDOFF_TILE)/logs/views_$(corner).log) \
    $(call manifest_entry,rast_tile/rast_tile_$(corner).spef,$(HANDOFF_TILE)/6_final.def,rast_tile,extraction,,$(HANDOFF_CHECKS)/rast_tile_spef.log) \
    $(call manifest_entry,rast_top/rast_top_$(corner).lib,$(HANDOFF_TOP)/views/rast_top_$(corner).lib,rast_top,views,$(HANDOFF_TOP)/stamps/views,$(HANDOFF_TOP)/logs/views_$(corner).log) \
    $(call manifest_entry,rast_top/rast_top_$(corner).spef,$(HANDOFF_TOP)/6_final.def,rast_top,extraction,,$(HANDOFF_CHECKS)/rast_top_spef.log)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMED_CORNERS), \
    $(call manifest_entry,rast_top/rast_top.$(mode).$(corner).sdc,constraints/rast_top.$(mode).sdc,rast_top,constraints,,$(HANDOFF_CHECKS)/sdc_$(mode).$(corner).log)))

$(HANDOFF)/manifest.json: $(SET_TILE) $(SET_TOP) $(HANDOFF_REPORTS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) $(foreach entry,$(MANIFEST_ENTRIES),--entry '$(entry)') \
	  $(addprefix --check ,$(HANDOFF_REPORTS)) --output $@

handoff-set: $(HANDOFF)/manifest.json
	@ls -l $(HANDOFF)/rast_tile $(HANDOFF)/rast_top
