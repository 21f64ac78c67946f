# PNG of a routed layout from its DEF, signal wires on M2 to M7 over the
# cells: run with QT_QPA_PLATFORM=offscreen, DEF and IMAGE in the
# environment and an optional WIDTH in pixels
source flow/platform.tcl

read_lef $tech_lef
# A top also needs its macros' abstracts (MACRO_LEFS)
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}]
set commands {
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
append commands [list save_image -width $width $::env(IMAGE)] "\n"
gui::show $commands false
