# tools/synth.tcl once more, with the inner stages written for eqcheck
rename synthesize synthesize_flow
proc synthesize {args} {
  file mkdir $::env(STAGES_DIR)
  synthesize_flow -stages $::env(STAGES_DIR) {*}$args
}

source tools/synth.tcl
