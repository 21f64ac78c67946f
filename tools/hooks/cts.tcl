# laypnr's own options for the clock tree stage. Its tree builder spends
# skew on setup unless -max_skew bounds it, and repair then keeps the tree.
if {[info exists clock_max_skew]} {
  lappend tree_args -max_skew $clock_max_skew
}
