# laypnr's own repair of the standing tree, where the level asks for it
if {[info exists tree_repair_args]} {
  repair_clock_tree {*}$tree_repair_args
}
