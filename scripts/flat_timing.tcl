set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set limit $::env(FLAT_SKEW_LIMIT)
set tag "flat timing $corner"
file mkdir $out

proc fail_input {message} {
  puts "$::tag: FAIL, $message"
  exit 1
}

# inputs; a run without both levels' parasitics is only a rehearsal
set netlists [list $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_NETLIST)]
set block_spef ""
set top_spef ""
if {[info exists ::env(FLAT_BLOCK_SPEF)]} {
  set block_spef $::env(FLAT_BLOCK_SPEF)
}
if {[info exists ::env(FLAT_TOP_SPEF)]} {
  set top_spef $::env(FLAT_TOP_SPEF)
}
foreach file [concat $netlists $block_spef $top_spef $::env(FLAT_SDC) $::env(FLAT_LIBS)] {
  if {![file readable $file]} {
    fail_input "can't read $file"
  }
}
set routed [expr {$block_spef ne "" && $top_spef ne ""}]

# libraries and the flat netlist
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $top]} {
  fail_input "the netlists don't link"
}

set partitions [get_cells -quiet -filter "ref_name == $block" *]
set expected $::env(FLAT_PARTITIONS)
if {[llength $partitions] != $expected} {
  fail_input "[llength $partitions] instances of $block in $top, not $expected"
}

# each partition's parasitics under its instance path
if {$top_spef ne "" && [catch {read_spef $top_spef} message]} {
  fail_input "$top_spef: $message"
}
if {$block_spef ne ""} {
  foreach inst $partitions {
    if {[catch {read_spef -path [get_full_name $inst] $block_spef} message]} {
      fail_input "$block_spef under [get_full_name $inst]: $message"
    }
  }
}

# the top's constraints; a built tree measures its arrivals
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# 5% on cells and wires, and 10% on the macros, whose timing is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach pattern {*/fakeram* */fakeregfile*} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $pattern]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells $pattern]
}

# functional mode inside each partition: the QN of the BIST's test_sel register holds the complement of test_sel
set test_sel {u_mbist.test_sel$_DFF_P_}
foreach inst $partitions {
  set cell [get_cells -quiet "[get_full_name $inst]/$test_sel"]
  if {![llength $cell]} {
    fail_input "no test_sel register [get_full_name $inst]/$test_sel"
  }
  set_case_analysis 1 [get_pins -of_objects $cell -filter "direction == output"]
}

# annotation of every loaded net; an output that drives nothing has no wire to extract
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

if {$routed} {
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
    set report [open $out/annotation.rpt w]
    puts $report [join $missing "\n"]
    puts $report $annotation
    close $report
    fail_input "[llength $missing] loaded nets without parasitics and $partial with part of their net, listed in $out/annotation.rpt"
  }
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/hold.rpt
report_clock_skew -setup > $out/skew.rpt
report_clock_skew -hold >> $out/skew.rpt

puts [format "%s: setup WNS %.1f ps (TNS %.1f), hold WNS %.1f ps (TNS %.1f)" $tag $setup $setup_tns $hold $hold_tns]

# clock arrival at each core register, midway between early and late. The arrival properties crash sta
# before the timing is updated, so they are read only after the slack above
set arrival {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrival [get_full_name $cell] [expr {($early + $late) / 2.0}]
}
if {![dict size $arrival]} {
  fail_input "no register on clk"
}

# registers behind the core ports, without resets, test ports and APB
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|presetn|scan_|apb_)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^(scan_|apb_)} [get_full_name $port]]} {
    lappend outputs $port
  }
}

# each search frees the paths of the one before, so they are read at once
set port_cells {}
foreach {side option ports} [list endpoint -from $inputs startpoint -to $outputs] {
  set paths [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set cell [file dirname [get_full_name [get_property $path $side]]]
    if {[dict exists $arrival $cell]} {
      dict set port_cells $cell 1
    }
  }
}

proc spread {arrival cells} {
  set times [lsort -real -index 1 [lmap cell $cells {list $cell [dict get $arrival $cell]}]]
  lassign [lindex $times 0] low_cell low
  lassign [lindex $times end] high_cell high
  return [list [expr {$high - $low}] $low $low_cell $high $high_cell]
}

set all_cells [dict keys $arrival]
lassign [spread $arrival $all_cells] all_skew low low_cell high high_cell
if {[dict size $port_cells]} {
  lassign [spread $arrival [dict keys $port_cells]] port_skew
} else {
  set port_skew 0.0
}

# mean arrival at each level's registers
set level_sum {top 0.0 partitions 0.0}
set level_count {top 0 partitions 0}
set instances [lmap inst $partitions {get_full_name $inst}]
dict for {cell time} $arrival {
  set level [expr {[lindex [split $cell /] 0] in $instances ? "partitions" : "top"}]
  dict set level_sum $level [expr {[dict get $level_sum $level] + $time}]
  dict incr level_count $level
}

