# The top's registers are clocked at the partitions' mean register arrival, which the clock contract fixes (Galana-EXB
# interface, section Clock contract). On the routed and extracted layout, the partitions' mean is the arrival at each
# partition's clock pin plus the partition's own mean register latency behind that pin at the pin's slew (its views'
# latency table); the top's registers are then delayed by one buffer in front of every branch of the tree that feeds
# only top registers, of the size that leaves the two means closest at SS and FF together.

# {slew latency ...} of one clock of a block at one corner, from its views' latency table
proc block_latency_table {file clock} {
  if {![file readable $file]} {
    error "clock balance: can't read the block latency table $file"
  }
  set rows {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> name slew latency] && $name eq $clock} {
      lappend rows [list $slew $latency]
    }
  }
  close $handle
  if {[llength $rows] < 2} {
    error "clock balance: $file has no latency rows for $clock"
  }
  return [lsort -real -index 0 $rows]
}

proc interpolate {rows x} {
  set last [expr {[llength $rows] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    lassign [lindex $rows $i] x0 y0
    lassign [lindex $rows [expr {$i + 1}]] x1 y1
    if {$x <= $x1 || $i == $last - 1} {
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# the block instances on a clock, and the mean register arrival of the top's registers and of the blocks' at a corner
proc level_means {clock corner tables} {
  set top [mean_clock_arrival $clock $corner]
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$clock]
    if {$pin eq ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      error "clock balance: no arrival at [get_full_name $pin] at $corner"
    }
    # the slew at the pin: the least over the corners is the fast one's, the most the slow one's
    set slew [get_property $pin [expr {$corner eq "ff" ? "slew_min_rise" : "slew_max_rise"}]]
    set latency [interpolate [dict get $tables $corner] $slew]
    set sum [expr {$sum + ($early + $late) / 2.0 + $latency}]
    incr count
  }
  if {!$count} {
    error "clock balance: no block on $clock"
  }
  return [list $top [expr {$sum / $count}]]
}

proc report_means {clock tables label} {
  set gaps {}
  foreach corner {ss ff} {
    lassign [level_means $clock $corner $tables] top blocks
    puts [format "clock balance: %s, %s at %s: top's registers %.1f ps, partitions' %.1f ps, %+.1f ps apart" \
      $label $clock $corner $top $blocks [expr {$top - $blocks}]]
    dict set gaps $corner [expr {$top - $blocks}]
  }
  return $gaps
}

# the nets of a clock's tree and, for each, whether a block lies below it
proc clock_subtree {net below} {
  upvar $below has_block
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set found 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          if {[clock_subtree [$out getNet] has_block]} {
            set found 1
          }
        }
      }
    }
  }
  dict set has_block [$net getName] $found
  return $found
}

# the loads of each net that feeds a block and, beside it, branches or registers with no block below them
proc register_branches {clock} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set has_block {}
  clock_subtree $root has_block
  set branches {}
  dict for {name found} $has_block {
    if {!$found} {
      continue
    }
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set out_net ""
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set out_net [[$out getNet] getName]
          }
        }
      }
      if {$out_net eq "" || ![dict get $has_block $out_net]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads]} {
      dict set branches $name $loads
    }
  }
  return $branches
}

# one buffer in front of each register branch, at the middle of its loads; returns the new instances
proc insert_branch_buffers {branches master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  set index 0
  dict for {name loads} $branches {
    incr index
    set net [$block findNet $name]
    set cell [odb::dbInst_create $block $master "clock_balance_$index"]
    set wire [odb::dbNet_create $block "clknet_balance_$index"]
    $wire setSigType CLOCK
    set xs 0
    set ys 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      $iterm disconnect
      $iterm connect $wire
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $wire
    $cell setLocation [expr {int($xs / [llength $loads])}] [expr {int($ys / [llength $loads])}]
    $cell setPlacementStatus PLACED
    lappend added $cell
  }
  return $added
}

