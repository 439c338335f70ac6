source flow/load.tcl
load_checkpoint 5_place
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# clock port behind a net, through the buffers and gates of the clock's tree
proc net_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# clock port behind a register, or behind a partition's clock pin
proc clock_root {inst} {
  if {[$inst isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [$iterm getMTerm]
      if {[$pin getSigType] eq "CLOCK" || [lsearch -exact {clk pclk} [$pin getName]] >= 0} {
        return [net_clock_root [$iterm getNet]]
      }
    }
    return ""
  }
  net_clock_root [[$inst findITerm CLK] getNet]
}

# serpentine across bins
proc serpentine {cells long short descending} {
  set bins [dict create]
  foreach cell $cells {
    dict lappend bins [expr {int(floor([lindex $cell $long] / 3.0))}] $cell
  }
  set keys [lsort -integer [dict keys $bins]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set flip 0
  foreach key $keys {
    set row [lsort -real -index $short [dict get $bins $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

# out and back, both ends near the ports
proc u_tour {cells axis} {
  if {$axis eq "x"} {
    set long 1
    set short 2
  } else {
    set long 2
    set short 1
  }
  set sorted [lsort -real -index $short $cells]
  set half [expr {[llength $sorted] / 2}]
  set out [serpentine [lrange $sorted 0 [expr {$half - 1}]] $long $short 0]
  set back [serpentine [lrange $sorted $half end] $long $short 1]
  return [concat $out $back]
}

# equal groups along one axis
proc split_cells {cells index count} {
  set sorted [lsort -real -index $index $cells]
  set groups {}
  set size [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    lappend groups [lrange $sorted [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
  }
  return $groups
}

# the reset inputs of the unit's interface (Galana-EXB interface, section Ports), by which the search below starts
set reset_ports {rst_n presetn}

# a register's asynchronous set and clear pins
proc async_pin {iterm} {
  expr {[lsearch -exact {SETN RESETN} [[$iterm getMTerm] getName]] >= 0}
}

# the top's scan input that the netlist joins to a partition's scan input pin, through buffers: the partition's
# place in the chains, which its instance name need not tell
proc scan_port_of {iterm} {
  if {$iterm eq "NULL"} {
    error "scan: a partition has no scan input pin"
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is joined to no scan input port"
}

# nets that carry a reset, found from the netlist's structure alone: the reset ports, their buffer trees, every
# register that copies a reset (its D input on a reset net through buffers and inverters only, or its asynchronous
# set or clear pin on one, as in a synchronizer), and the clears that up to two gates make of them
proc reset_nets {block ports} {
  set found [dict create]
  set queue {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] 0]
    }
  }
  if {![llength $queue]} {
    error "scan: none of the reset ports $ports is in the netlist"
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gates
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL"} {
        # a register: a copy of the reset through its data input, or a synchronizer's stage through its clear
        if {[async_pin $iterm] || ([[$iterm getMTerm] getName] eq "D" && $gates == 0)} {
          set next 0
        } else {
          continue
        }
      } else {
        set next [expr {[regexp {^(BUF|INV|HB)} $master] ? $gates : $gates + 1}]
      }
      if {$next > 2} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next]
        }
      }
    }
  }
  return $found
}

# whether a register's D input takes, through up to four gates, a register or partition on another clock port: the
# first stage of a synchronizer, which must not end a chain
proc first_stage {inst} {
  set own [clock_root $inst]
  set seen [dict create]
  set queue [list [list [[$inst findITerm D] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set gate [$driver getInst]
    if {[$gate isBlock] || [$gate findITerm CLK] ne "NULL"} {
      if {[clock_root $gate] ne $own} {
        return 1
      }
      continue
    }
    set next [expr {[regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]] ? $depth : $depth + 1}]
    if {$next > 4} {
      continue
    }
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $next]
      }
    }
  }
  return 0
}

# whether the gate in front of a register's D input takes a reset net, as a synchronous reset does
proc cleared_by_reset {inst resets} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $resets [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}

