# One side of the views' correlation: a level's ports timed in the context that the level's views are made for, either
# through its Liberty view or through its routed netlists and their parasitics, with one mode and one corner loaded.
# It writes each port's worst setup and hold slack, which scripts/correlate_views.py compares side by side.
#
#   CORR_LEVEL   exb_top: the top in a chip of the top alone (flow/exb_chip.v), under the chip's constraints
#                exb_bankport: the partition in a wrapper of its own ports, under its own port budgets, counted from
#                a clock at its mean register arrival, which the netlist session measures and the view session reads
#   CORR_KIND    view or netlist
#   CORR_OUT     folder of the results: KIND.tsv (and reference.tcl from the partition's netlist session)
set level $::env(CORR_LEVEL)
set kind $::env(CORR_KIND)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set out $::env(CORR_OUT)
set tag "views correlation $level $mode $corner $kind"
file mkdir $out

# ports that the netlist session holds by other means than the constraints' case analysis on them
set held_ports {}

proc fail_input {message} {
  puts "$::tag: FAIL, $message"
  exit 1
}

foreach file [concat $::env(CORR_LIBS) $::env(CORR_NETLISTS)] {
  if {![file readable $file]} {
    fail_input "can't read $file"
  }
}
foreach lib $::env(CORR_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CORR_NETLISTS) {
  read_verilog $netlist
}
# the view in a wrapper of the level's ports; the netlist linked as it stands, since parasitics read under an instance
# path lose the wires between its ports and its first cells
set top [expr {$kind eq "netlist" ? $level : ($level eq "exb_top" ? "exb_chip" : "${level}_context")}]
if {![link_design $top]} {
  fail_input "the netlists don't link"
}
if {$kind eq "view"} {
  set inst [expr {$level eq "exb_top" ? "u_top" : "u_bp"}]
  set cell [get_cells -quiet $inst]
  if {![llength $cell] || [get_property $cell ref_name] ne $level || [llength [get_cells -quiet $inst/*]]} {
    fail_input "$inst in $top is not the Liberty cell $level"
  }
}

# parasitics: the level's own, and at the top each partition's once per copy under its instance path
if {$kind eq "netlist"} {
  set spefs {}
  if {$level eq "exb_top"} {
    lappend spefs {} $::env(CORR_TOP_SPEF)
    set partitions [get_cells -quiet -filter "ref_name == exb_bankport" *]
    if {[llength $partitions] != 8} {
      fail_input "[llength $partitions] partitions in the top, not 8"
    }
    foreach partition $partitions {
      lappend spefs [get_full_name $partition] $::env(CORR_BLOCK_SPEF)
    }
  } else {
    lappend spefs {} $::env(CORR_BLOCK_SPEF)
  }
  foreach {path spef} $spefs {
    if {![file readable $spef]} {
      fail_input "can't read $spef"
    }
    set command [expr {$path eq "" ? [list read_spef $spef] : [list read_spef -path $path $spef]}]
    if {[catch $command message]} {
      fail_input "$spef [expr {$path eq "" ? "" : "under $path"}]: $message"
    }
  }
}

# the context
set ::clock_tree_built 1
if {$level eq "exb_top"} {
  # the chip's constraints, as a chip integrating the top reads them
  read_sdc $::env(CHIP_SDC)
} else {
  # the partition's own constraints with every port budget counted from a virtual clock at its mean register
  # arrival, a figure that the netlist session measures on the tree and the view session reads; the test_sel
  # register's case analysis needs the netlist and is set below
  set file [open $::env(CORR_BLOCK_SDC)]
  set sdc [read $file]
  close $file
  set count 0
  foreach {pattern replacement} {
    {source /opt/signoff/sdc.tcl\n} {}
    {\[at_mean_arrival clk\]} {{-clock clk_outside}}
    {set test_sel \[get_pins [^\n]*\n} {}
    {set_case_analysis [01] \$test_sel\n} {}
  } {
    incr count [regsub -all $pattern $sdc $replacement sdc]
  }
  if {$count != 5} {
    fail_input "$::env(CORR_BLOCK_SDC) is not in the form that the context expects ($count of 5 substitutions)"
  }
  create_clock -name clk_outside -period [expr {$mode eq "shift" ? 10000 : 888}]
  set_clock_uncertainty -setup 27 [get_clocks clk_outside]
  set_clock_uncertainty -hold 8 [get_clocks clk_outside]
  if {$kind eq "view"} {
    source $out/reference.tcl
    set_clock_latency $reference [get_clocks clk_outside]
  }
  eval $sdc
}
set_propagated_clock [get_clocks -quiet {clk pclk}]

# inside the netlist: 10% on the macros, whose timing is typical only, as the levels' own constraints set it, and the
# BIST's test_sel register held in functional and memory test modes
if {$kind eq "netlist"} {
  foreach pattern {*/fakeram* */fakeregfile*} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells $pattern]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells $pattern]
  }
  set flops {}
  foreach prefix [expr {$level eq "exb_top" ? [lmap partition $partitions {string cat [get_full_name $partition] /}] : {{}}}] {
    set flop [get_cells -quiet "${prefix}u_mbist.test_sel\$_DFF_P_"]
    if {![llength $flop]} {
      fail_input "no test_sel register ${prefix}u_mbist.test_sel\$_DFF_P_"
    }
    lappend flops $flop
  }
  if {$mode ne "shift"} {
    set value [expr {$mode eq "func" ? 1 : 0}]
    set_case_analysis $value [get_pins -of_objects $flops -filter "direction == output"]
  }
}

