# the paths from each partition's bist_busy register, in one mode at one corner: in the partition alone, at the top
# through the partition's view, or flat. A report for the record, run by make report-busy-paths
set kind $::env(BUSY_KIND)
set mode $::env(BUSY_MODE)
set corner $::env(BUSY_CORNER)
set tag "busy paths $kind $mode $corner"

proc fail_input {message} {
  puts "$::tag: FAIL, $message"
  exit 1
}

foreach file [concat $::env(BUSY_LIBS) $::env(BUSY_NETLISTS) $::env(BUSY_SPEF) $::env(BUSY_SDC)] {
  if {![file readable $file]} {
    fail_input "can't read $file"
  }
}
foreach lib $::env(BUSY_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(BUSY_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(BUSY_TOP)]} {
  fail_input "the netlists don't link"
}

# parasitics: the level's own, and in the flat case each partition's under its instance
set partitions [get_cells -quiet -filter "ref_name == exb_bankport" *]
if {$kind ne "partition" && [llength $partitions] != 8} {
  fail_input "[llength $partitions] partitions, not 8"
}
read_spef [lindex $::env(BUSY_SPEF) 0]
if {$kind eq "flat"} {
  foreach inst $partitions {
    read_spef -path [get_full_name $inst] [lindex $::env(BUSY_SPEF) 1]
  }
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(BUSY_SDC)
set_propagated_clock [all_clocks]

# the partition's own constraints carry its derates and its test_sel case analysis; flat, both come from here
if {$kind eq "flat"} {
  foreach pattern {*/fakeram* */fakeregfile*} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells $pattern]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells $pattern]
  }
  if {$mode ne "shift"} {
    foreach inst $partitions {
      set cell [get_cells -quiet "[get_full_name $inst]/u_mbist.test_sel\$_DFF_P_"]
      if {![llength $cell]} {
        fail_input "no test_sel register in [get_full_name $inst]"
      }
      set_case_analysis [expr {$mode eq "func" ? 1 : 0}] [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}

# start points: the register, or at the top the partitions' bist_busy pins, which the view drives from clk
switch $kind {
  partition {
    set from [list -from [get_cells {u_mbist.bist_busy$_DFF_P_}]]
  }
  top {
    set from [list -through [get_pins -of_objects $partitions -filter "name == bist_busy"]]
  }
  flat {
    set from [list -from [lmap inst $partitions {get_cells "[get_full_name $inst]/u_mbist.bist_busy\$_DFF_P_"}]]
  }
}
if {![llength [lindex $from 1]]} {
  fail_input "no bist_busy start point"
}

set out $::env(BUSY_OUT)
file mkdir [file dirname $out]
set report [open $out w]
foreach delay {max min} {
  set paths [find_timing_paths {*}$from -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} {
    puts "$tag: $check, no timed path"
    puts $report "$check: no timed path"
  } else {
    puts [format "%s: %s, %d endpoints, worst %.1f ps at %s" $tag $check [llength $paths] $worst $end]
    puts $report [format "%s: %d endpoints, worst %.1f ps at %s" $check [llength $paths] $worst $end]
  }
}
close $report
report_checks {*}$from -path_delay min_max -format full_clock_expanded > [file rootname $out].rpt
