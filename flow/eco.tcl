# ECO stage: timing repair on the extracted routed layout, then an
# incremental route of the nets it touched
set input $::env(BUILD)/5_route.odb
set ::clock_tree_built 1
source flow/corners.tcl

# Layers and capacity as routed, then the level's repair settings
set setup_args {}
set hold_args {}
set hold_margin 0
set global_route_args {}
set route_args {}
source flow/$level/route.tcl
set setup_margin 0
set bypass_pins {}
set eco_route_args {}
source flow/$level/eco.tcl
if {[file exists tools/hooks/eco.tcl]} {
  source tools/hooks/eco.tcl
}

# Extracted parasitics for every loaded corner
proc extract_and_read {name} {
  global build corners platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
  read_constraints_extracted
}

# A late pin moves from a buffer's output to the buffer's input, which
# carries the same signal earlier
proc bypass_buffer {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net [$iterm getNet]
  set driver NULL
  foreach member [$net getITerms] {
    if {[$member isOutputSignal]} {
      set driver [$member getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: $pin_name has no buffer for a driver and stays on [$net getName]"
    return
  }
  foreach input [$driver getITerms] {
    if {[$input isInputSignal]} {
      set earlier [$input getNet]
    }
  }
  $iterm disconnect
  $iterm connect $earlier
  puts "eco: $pin_name moved from [$net getName] to [$earlier getName], past [$driver getName]"
}

# Fillers, if any, come out here and go back in the finish stage
remove_fillers
extract_and_read 5_1_eco_before

set report $build/5_1_eco_before.rpt
set stage "5_1_eco, routed and extracted, before repair"
source scripts/stage_report.tcl

# Cells, places and connections before repair
set block [ord::get_db_block]
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set pins_before([$net getName]) [lsort $pins]
}

# Repair on the extracted wires; hold is only checked and mended where the
# setup repair broke it
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}$setup_args
foreach pin $bypass_pins {
  bypass_buffer $pin
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_args
detailed_placement
check_placement

# Nets whose pins changed, moved or got another cell lose their wires
set changed_cells {}
set added_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)]} {
    incr added_cells
  } elseif {[lindex $now 0] ne [lindex $cell_before($name) 0]} {
    incr resized_cells
  } elseif {$now ne $cell_before($name)} {
    incr moved_cells
  } else {
    continue
  }
  lappend changed_cells $inst
}
set removed_cells 0
foreach name [array names cell_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}

set touched_nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![info exists pins_before($name)] || [lsort $pins] ne $pins_before($name)} {
    dict set touched_nets $name $net
  }
}
set rewired 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: $added_cells cells added, $resized_cells resized, $moved_cells moved, $removed_cells removed, wires of $rewired nets taken up"

global_route -end_incremental
set drc_report $build/5_1_eco_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args {*}$eco_route_args

# Violations left by the router, one per marker in its report
if {![file exists $drc_report]} {
  error "eco: the router wrote no violation report"
}
set fp [open $drc_report]
set drc_count [regexp -all {violation type} [read $fp]]
close $fp
puts "eco: $drc_count violations after detailed routing"

extract_and_read 5_1_eco
set report $build/5_1_eco.rpt
set stage "5_1_eco, routed and extracted"
source scripts/stage_report.tcl
set fp [open $report a]
puts $fp "eco cells added $added_cells, resized $resized_cells, moved $moved_cells, removed $removed_cells"
puts $fp "eco nets rerouted $rewired"
puts $fp "detailed route violations $drc_count"
close $fp

if {$drc_count > 0} {
  write_db $build/5_1_eco_failed.odb
  error "eco: the router left $drc_count violations (layout in 5_1_eco_failed.odb)"
}
write_db $build/5_1_eco.odb
write_def $build/5_1_eco.def
