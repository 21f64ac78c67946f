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
COMMON := flow/common.tcl flow/platform.tcl $(SDC) tools/flow.mk
ifeq ($(LEVEL),rast_top)
COMMON += build/rast_tile/views/rast_tile.lef build/rast_tile/views/rast_tile_ss.lib
endif

.PHONY: synth floorplan pdn place views check-floorplan image rtl-files \
        tile-place top-place tile-picture clean-level FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
views: $(BUILD)/views/$(LEVEL).lef

tile-place:
	$(MAKE) place LEVEL=rast_tile

top-place:
	$(MAKE) place LEVEL=rast_top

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
	  flow/scan_swap.tcl $(wildcard flow/$(LEVEL)/floorplan.tcl)

$(STAMPS)/pdn: $(BUILD)/1_floorplan.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/1_floorplan.odb $(COMMON) flow/pdn.tcl \
	  $(wildcard flow/$(LEVEL)/pdn.tcl)

$(STAMPS)/place: $(BUILD)/2_pdn.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/2_pdn.odb $(COMMON) flow/place.tcl \
	  flow/scan_stitch.tcl $(wildcard flow/$(LEVEL)/place.tcl)

$(STAMPS)/views: $(BUILD)/3_place.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $(BUILD)/3_place.odb $(COMMON) flow/views.tcl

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

# Abstract and timing views, each corner in a session of its own
$(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL)_ss.lib $(BUILD)/views/$(LEVEL)_ff.lib &: $(STAMPS)/views $(BUILD)/3_place.odb
	$(call run_router,views,CORNER=SS,_ss)
	$(call run_router,views,CORNER=FF,_ff)

# Checks and pictures
check-floorplan: $(BUILD)/2_pdn.def
	DEF=$< openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# The tile's picture colours the term buffers and each lane; the eighth
# lane takes the buffers' colour again at the far edge
IMAGE_STAGE ?= 3_place
IMAGE ?= $(BUILD)/$(IMAGE_STAGE).png
HIGHLIGHT_rast_tile := {fill_* blend_* term_out_*} $(foreach lane,0 1 2 3 4 5 6 7,g_lane*$(lane)*.u_lane*)
HIGHLIGHT ?= $(HIGHLIGHT_$(LEVEL))
image: $(BUILD)/$(IMAGE_STAGE).def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(IMAGE) HIGHLIGHT="$(HIGHLIGHT)" \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(BUILD)/logs/image.log 2>&1
	@test -s $(IMAGE) && echo "wrote $(IMAGE)"

# Small picture of the placed tile for the documents, in 16 colours
tile-picture:
	$(MAKE) image LEVEL=rast_tile WIDTH=800
	convert build/rast_tile/3_place.png -colors 16 -strip PNG8:doc/images/rast_tile_placed.png

clean-level:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth.v
