# Every row must be filled: the cells that stand in the rows, fillers and
# taps included, cover exactly the area of the rows
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master getType] eq "CORE_SPACER" || [string match ENDCAP* [$master getType]]} {
    incr covered [expr {wide([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set gap [expr {double($row_area - $covered) / $dbu / $dbu}]
puts [format "check_fill: rows %.1f um2, cells %.1f um2, gaps %.3f um2" \
  [expr {double($row_area) / $dbu / $dbu}] [expr {double($covered) / $dbu / $dbu}] $gap]
if {$row_area != $covered} {
  error "check_fill: the rows are not filled exactly ([format %.3f $gap] um2 left)"
}
