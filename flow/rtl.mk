# RTL of each level, in reading order

RTL_FILES_rast_tile := rtl/rast_pkg.sv rtl/rast_clock_gate.sv rtl/rast_sync.sv \
  $(sort $(wildcard rtl/rast_tile*.sv)) $(sort $(wildcard rtl/rast_lane*.sv))
BLACKBOXES_rast_tile :=

# Lanes stay whole in synthesis, so their cells carry the lane's path and
# the placement can keep each lane together
KEEP_MODULES_rast_tile := rast_lane

# The top reads the tile's RTL too, but keeps it as a box timed by its views
RTL_FILES_rast_top := rtl/rast_pkg.sv $(filter-out rtl/rast_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_rast_top := rast_tile
KEEP_MODULES_rast_top :=
