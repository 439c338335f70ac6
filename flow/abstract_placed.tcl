source flow/load.tcl
set corner $::env(CORNER)
set ::env(SDC_NO_DRIVER) 1
load_checkpoint 5_place
# the view is timed as the netlist sessions that it stands for time the netlist (VIEW_TIMING_TCL)
if {[info exists ::env(VIEW_TIMING_TCL)] && $::env(VIEW_TIMING_TCL) ne ""} {
  source $::env(VIEW_TIMING_TCL)
}

# views of the placed block, for runs that must not wait for routing
estimate_parasitics -placement
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract_placed/$design.lef
}
write_timing_model -library_name ${design}_$corner $out/abstract_placed/${design}_$corner.lib
