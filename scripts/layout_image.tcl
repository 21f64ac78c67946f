# PNG of a layout from its DEF: run with QT_QPA_PLATFORM=offscreen, DEF and
# IMAGE in the environment, optional WIDTH in pixels and HIGHLIGHT, a list of
# groups of instance patterns that get a colour each (eight colours)
source flow/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "rast_top"} {
  read_lef $sram_lef
  read_lef $tile_views/rast_tile.lef
}
read_def $::env(DEF)

# The picture is taken once the viewer is up, so it runs as its start script
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}]
set commands {
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
}
if {[info exists ::env(HIGHLIGHT)]} {
  set colour 0
  foreach group $::env(HIGHLIGHT) {
    foreach pattern $group {
      append commands [list select -type Inst -name $pattern -highlight $colour] "\n"
    }
    set colour [expr {($colour + 1) % 8}]
  }
  append commands "gui::clear_selections\n"
}
append commands [list save_image -width $width $::env(IMAGE)] "\n"
gui::show $commands false
