# The descriptor link's output desc_credit[3] (hold) and input desc_addr[6] (setup) on a build's routed top, at one
# corner, under the top's own constraints: the port register, where it stands, its clock arrival against the top's
# mean register arrival, and the path's cells and slack. A report for the record, run by make report-port-paths.
set corner $::env(PORT_CORNER)
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag "port paths $corner"

set mean [mean_clock_arrival clk]
puts [format "%s: mean register arrival of clk %.1f ps, of pclk %.1f ps" $tag $mean [mean_clock_arrival pclk]]

# the partitions' clock pins, midway between early and late
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/clk]
    lappend pins [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
}
if {[llength $pins]} {
  puts [format "%s: %d partition clock pins, mean arrival %.1f ps, from %.1f to %.1f ps" $tag [llength $pins] \
    [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}

proc describe {path_end side label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set register [get_property $path_end [expr {$side eq "launch" ? "startpoint" : "endpoint"}]]
  set cell [get_cells -of_objects $register]
  set inst [$block findInst [get_full_name $cell]]
  lassign [$inst getLocation] x y
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "output"} {
      continue
    }
    set through [get_cells -of_objects $pin]
    lappend cells [get_property [get_lib_cells -of_objects $through] name]
  }
  puts [format "%s: %s, register %s at (%.1f, %.1f) um, clock arrival %.1f ps (%.1f to %.1f), %+.1f ps from the mean,\
 data arrival %.1f ps, slack %+.1f ps" $::tag $label [get_full_name $cell] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {($early + $late) / 2}] $early $late [expr {($early + $late) / 2 - $::mean}] \
    [get_property $path_end arrival] [get_property $path_end slack]]
  puts "$::tag: $label, cells on the data path: [join $cells { }]"
}

set credit [lindex [find_timing_paths -to [get_ports {desc_credit[3]}] -path_delay min] 0]
set addr [lindex [find_timing_paths -from [get_ports {desc_addr[6]}] -path_delay max] 0]
if {$credit eq "" || $addr eq ""} {
  puts "$tag: FAIL, no path at desc_credit\[3\] or desc_addr\[6\]"
  exit 1
}
describe $credit launch "desc_credit\[3\] hold"
describe $addr capture "desc_addr\[6\] setup"
report_checks -to [get_ports {desc_credit[3]}] -path_delay min -format full_clock_expanded
report_checks -from [get_ports {desc_addr[6]}] -path_delay max -format full_clock_expanded
