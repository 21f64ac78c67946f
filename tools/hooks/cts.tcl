# laypnr's own options for the clock tree stage. Its tree builder spends
# skew on setup unless -max_skew bounds it, and repair then keeps the tree.
if {[info exists clock_max_skew]} {
  lappend tree_args -max_skew $clock_max_skew
}

# After the tree: laypnr's own tree repair evens out gated branches, which
# the tree builder balances only coarsely against free ones
if {[info exists clock_repair_skew]} {
  set tree_repair_args [list -max_skew $clock_repair_skew -rounds 3]
}
