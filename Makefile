# Petworth-RAST implementation flow: make STAGE LEVEL=rast_tile|rast_top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= rast_tile
BUILD ?= build/$(LEVEL)
THREADS ?= 4
export LEVEL BUILD THREADS

include flow/rtl.mk
include tools/flow.mk

RTL_FILES ?= $(RTL_FILES_$(LEVEL))
BLACKBOXES ?= $(BLACKBOXES_$(LEVEL))
KEEP_MODULES ?= $(KEEP_MODULES_$(LEVEL))
SDC ?= constraints/$(LEVEL).func.sdc
STAMPS := $(BUILD)/stamps

# Files that every router stage reads
COMMON := flow/common.tcl flow/platform.tcl $(SDC) tools/flow.mk $(wildcard tools/hooks/repair.tcl)
ifeq ($(LEVEL),rast_top)
COMMON += build/rast_tile/views/rast_tile.lef build/rast_tile/views/rast_tile_ss.lib
endif

.PHONY: synth floorplan pdn place cts route eco power finish gds views check-floorplan image \
        rtl-files tile-place top-place tile-picture tile-routed-picture clean-level FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_1_eco.odb
power: $(BUILD)/5_2_power.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
gds: $(BUILD)/6_final.gds
views: $(BUILD)/views/$(LEVEL).lef

# Views come from the finished layout; VIEW_SOURCE=3_place gives early ones
# from the placement, with ideal clocks
VIEW_SOURCE ?= 6_final
export VIEW_SOURCE
# VIEW_SPEF names other parasitics for a finished layout, with % for the
# corner (ss, tt, ff)
VIEW_SPEF ?= $(BUILD)/6_final_%.spef
VIEW_INPUTS := $(BUILD)/$(VIEW_SOURCE).odb \
  $(if $(filter 6_final,$(VIEW_SOURCE)),$(foreach corner,ss tt ff,$(subst %,$(corner),$(VIEW_SPEF))))

# Detailed routing takes 8 threads unless THREADS is given
ROUTE_THREADS ?= 8

# The ECO stage repairs the routed layout of each level before finishing
ECO_rast_tile := 1
ECO_rast_top := 1
ECO ?= $(ECO_$(LEVEL))
# The power stage then takes cells off the low threshold voltages where
# timing allows
POWER_rast_tile := 1
POWER_rast_top := 1
POWER ?= $(POWER_$(LEVEL))
FINISH_INPUT := $(if $(filter 1,$(ECO)),$(if $(filter 1,$(POWER)),5_2_power,5_1_eco),5_route)
export FINISH_INPUT

tile-place:
	$(MAKE) place LEVEL=rast_tile BUILD=build/rast_tile

top-place:
	$(MAKE) place LEVEL=rast_top BUILD=build/rast_top

rtl-files:
	@echo $(RTL_FILES)

# Stamps hold a hash of each stage's inputs and change only with them. Each
# follows the previous checkpoint, so that one is made first.
$(STAMPS)/synth: FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(BLACKBOXES) $(KEEP_MODULES)" $(RTL_FILES) $(SDC) \
	  tools/synth.tcl tools/flow.mk flow/platform.tcl \
	  $(if $(filter rast_top,$(LEVEL)),$(wildcard build/rast_tile/views/rast_tile_ss.lib))

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/synth.v $(COMMON) flow/floorplan.tcl \
	  flow/scan_swap.tcl flow/tile_pitch.tcl $(wildcard flow/$(LEVEL)/floorplan.tcl)

$(STAMPS)/pdn: $(BUILD)/1_floorplan.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/1_floorplan.odb $(COMMON) flow/pdn.tcl \
	  $(wildcard flow/$(LEVEL)/pdn.tcl)

$(STAMPS)/place: $(BUILD)/2_pdn.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/2_pdn.odb $(COMMON) flow/place.tcl \
	  flow/scan_stitch.tcl $(wildcard flow/$(LEVEL)/place.tcl flow/$(LEVEL)/scan_stitch.tcl)

# Stages from the tree on load both corners and report through scripts/
TIMED_STAGE_FILES := flow/corners.tcl constraints/$(LEVEL).flow.sdc scripts/stage_report.tcl scripts/clock_report.tcl
ifeq ($(LEVEL),rast_top)
TIMED_STAGE_FILES += build/rast_tile/views/rast_tile_ff.lib
endif

