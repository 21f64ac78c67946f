# Tile heights against the top's tile-row guard: each case must meet its
# expected verdict. Run: tclsh tests/cases/tile_pitch_cases.tcl (FLOW_HOME set)
source flow/tile_pitch.tcl
set tracks [platform_tracks $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl]

# rows, expected reason (empty: accepted)
set cases {
  324 ""
  306 "channel 1.62 um outside 4.77 to 10.00 um"
  308 "M6 track 2 nm outside the north edge"
  312 "M4 track 6 nm outside the north edge"
  310 ""
}

set failures 0
foreach {rows expected} $cases {
  set height [expr {$rows * 0.27 + 2.16}]
  set problem [tile_height_problem $height $tracks]
  set verdict [expr {$problem eq $expected ? "ok" : "WRONG"}]
  puts [format "%s %d rows: %s -> %s" $verdict $rows [tile_pitch_report $height $tracks] \
    [expr {$problem eq "" ? "accepted" : "rejected, $problem"}]]
  if {$problem ne $expected} {
    incr failures
  }
}
if {$failures > 0} {
  puts "FAIL tile-pitch: $failures of [expr {[llength $cases] / 2}] cases"
  exit 1
}
puts "PASS tile-pitch: [expr {[llength $cases] / 2}] cases"
