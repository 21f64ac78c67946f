# Floorplan stage: die, rows, pins, macros, taps and scan flops
set input netlist
source flow/common.tcl

# Die, rows, tracks, pins and macros of the level
source flow/$level/floorplan.tcl

# Taps within the kit's 25 um
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

source flow/scan_swap.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
