# rast_top finishing settings

# Decaps and fillers of each Vt, widest first
set filler_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${name}_ASAP7_75t_$flavour
  }
}
