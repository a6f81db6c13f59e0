# The flow's synthesis script, run again with its inner stages written as hints for the checker.
# The same inputs give the same netlist, so the hints describe the netlist that was laid out.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(STAGES_DIR)
}
source [file join [file dirname [info script]] .. synth.tcl]
