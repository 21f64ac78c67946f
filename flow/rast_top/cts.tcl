# rast_top tree and repair settings

set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# Ports were buffered at placement
set port_buffers {}

# SLVT tree cells as in the tile. The tree reaches each tile's clock pin
# early by the tile's own insertion delay, which its timing view gives.
set tree_cells {}
foreach size {4f 6f 8 12f 16f 24} {
  lappend tree_cells BUFx${size}_ASAP7_75t_SL
}
set tree_args [list -buf_list $tree_cells]

# Skew bound of the top's own tree. The boundary registers must stay within
# 30 ps of tile 0, and the tiles' own skew comes on top.
set clock_max_skew 25

# The feeder's gated branch came out 56 ps early against the free branches
# around it (top clock tree run 3), so the tree is evened out afterwards to
# the same bound
set clock_repair_skew 25

set hold_margin 5
