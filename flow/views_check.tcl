set views $::env(TOP_VIEWS)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set failed 0

proc fail {message} {
  puts "views-check: FAIL $message"
  set ::failed 1
}

# the top's view of this mode and the port drivers of one corner
read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*] 0]
set view_name exb_top_${mode}_$corner
set view_lib $views/$view_name.lib
read_liberty $view_lib
read_verilog flow/exb_chip.v
link_design exb_chip

# every chip port on a pin of the top's cell
set cell [get_lib_cells -quiet -of_objects [get_cells u_top]]
if {$cell eq "" || [get_full_name $cell] ne "$view_name/exb_top"} {
  fail "u_top is not linked to exb_top of $view_lib"
}
set ports [get_ports *]
set unresolved {}
foreach port $ports {
  set name [get_full_name $port]
  if {[get_pins -quiet u_top/$name] eq ""} {
    lappend unresolved $name
  }
}
if {[llength $unresolved]} {
  fail "[llength $unresolved] chip ports reach no pin of u_top: [join [lrange $unresolved 0 9]]"
}

# the LEF and the Liberty pins, with their directions
set lef {}
set file [open $views/exb_top.lef]
set macro ""
while {[gets $file line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> macro]} {
    continue
  }
  if {$macro ne "exb_top"} {
    continue
  }
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    dict set lef $pin ""
  } elseif {[regexp {^    DIRECTION (\w+)} $line -> direction]} {
    dict set lef $pin [string tolower $direction]
  } elseif {[regexp {^    USE (POWER|GROUND)} $line]} {
    dict unset lef $pin
  }
}
close $file
set liberty {}
if {$cell ne ""} {
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      dict set liberty [get_property $pin name] [get_property $pin direction]
    }
  }
}
set mismatched {}
foreach pin [lsort -unique [concat [dict keys $lef] [dict keys $liberty]]] {
  if {![dict exists $lef $pin] || ![dict exists $liberty $pin] || [dict get $lef $pin] ne [dict get $liberty $pin]} {
    lappend mismatched $pin
  }
}
if {![dict size $lef]} {
  fail "$views/exb_top.lef has no macro exb_top"
}
if {[llength $mismatched]} {
  fail "[llength $mismatched] pins differ between the LEF and the Liberty view: [join [lrange $mismatched 0 9]]"
}
puts "views-check: [llength $ports] chip ports, [expr {[llength $ports] - [llength $unresolved]}] on pins of u_top,\
  [dict size $lef] LEF pins, [dict size $liberty] Liberty pins"

read_sdc $::env(CHIP_SDC)

# every input with an input delay and every output with an output delay
with_output_to_variable missing {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints}
if {[string trim $missing] ne ""} {
  puts $missing
  fail "ports or endpoints without constraints"
}

# every port lies on a constrained path, unless it is held by case analysis or the view's netlist leaves it unused
set timed {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    foreach end {startpoint endpoint} {
      dict set timed [get_full_name [get_property $path $end]] 1
    }
  }
}
set file [open $views/exb_top.v]
set netlist [read $file]
close $file
set clock_ports {}
set held {}
set unused {}
set untimed {}
foreach port $ports {
  set name [get_full_name $port]
  if {[get_clocks -quiet $name] ne ""} {
    lappend clock_ports $name
    continue
  }
  if {[dict exists $timed $name]} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held $name
  } elseif {[string first "($name)" $netlist] < 0} {
    lappend unused $name
  } else {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] ports lie on no constrained path: [join [lrange $untimed 0 9]]"
}
set on_paths [expr {[llength $ports] - [llength $clock_ports] - [llength $held] - [llength $unused] - [llength $untimed]}]
puts "views-check: $on_paths ports on constrained paths, [llength $clock_ports] clocks ([join $clock_ports]),\
  [llength $held] held ([join $held]), [llength $unused] unused in the netlist ([join [lsort -dictionary $unused]])"

# worst setup and hold at this corner, judged: setup at SS, hold at SS and FF
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_tns
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views-check: %s %s worst setup %+.1f ps, worst hold %+.1f ps" $mode $corner $setup $hold]
foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    fail "no $label path found"
    continue
  }
  puts [format "views-check: %s %s worst %s path from %s to %s, %+.1f ps" $mode $corner $label \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
if {$corner eq "SS" && $setup < 0} {
  fail [format "setup slack %+.1f ps at SS" $setup]
}
if {$corner in {SS FF} && $hold < 0} {
  fail [format "hold slack %+.1f ps at %s" $hold $corner]
}

if {$failed} {
  puts "views-check: $mode $corner FAILED"
  exit 1
}
puts "views-check: $mode $corner passed"