# a chain ends on the register that reset clears nearest its end, so that its scan output is known after reset, and
# never on the first stage of a synchronizer, which would then drive a port
proc safe_end {chain} {
  set count [llength $chain]
  lassign [lrange [lindex $chain end] 1 2] end_x end_y
  set last -1
  set best 1e30
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chain $index] inst x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$distance < $best && [cleared_by_reset $inst $::resets] && ![first_stage $inst]} {
      set last $index
      set best $distance
    }
  }
  if {$last < 0} {
    for {set last [expr {$count - 1}]} {$last > 0} {incr last -1} {
      if {![first_stage [lindex $chain $last 0]]} {
        break
      }
    }
  }
  set cell [lindex $chain $last]
  return [concat [lreplace $chain $last $last] [list $cell]]
}

proc remove_if_dangling {net} {
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# port driven by the chain's end
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  set driver [expr {$old eq "NULL" ? "" : [driver_of $old]}]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    remove_if_dangling $tie
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$driver ne ""} {
    remove_if_dangling $old
  }
}

proc stitch {chain in_net out_port} {
  set previous $in_net
  foreach cell $chain {
    set inst [lindex $cell 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port $out_port $previous
  set first [lindex $chain 0 0]
  set last [lindex $chain end 0]
  puts [format "scan: %-13s %5d flops, %s to %s" $out_port [llength $chain] [$first getName] [$last getName]]
}

set resets [reset_nets $block $reset_ports]
puts "scan: [dict size $resets] reset nets"

# scan flops by clock port, at their placed centres in um
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend by_clock [clock_root $inst] [list $inst $x $y]
}
dict for {clock cells} $by_clock {
  puts "scan: [llength $cells] flops on clock '$clock'"
}

if {[$block findBTerm pclk] eq "NULL"} {
  # partition chains by quarter
  set chains [split_cells [dict get $by_clock clk] 1 4]
  for {set k 0} {$k < 4} {incr k} {
    set chain [safe_end [u_tour [lindex $chains $k] y]]
    stitch $chain [port_net "scan_in\[$k\]"] "scan_out\[$k\]"
  }
} else {
  # chains 0 to 31 through the partitions
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  foreach inst $partitions {
    set first [scan_port_of [$inst findITerm "scan_in\[0\]"]]
    if {$first % 4} {
      error "scan: [$inst getName]/scan_in\[0\] is joined to scan_in\[$first\], not to the first of four chains"
    }
    set bank [expr {$first / 4}]
    for {set k 0} {$k < 4} {incr k} {
      set chain [expr {$first + $k}]
      set si [$inst findITerm "scan_in\[$k\]"]
      set in [port_net "scan_in\[$chain\]"]
      if {[$si getNet] ne $in} {
        $si disconnect
        $si connect $in
      }
      set so [$inst findITerm "scan_out\[$k\]"]
      if {[$so getNet] eq "NULL"} {
        $so connect [odb::dbNet_create $block "bp${bank}_scan_out_$k"]
      }
      drive_port "scan_out\[$chain\]" [$so getNet]
    }
  }

  # spine chains and the pclk chain
  set bands [split_cells [dict get $by_clock clk] 2 3]
  for {set k 0} {$k < 3} {incr k} {
    set chain [safe_end [u_tour [lindex $bands $k] x]]
    stitch $chain [port_net "scan_in\[[expr {32 + $k}]\]"] "scan_out\[[expr {32 + $k}]\]"
  }
  set chain [safe_end [u_tour [dict get $by_clock pclk] x]]
  stitch $chain [port_net "scan_in\[35\]"] "scan_out\[35\]"
}

# scan enable tree
set net [[$block findBTerm scan_en] getNet]
set buffers 0
set widest 0
set pending [list $net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan: scan_en drives its loads through $buffers buffers, at most $widest loads a net"

# the test controls are constants under the constraints, which would leave their ports and nets unbuffered across the die
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/6_stitch.v
save_checkpoint 6_stitch