set report [open $out/arrival.tsv w]
dict for {cell time} $arrival {
  puts $report [format "%s\t%.2f\t%d" $cell $time [dict exists $port_cells $cell]]
}
close $report

# the clock contract: each level's mean register arrival within the contract's tolerance of its latency at this
# corner, and the two levels' means within the contract's distance of each other (FLAT_JUDGE contract)
set misses {}
if {"contract" in $::env(FLAT_JUDGE)} {
  if {![info exists ::env(FLAT_CONTRACT)] || ![file readable $::env(FLAT_CONTRACT)]} {
    fail_input "no clock contract to judge against (FLAT_CONTRACT)"
  }
  source $::env(FLAT_CONTRACT)
  if {!$routed} {
    lappend misses "contract, with ideal clocks"
  }
  set means {}
  if {[dict get $level_count top] && [dict get $level_count partitions]} {
    dict set means clk top [expr {[dict get $level_sum top] / [dict get $level_count top]}]
    dict set means clk partitions [expr {[dict get $level_sum partitions] / [dict get $level_count partitions]}]
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock pclk -edge_triggered -clock_pins] {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  if {$count} {
    dict set means pclk top [expr {$sum / $count}]
  }
  foreach clock [dict keys $::clock_contract] {
    set latency [contract_latency $clock $corner]
    set tolerance [contract_tolerance $clock $corner]
    if {![dict exists $means $clock]} {
      puts "clock contract $corner: FAIL, $clock has no registers at both levels to measure"
      lappend misses "contract: $clock not measured"
      continue
    }
    set outside {}
    set figures {}
    dict for {level mean} [dict get $means $clock] {
      lappend figures [format "%s %.1f ps" $level $mean]
      if {abs($mean - $latency) > $tolerance} {
        lappend outside $level
      }
    }
    set apart 0.0
    set levels "the top's registers alone"
    if {[dict size [dict get $means $clock]] == 2} {
      set apart [expr {abs([dict get $means $clock top] - [dict get $means $clock partitions])}]
      set levels [format "levels %.1f ps apart (at most %s)" $apart $::clock_contract_levels_apart]
    }
    set line [format "clock contract %s: %s mean register arrival %s, contract %s ps within %s, %s" \
      $corner $clock [join $figures {, }] $latency $tolerance $levels]
    set reasons [lmap level $outside {format "%s outside the tolerance" $level}]
    if {$apart > $::clock_contract_levels_apart} {
      lappend reasons "levels too far apart"
    }
    if {[llength $reasons]} {
      puts "$line: FAIL, [join $reasons {, }]"
      lappend misses "contract: $clock"
    } else {
      puts "$line: PASS"
    }
  }
}

# verdict
if {"setup" in $::env(FLAT_JUDGE) && $setup < 0} {
  lappend misses "setup"
}
if {"hold" in $::env(FLAT_JUDGE) && $hold < 0} {
  lappend misses "hold"
}
if {$routed} {
  puts [format "%s: clock arrival spread %.1f ps over %d registers (%.1f at %s, %.1f at %s), %.1f ps over %d port registers, limit %s ps" \
    $tag $all_skew [llength $all_cells] $low $low_cell $high $high_cell $port_skew [dict size $port_cells] $limit]
  if {[dict get $level_count top] && [dict get $level_count partitions]} {
    set top_mean [expr {[dict get $level_sum top] / [dict get $level_count top]}]
    set partition_mean [expr {[dict get $level_sum partitions] / [dict get $level_count partitions]}]
    puts [format "%s: mean clock arrival %.1f ps at the top's registers, %.1f ps at the partitions', %.1f ps apart" \
      $tag $top_mean $partition_mean [expr {abs($partition_mean - $top_mean)}]]
  }
  if {$all_skew > $limit} {
    lappend misses "skew"
  }
  if {$port_skew > $limit} {
    lappend misses "port register skew"
  }
  if {[llength $misses]} {
    puts "$tag: FAIL, [join $misses {, }]"
    exit 1
  }
  puts "$tag: PASS"
  exit 0
}

# without both levels' parasitics the clocks stay ideal, so neither slack nor skew is the check's
if {$block_spef ne ""} {
  set wires "with the partitions' parasitics only"
} elseif {$top_spef ne ""} {
  set wires "with the top's parasitics only"
} else {
  set wires "without parasitics"
}
puts "$tag: clock arrival not measured with ideal clocks, [llength $all_cells] registers and [dict size $port_cells] port registers found"
puts "$tag: FAIL, rehearsal $wires, which is not the check[expr {[llength $misses] ? "; [join $misses {, }] missed even so" : ""}]"
exit 1
