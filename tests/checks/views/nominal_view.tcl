# A bad input for the views' correlation: the partition's SS view written from its routed layout as flow/abstract.tcl
# writes it, but with the on-chip variation taken out of the constraints, so that its check arcs are nominal. The
# correlation must fail on it.
source flow/load.tcl
set ::env(SDC_NO_DRIVER) 1
set ::clock_tree_built 1
load_checkpoint final/$design
set_propagated_clock [all_clocks]
read_spef $out/abstract/${design}_$::env(CORNER).spef
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach pattern {*/fakeram* */fakeregfile*} {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells $pattern]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells $pattern]
}
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
