# Early synthesis of the top (slice-early-synth): the partitions are black boxes made from their
# RTL (SYNTH_BLACKBOXES), which keeps the parameter values that elaboration gave each instance.
# The cells of the partitions' Liberty views have no parameters, and the timer's netlist reader
# takes none, so the instances lose them here; ports and connections stay as elaborated.
foreach box $::env(SYNTH_BLACKBOXES) {
  set module [tee -q -s result.string dump =$box]
  if { ![regexp "module \\\\$box\\s" $module] } {
    error "early_blackboxes: no black box $box in the design"
  }
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $module] {
    setparam -unset $name t:$box
  }
}
