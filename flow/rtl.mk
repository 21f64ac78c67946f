# RTL of each level, in reading order

RTL_FILES_rast_tile := rtl/rast_pkg.sv rtl/rast_clock_gate.sv rtl/rast_sync.sv \
  $(sort $(wildcard rtl/rast_tile*.sv)) $(sort $(wildcard rtl/rast_lane*.sv))
BLACKBOXES_rast_tile :=

# Lanes are synthesized flat with the tile, which gave 58,064 cells against
# 63,522 with each lane kept whole. Only their registers and clock gates keep
# the lane's path, and placement seeds the lane columns from them.
KEEP_MODULES_rast_tile :=

# The top reads the tile's RTL too, but keeps it as a box timed by its views
RTL_FILES_rast_top := rtl/rast_pkg.sv $(filter-out rtl/rast_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_rast_top := rast_tile
KEEP_MODULES_rast_top :=