$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/3_place.odb $(COMMON) $(TIMED_STAGE_FILES) \
	  flow/cts.tcl $(wildcard flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/tree_*.tcl tools/hooks/cts.tcl tools/hooks/tree_after.tcl)

$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/4_cts.odb $(COMMON) $(TIMED_STAGE_FILES) \
	  flow/route.tcl $(wildcard flow/$(LEVEL)/route.tcl tools/hooks/route.tcl)

$(STAMPS)/eco: $(BUILD)/5_route.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/5_route.odb $(COMMON) $(TIMED_STAGE_FILES) \
	  flow/eco.tcl $(wildcard flow/$(LEVEL)/route.tcl flow/$(LEVEL)/eco.tcl tools/hooks/eco.tcl)

$(STAMPS)/power: $(BUILD)/5_1_eco.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/5_1_eco.odb $(COMMON) $(TIMED_STAGE_FILES) \
	  flow/power.tcl $(wildcard flow/$(LEVEL)/power.tcl)

$(STAMPS)/finish: $(BUILD)/$(FINISH_INPUT).odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(FINISH_INPUT)" $(BUILD)/$(FINISH_INPUT).odb $(COMMON) $(TIMED_STAGE_FILES) \
	  flow/finish.tcl flow/final_timing.tcl scripts/check_fill.tcl $(wildcard flow/$(LEVEL)/finish.tcl tools/hooks/finish.tcl)

$(STAMPS)/views: $(VIEW_INPUTS) FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(VIEW_SOURCE) $(VIEW_SPEF)" $(VIEW_INPUTS) $(COMMON) flow/views.tcl

# Stages
$(BUILD)/synth.v $(BUILD)/synth_cells.txt &: $(STAMPS)/synth
	$(run_synth)
	@cat $(BUILD)/synth_cells.txt

$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(STAMPS)/floorplan $(BUILD)/synth.v
	$(call run_router,floorplan)

$(BUILD)/2_pdn.odb $(BUILD)/2_pdn.def &: $(STAMPS)/pdn $(BUILD)/1_floorplan.odb
	$(call run_router,pdn)

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place_timing.rpt &: $(STAMPS)/place $(BUILD)/2_pdn.odb
	$(call run_router,place)
	@grep -m2 -E '^(wns|tns)' $(BUILD)/3_place_timing.rpt || true

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def $(BUILD)/4_cts_timing.rpt &: $(STAMPS)/cts $(BUILD)/3_place.odb
	$(call run_router,cts)
	@head -11 $(BUILD)/4_cts_timing.rpt; cat $(BUILD)/4_cts_clock.rpt

$(BUILD)/5_route.odb $(BUILD)/5_route.def: THREADS = $(ROUTE_THREADS)
$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(STAMPS)/route $(BUILD)/4_cts.odb
	$(call run_router,route)
	@head -11 $(BUILD)/5_route_global.rpt; tail -2 $(BUILD)/5_route_global.rpt

$(BUILD)/5_1_eco.odb $(BUILD)/5_1_eco.def $(BUILD)/5_1_eco.rpt: THREADS = $(ROUTE_THREADS)
$(BUILD)/5_1_eco.odb $(BUILD)/5_1_eco.def $(BUILD)/5_1_eco.rpt &: $(STAMPS)/eco $(BUILD)/5_route.odb
	$(call run_router,eco)
	@head -11 $(BUILD)/5_1_eco.rpt; tail -3 $(BUILD)/5_1_eco.rpt

$(BUILD)/5_2_power.odb $(BUILD)/5_2_power.def $(BUILD)/5_2_power.rpt &: $(STAMPS)/power $(BUILD)/5_1_eco.odb
	$(call run_router,power)
	@head -11 $(BUILD)/5_2_power.rpt; grep '^power' $(BUILD)/5_2_power.rpt

