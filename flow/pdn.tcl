# Power grid stage
set input $::env(BUILD)/1_floorplan.odb
source flow/common.tcl

# Grid of the level
source flow/$level/pdn.tcl
pdngen

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