# the size of the branch buffers that leaves the two levels' means closest at both corners, judged on the extracted
# wires with each size swapped in; sizes that change the footprint are placed and routed again afterwards
proc best_branch_buffer {clock tables cells sizes} {
  set best ""
  set best_gap 1e9
  foreach size $sizes {
    foreach cell $cells {
      replace_cell $cell $size
    }
    set gaps [report_means $clock $tables "with $size"]
    set gap [tcl::mathfunc::max {*}[lmap value [dict values $gaps] {expr {abs($value)}}]]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  foreach cell $cells {
    replace_cell $cell $best
  }
  puts [format "clock balance: %d branch buffers of %s, the two levels at most %.1f ps apart" [llength $cells] $best $best_gap]
  return [list $best $best_gap]
}

# inserted buffers taken out again, each one's loads joined back to its input net, which is routed again
proc remove_inserted {cells} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set touched {}
  foreach cell $cells {
    set in_net [[$cell findITerm A] getNet]
    set out_net [[$cell findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $cell} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
    lappend touched $in_net
  }
  destroy_wires $touched
  route_again
}

proc balance_clock {clock tables sizes threshold} {
  set gaps [report_means $clock $tables "as routed"]
  set routed_gap [tcl::mathfunc::max {*}[lmap value [dict values $gaps] {expr {abs($value)}}]]
  set top_early [expr {-[dict get $gaps ss]}]
  if {$top_early < $threshold} {
    puts [format "clock balance: the top's registers are %.1f ps from the partitions' at SS, under %s ps; no change" \
      [expr {-$top_early}] $threshold]
    return
  }
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set branches [register_branches $clock]
  puts "clock balance: [dict size $branches] nets feed register branches beside the partitions"
  set cells [insert_branch_buffers $branches [lindex $sizes 0]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach cell $cells {
    lappend touched {*}[wired_nets $cell]
  }
  destroy_wires $touched
  route_again
  extract_round balance1 0 0

  # the size that fits best, placed and routed again if it differs from the first; none, where every size leaves the
  # two levels further apart than the tree as routed
  lassign [best_branch_buffer $clock $tables $cells $sizes] best best_gap
  if {$best_gap >= $routed_gap} {
    puts [format "clock balance: every size leaves the levels further apart than %.1f ps as routed; the %d branch buffers are taken out" \
      $routed_gap [llength $cells]]
    remove_inserted $cells
    extract_round balance2 0 0
  } elseif {$best ne [lindex $sizes 0]} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach cell $cells {
      lappend touched {*}[wired_nets $cell]
    }
    destroy_wires $touched
    route_again
    extract_round balance2 0 0
  }
  report_means $clock $tables "balanced"
}

# clk's trunk, the buffers between its port and the tree's first branch, carries every register of both levels, so
# its sizes move both levels' mean register arrival together, earlier or later, where the balance above moves only the
# top's registers later: each trunk buffer in turn takes the size that leaves both levels closest to the contract at
# SS and FF together, each gap counted in its corner's tolerance, twice over the trunk; the sizes that change are
# legalized and routed again, and the result is measured on the extracted wires
proc trunk_buffers {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set trunk {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    lappend trunk $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $trunk
}

proc level_contract_error {clock tables label} {
  set error 0.0
  foreach corner {ss ff} {
    lassign [level_means $clock $corner $tables] top blocks
    set latency [contract_latency $clock $corner]
    set tolerance [contract_tolerance $clock $corner]
    if {$label ne ""} {
      puts [format "clock balance: %s, %s at %s: top's registers %.1f ps, partitions' %.1f ps, contract %s +- %s ps" \
        $label $clock $corner $top $blocks $latency $tolerance]
    }
    set error [expr {max($error, abs($top - $latency) / $tolerance, abs($blocks - $latency) / $tolerance)}]
  }
  return $error
}

proc aim_trunk {clock tables sizes} {
  set start [level_contract_error $clock $tables "as balanced"]
  if {$start <= 0.5} {
    puts [format "clock balance: both levels within %.2f of the tolerance; the trunk is kept" $start]
    return
  }
  set trunk [trunk_buffers $clock]
  if {![llength $trunk]} {
    puts [format "clock balance: %s has no trunk of buffers; the contract stays %.2f of the tolerance off" $clock $start]
    return
  }
  set before [dict create]
  foreach inst $trunk {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set best $start
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $trunk {
      set keep [[$inst getMaster] getName]
      foreach size $sizes {
        if {$size eq $keep} {
          continue
        }
        replace_cell $inst $size
        set error [level_contract_error $clock $tables ""]
        if {$error < $best - 0.01} {
          set best $error
          set keep $size
        }
      }
      replace_cell $inst $keep
    }
  }
  set changed {}
  foreach inst $trunk {
    set old [dict get $before [$inst getName]]
    if {[[$inst getMaster] getName] ne $old} {
      puts "clock balance: trunk buffer [$inst getName] $old to [[$inst getMaster] getName]"
      lappend changed $inst
    }
  }
  puts [format "clock balance: %d of %d trunk buffers resized, predicted within %.2f of the tolerance (%.2f before)" \
    [llength $changed] [llength $trunk] $best $start]
  if {[llength $changed]} {
    place_and_route_cells $changed
    extract_round trunk 0 0
  }
  level_contract_error $clock $tables "trunk aimed"
}

# the tree builder balances the partitions' clock pins to the top's registers with the buffers of the branches that
# carry only partitions, small ones where it adds delay, and can leave the partitions' mean late of the contract where
# the top's registers are not. Those buffers, and the first buffer of each branch beside the partitions that carries
# only the top's registers, then take, each in turn, the size that leaves both levels' means closest to the contract
# and to each other at SS and FF together, each gap counted in its corner's tolerance or in the levels' allowed
# distance, twice over the branches, before the balance below; the sizes that change are legalized and routed again,
# and the result is measured on the extracted wires
proc clock_subtree_kinds {net kinds_var} {
  upvar $kinds_var kinds
  set block 0
  set register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set block 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [clock_subtree_kinds [$out getNet] kinds] below_block below_register
          set block [expr {$block || $below_block}]
          set register [expr {$register || $below_register}]
        }
      }
    } else {
      set register 1
    }
  }
  dict set kinds [$net getName] [list $block $register]
  return [list $block $register]
}