# Final slack comes from one session a corner, since the port budgets take
# a single reference pin for all loaded corners
FINAL_SPEF := $(foreach corner,ss tt ff,$(BUILD)/6_final_$(corner).spef)
FINAL_TIMING := $(foreach corner,ss ff,$(BUILD)/6_final_timing_$(corner).rpt)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(FINAL_SPEF) $(FINAL_TIMING) &: $(STAMPS)/finish $(BUILD)/$(FINISH_INPUT).odb
	$(call run_router,finish)
	$(call run_router,final_timing,TIMING_CORNER=SS,_ss)
	$(call run_router,final_timing,TIMING_CORNER=FF,_ff)
	@head -8 $(BUILD)/6_final_timing_ss.rpt; head -8 $(BUILD)/6_final_timing_ff.rpt | tail -3
	@cat $(BUILD)/6_final_clock.rpt

# Layout with the cells' own GDS, merged by KLayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The top takes the routed tile's layout. The kit ships the SRAM as an
# abstract only, so its cell stays empty in the GDS.
MACRO_LEFS_rast_top := build/rast_tile/views/rast_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_GDS_rast_top := build/rast_tile/6_final.gds
EMPTY_MACROS_rast_top := fakeram_256x128
$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/def_to_gds.py $(MACRO_GDS_$(LEVEL))
	klayout -zz -r scripts/def_to_gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(MACRO_LEFS_$(LEVEL))" \
	  -rd cell_gds="$(CELL_GDS) $(MACRO_GDS_$(LEVEL))" -rd allow_empty="$(EMPTY_MACROS_$(LEVEL))" \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

# Abstract and timing views, each corner in a session of its own
$(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL)_ss.lib $(BUILD)/views/$(LEVEL)_tt.lib \
  $(BUILD)/views/$(LEVEL)_ff.lib &: $(STAMPS)/views $(VIEW_INPUTS)
	$(call run_router,views,CORNER=SS VIEW_SPEF='$(VIEW_SPEF)',_ss)
	$(call run_router,views,CORNER=TT VIEW_SPEF='$(VIEW_SPEF)',_tt)
	$(call run_router,views,CORNER=FF VIEW_SPEF='$(VIEW_SPEF)',_ff)

# Checks and pictures
check-floorplan: $(BUILD)/2_pdn.def
	DEF=$< openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# The tile's picture colours the term buffers and each lane; the eighth
# lane takes the buffers' colour again at the far edge
IMAGE_STAGE ?= 3_place
IMAGE ?= $(BUILD)/$(IMAGE_STAGE).png
HIGHLIGHT_rast_tile := {fill_* blend_* term_out_*} $(foreach lane,0 1 2 3 4 5 6 7,g_lane*$(lane)*.u_lane*)
HIGHLIGHT ?= $(HIGHLIGHT_$(LEVEL))
IMAGE_SCRIPT ?= scripts/layout_image.tcl
image: $(BUILD)/$(IMAGE_STAGE).def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(IMAGE) HIGHLIGHT="$(HIGHLIGHT)" MACRO_LEFS="$(MACRO_LEFS_$(LEVEL))" \
	  openroad -exit -no_splash $(IMAGE_SCRIPT) > $(BUILD)/logs/image.log 2>&1
	@test -s $(IMAGE) && echo "wrote $(IMAGE)"

# Small picture of the placed tile for the documents, in 16 colours
tile-picture:
	$(MAKE) image LEVEL=rast_tile BUILD=build/rast_tile WIDTH=800
	convert build/rast_tile/3_place.png -colors 16 -strip PNG8:doc/images/rast_tile_placed.png

# Small pictures of the routed levels for the documents. Each sub-make
# names its BUILD, since the parent exports its own
top-routed-picture:
	$(MAKE) image LEVEL=rast_top BUILD=build/rast_top IMAGE_STAGE=6_final IMAGE_SCRIPT=scripts/routed_image.tcl WIDTH=640
	convert build/rast_top/6_final.png -colors 16 -strip PNG8:doc/images/rast_top_routed.png

tile-routed-picture:
	$(MAKE) image LEVEL=rast_tile BUILD=build/rast_tile IMAGE_STAGE=6_final IMAGE_SCRIPT=scripts/routed_image.tcl WIDTH=640
	convert build/rast_tile/6_final.png -colors 16 -strip PNG8:doc/images/rast_tile_routed.png

clean-level:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.spef $(BUILD)/*.gds $(BUILD)/synth.v

# Checks of netlists and RTL, the project's own layout checks, sign-off and
# the landing checks
include flow/checks.mk
include flow/proofs.mk
include flow/layout_checks.mk
include flow/timing_checks.mk
include flow/power_checks.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/ci.mk
