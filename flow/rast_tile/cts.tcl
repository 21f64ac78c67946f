# Tile tree and repair settings

set_routing_layers -signal M2-M6 -clock M4-M6

# Repair may take SLVT as at placement
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# The tree is built of SLVT buffers. With LVT the same tree came to 234 ps
# of insertion, too close to the tile's 250 ps.
set tree_cells {}
foreach size {4f 6f 8 12f 16f 24} {
  lappend tree_cells BUFx${size}_ASAP7_75t_SL
}
set tree_args [list -buf_list $tree_cells]

# Skew bound inside the tile, below the 30 ps allowed between neighbours
set clock_max_skew 25

set hold_margin 5

# Outputs get a strong buffer too. Behind the flops' inverted output an
# INVx1 drove the hop wire, and the timing views then showed clock-to-output
# tables that rose to 625 ps at the largest load.
set port_buffers {-inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R}
