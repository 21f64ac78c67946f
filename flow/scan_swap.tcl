# Scan flops in place of plain ones. Each DFF{H,L}QNxN becomes SDF{H,L}xN
# with the same D, CLK and QN, and SE on scan_en. Both kinds store the
# complement of D, so the logic keeps its polarity and every chain inverts
# at each stage. The router can't swap masters whose pins differ, so each
# flop is made anew under its own name.

set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size flavour]} {
    if {[string match SDF* $master_name]} {
      continue
    }
    error "scan_swap: [$inst getName] ($master_name) has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDF${edge}${size}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped"
