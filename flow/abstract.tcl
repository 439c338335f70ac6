source flow/load.tcl
set corner $::env(CORNER)
set ::env(SDC_NO_DRIVER) 1
set ::clock_tree_built 1
load_checkpoint final/$design
set_propagated_clock [all_clocks]
# the view is timed as the netlist sessions that it stands for time the netlist (VIEW_TIMING_TCL)
if {[info exists ::env(VIEW_TIMING_TCL)] && $::env(VIEW_TIMING_TCL) ne ""} {
  source $::env(VIEW_TIMING_TCL)
}

set name $::env(VIEW_NAME)
set mode $::env(SIGNOFF_MODE)

# parasitics of the routed layout; the functional session writes them and the LEF, which hold for every mode
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $out/abstract/${design}_$corner.spef
if {$mode ne "func"} {
  set spef $out/abstract/${name}.spef
}
write_spef $spef
read_spef $spef
if {$mode ne "func"} {
  file delete $spef
}

if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
puts "abstract: $design in $mode mode at $corner, library $name"
write_timing_model -library_name $name $out/abstract/$name.lib
report_clock_min_period

# the mean register arrival behind each clock pin against the slew at the pin, from which the top balances its own
# registers to this block's (the view itself is written above, at the ideal edge)
set table [open $out/abstract/$name.latency w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach slew {0 5 10 15 20 30 40} {
    set_input_transition $slew [get_ports $clock_name]
    puts $table [format "%s %g %.3f" $clock_name $slew [mean_clock_arrival $clock_name]]
  }
}
close $table