proc block_branch_buffers {clock} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set kinds {}
  clock_subtree_kinds $root kinds
  set buffers {}
  dict for {name kind} $kinds {
    if {$kind ne {1 0}} {
      continue
    }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  return $buffers
}

proc register_branch_buffers {clock} {
  set buffers {}
  dict for {name loads} [register_branches $clock] {
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

proc branch_error {clock tables} {
  set error 0.0
  foreach corner {ss ff} {
    lassign [level_means $clock $corner $tables] top blocks
    set latency [contract_latency $clock $corner]
    set tolerance [contract_tolerance $clock $corner]
    set error [expr {max($error, abs($blocks - $latency) / $tolerance, abs($top - $latency) / $tolerance,
      abs($blocks - $top) / $::clock_contract_levels_apart)}]
  }
  return $error
}

proc aim_branches {clock tables sizes} {
  set start [branch_error $clock $tables]
  if {$start <= 0.5} {
    puts [format "clock balance: both levels within %.2f of the tolerance and of their distance; the branches are kept" $start]
    return
  }
  set buffers [concat [block_branch_buffers $clock] [register_branch_buffers $clock]]
  set before [dict create]
  foreach inst $buffers {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set best $start
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $buffers {
      set keep [[$inst getMaster] getName]
      foreach size $sizes {
        if {$size eq $keep} {
          continue
        }
        replace_cell $inst $size
        set error [branch_error $clock $tables]
        if {$error < $best - 0.01} {
          set best $error
          set keep $size
        }
      }
      replace_cell $inst $keep
    }
  }
  set changed {}
  foreach inst $buffers {
    set old [dict get $before [$inst getName]]
    if {[[$inst getMaster] getName] ne $old} {
      puts "clock balance: branch buffer [$inst getName] $old to [[$inst getMaster] getName]"
      lappend changed $inst
    }
  }
  puts [format "clock balance: %d of %d branch buffers resized, predicted within %.2f of the tolerance (%.2f before)" \
    [llength $changed] [llength $buffers] $best $start]
  if {[llength $changed]} {
    place_and_route_cells $changed
    extract_round branches 0 0
  }
  report_means $clock $tables "branches aimed"
}

# pclk clocks only the top's registers, so its tree is delayed to the contract's latency itself: a chain of buffers
# at its root, as long as leaves its mean register arrival closest to the contract at SS and FF together, each gap
# counted in its corner's tolerance
proc contract_gaps {clock label} {
  set gaps {}
  foreach corner {ss ff} {
    set mean [mean_clock_arrival $clock $corner]
    set latency [contract_latency $clock $corner]
    puts [format "clock balance: %s, %s at %s: the top's registers %.1f ps, contract %s ps, %+.1f ps apart" \
      $label $clock $corner $mean $latency [expr {$mean - $latency}]]
    dict set gaps $corner [expr {$latency - $mean}]
  }
  return $gaps
}

proc contract_error {clock gaps} {
  tcl::mathfunc::max {*}[lmap corner {ss ff} {expr {abs([dict get $gaps $corner]) / [contract_tolerance $clock $corner]}}]
}

# a chain of buffers between a net and its loads, placed at the loads' middle; returns the new instances
proc insert_chain {net count master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  set xs 0
  set ys 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [$iterm getAvgXY] ok x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
  }
  set x [expr {int($xs / [llength $loads])}]
  set y [expr {int($ys / [llength $loads])}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set cells {}
  set from $net
  for {set index 1} {$index <= $count} {incr index} {
    set cell [odb::dbInst_create $block $master "${prefix}_$index"]
    set wire [odb::dbNet_create $block "clknet_${prefix}_$index"]
    $wire setSigType CLOCK
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $wire
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set from $wire
  }
  foreach iterm $loads {
    $iterm connect $from
  }
  return $cells
}

# the new cells legalized with every other cell held, and their nets routed again
proc place_and_route_cells {cells} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach cell $cells {
    lappend touched {*}[wired_nets $cell]
  }
  destroy_wires $touched
  route_again
}

proc delay_to_contract {clock master_name max_count} {
  set gaps [contract_gaps $clock "as routed"]
  if {[contract_error $clock $gaps] <= 0.5 || [dict get $gaps ss] <= 0} {
    puts "clock balance: $clock within half its tolerance of the contract, or late; no change"
    return
  }

  # one buffer measures the delay of a stage at each corner, and the rest of the chain follows it
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  set first [insert_chain $root 1 $master_name contract_delay]
  place_and_route_cells $first
  extract_round contract1 0 0
  set after [contract_gaps $clock "with one $master_name"]
  set best 1
  set best_error [contract_error $clock $after]
  # no stage at all, where even one leaves the tree further from the contract than as routed
  set routed_error [contract_error $clock $gaps]
  if {$routed_error <= $best_error} {
    set best 0
    set best_error $routed_error
  }
  for {set count 2} {$count <= $max_count} {incr count} {
    set predicted {}
    foreach corner {ss ff} {
      set stage [expr {[dict get $gaps $corner] - [dict get $after $corner]}]
      dict set predicted $corner [expr {[dict get $gaps $corner] - $count * $stage}]
    }
    set error [contract_error $clock $predicted]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  puts [format "clock balance: %d stages of %s, predicted within %.2f of the tolerance" $best $master_name $best_error]
  if {$best == 0} {
    remove_inserted $first
    extract_round contract2 0 0
  } elseif {$best > 1} {
    set output [[[lindex $first 0] findITerm Y] getNet]
    set rest [insert_chain $output [expr {$best - 1}] $master_name contract_delay_more]
    place_and_route_cells $rest
    extract_round contract2 0 0
  }
  contract_gaps $clock "balanced"
}