# in shift the scan enable holds the clock gates' test enables at 1, and this timer passes no clock edge through a
# clock gate whose enable is held at 1, which would leave every register behind a clock gate untimed; the netlist
# session therefore holds the scan enable of the flops alone, and leaves the clock gates' free
if {$kind eq "netlist" && $mode eq "shift"} {
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  if {![llength $scan_enables]} {
    fail_input "no scan flop's scan enable found"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  # the port stays held, as the constraints hold it
  set ::held_ports [list scan_en]
  puts "$tag: scan enable held at [llength $scan_enables] scan flops, the clock gates' left free"
}

# every driver of a loaded net annotated with all its wires; an output that drives nothing has no wire to extract
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}
if {$kind eq "netlist"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  set partial 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "none" : "part"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq "part"} {
        incr partial
      } elseif {$section eq "none" && [loaded $driver]} {
        lappend missing $driver
      }
    }
  }
  if {[llength $missing] + $partial > 0} {
    fail_input "[llength $missing] loaded nets without parasitics and $partial with part of their net: [lrange $missing 0 9]"
  }
}

# the partition's netlist session measures the mean register arrival, midway between early and late, that the view
# session counts the budgets from; the clock pin is driven as the budgets assume
if {$level ne "exb_top" && $kind eq "netlist"} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  if {!$count} {
    fail_input "no register on clk"
  }
  set reference [expr {$sum / $count}]
  set file [open $out/reference.tcl w]
  puts $file [format "set reference %.3f" $reference]
  close $file
  set_clock_latency $reference [get_clocks clk_outside]
  puts [format "%s: mean register arrival %.1f ps over %d registers" $tag $reference $count]
}

# whether a port can lie on a path: it is not held by case analysis, and in the netlist its net reaches a cell, in the
# view the view's pin has an arc of the view's own, a check or clock-to-output arc into it or a combinational arc out
proc on_paths {name} {
  if {$name in $::held_ports || [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
    return 0
  }
  set net [get_nets -quiet $name]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
    return 0
  }
  if {$::kind eq "netlist"} {
    return 1
  }
  set pin [get_pins $::inst/$name]
  foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
    set from [get_full_name [get_property $edge from_pin]]
    set to [get_full_name [get_property $edge to_pin]]
    if {[string match $::inst/* $from] && [string match $::inst/* $to]} {
      return 1
    }
  }
  return 0
}

# every port but the clocks: its worst setup and hold slack over the paths that start or end there
set file [open $out/$kind.tsv w]
puts $file "# $tag"
puts $file "port\tdirection\tsetup\thold"
set ports 0
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set port [get_ports $name]
  if {[get_clocks -quiet $name] ne ""} {
    continue
  }
  set slacks {}
  if {![on_paths $name]} {
    # a port that reaches no cell, or a pin of the view without arcs, lies on no path, whatever slack it shows
    puts $file [join [list $name [get_property $port direction] - -] "\t"]
    incr ports
    continue
  }
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e29 ? [format %.2f $slack] : "-"}]
  }
  puts $file [join [concat $name [get_property $port direction] $slacks] "\t"]
  incr ports
}
close $file
puts "$tag: $ports ports written to $out/$kind.tsv"
