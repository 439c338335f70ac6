# inputs whose budget loses more at the top than the partition sees alone are repaired against a later arrival, and
# the constraints are read again afterwards
if {[info exists ::env(PORT_SETUP_DELAYS)] && $::env(PORT_SETUP_DELAYS) ne ""} {
  set reference [at_mean_arrival clk]
  foreach {pattern delay} $::env(PORT_SETUP_DELAYS) {
    set_input_delay -max $delay {*}$reference [get_ports -filter "direction == input" $pattern]
  }
  repair_timing -setup
  read_sdc $::env(SDC_FILE)
}
