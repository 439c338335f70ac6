proc wired_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# the routed wires' own parasitics at both corners, and whether they meet the limits and the margins
proc extract_round {name setup_margin hold_margin} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::out/9_eco.$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::out/9_eco.$name.spef
  }
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
  set clean [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
                   [worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin}]
  puts "eco: $name [expr {$clean ? "clean" : "has misses"}]"
  return $clean
}

proc destroy_wires {nets} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_again {} {
  global_route -end_incremental
  detailed_route -output_drc $::out/9_eco.drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit 2400 -verbose 1
}

# setup misses behind surplus hold delay, which the estimated clock of the earlier stages left on some inputs: each
# delay cell on a failing path steps down one size, and steps back where hold then misses its margin
proc trim_hold_delay {setup_margin hold_margin} {
  set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![regexp {^(HB\dxp67)_(ASAP7_75t_\w+)$} $master -> size flavour] || ![dict exists $smaller $size]} {
        continue
      }
      set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
      replace_cell $db_inst [dict get $smaller $size]_$flavour
      if {[worst_slack -min] < $hold_margin} {
        replace_cell $db_inst $master
        continue
      }
      incr count
      if {[get_property $endpoint slack_max] >= $setup_margin} {
        break
      }
    }
  }
  puts "eco: $count delay cells made smaller"
}

# hold misses on the extracted wires get a delay cell in front of each failing endpoint, because the hold repair also
# pads hundreds of paths that already meet its margin; where the delay cell would cost the endpoint its setup margin a
# buffer stands in, and where that does too the endpoint is left and reported
set hold_cells 0
proc pad_hold {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set delay [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  set refused {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      dict set ends [get_full_name $pin] [get_property $path_end slack]
    }
    foreach name $refused {
      dict unset ends $name
    }
    if {![dict size $ends]} {
      break
    }
    dict for {name slack} $ends {
      set port [expr {[llength [get_ports -quiet $name]] > 0}]
      if {$port} {
        set term [$block findBTerm $name]
        set box [$term getBBox]
        set x [$box xMin]
        set y [$box yMin]
      } else {
        set term [$block findITerm $name]
        lassign [$term getAvgXY] found x y
      }
      set net [$term getNet]
      set masters [expr {$hold_margin - $slack > 10 ? [list $delay $buffer] : [list $buffer $delay]}]
      set placed 0
      foreach master $masters {
        incr ::hold_cells
        set cell [odb::dbInst_create $block $master "hold_eco_$::hold_cells"]
        set wire [odb::dbNet_create $block "net_hold_eco_$::hold_cells"]
        # an output port keeps its net, since the netlist names that net after the port, and its driver moves to the
        # new net; moving the port instead gave the new cell's input and output one name in the netlist
        if {$port} {
          set drivers [$net getITerms]
          foreach iterm $drivers {
            $iterm disconnect
            $iterm connect $wire
          }
          [$cell findITerm A] connect $wire
          [$cell findITerm Y] connect $net
        } else {
          $term disconnect
          $term connect $wire
          [$cell findITerm A] connect $net
          [$cell findITerm Y] connect $wire
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        if {[get_property [expr {$port ? [get_ports $name] : [get_pins $name]}] slack_max] >= $setup_margin} {
          set placed 1
          break
        }
        if {$port} {
          [$cell findITerm A] disconnect
          [$cell findITerm Y] disconnect
          foreach iterm $drivers {
            $iterm disconnect
            $iterm connect $net
          }
        } else {
          $term disconnect
          $term connect $net
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $wire
      }
      if {$placed} {
        incr added
      } else {
        lappend refused $name
      }
    }
  }
  puts "eco: $added cells at hold endpoints, [llength $refused] endpoints left for setup"
}

# repairs on the extracted wires, where only new and resized cells move and only their nets are routed again; the
# port nets are held, so that the port buffers stay while setup repair may take out surplus hold buffers
proc repair_round {design setup_margin hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # each repair only where its own figure misses, since the hold repair pads far beyond its margin once called
  global_route -start_incremental
  if {$design && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {[worst_slack -max] < $setup_margin} {
    trim_hold_delay $setup_margin $hold_margin
  }
  if {[worst_slack -max] < $setup_margin} {
    set ports [get_nets -quiet -of_objects [get_ports *]]
    set_dont_touch $ports
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_touch $ports
  }
  if {[worst_slack -min] < $hold_margin} {
    pad_hold $setup_margin $hold_margin
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst $changed {
    lappend touched {*}[wired_nets $inst]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
      lappend touched {*}[wired_nets $inst]
    }
  }
  puts "eco: [llength $changed] new or resized cells, [llength [lsort -unique $touched]] nets routed again"
  destroy_wires $touched
  route_again
}

# rounds until the extracted layout meets slew, capacitance, setup and hold, three at most
proc repair_rounds {design setup_margin hold_margin} {
  for {set round 1} {$round <= 3} {incr round} {
    if {[extract_round round$round $setup_margin $hold_margin]} {
      return
    }
    repair_round $design $setup_margin $hold_margin
  }
  extract_round final $setup_margin $hold_margin
}

# a partition's Liberty view gives each input one pin capacitance, its wire and first cell lumped at their largest,
# which a weak driver at the top turns into a later edge than the layout has, so the view reads hold better than the
# netlists (the views' correlation: +2.7 ps on wr3_data[68] behind an HB2xp67, on the checkout's build before this
# step); so no hold buffer drives a partition input: a buffer goes between them, beside the pin. Returns the new cells
proc buffer_block_inputs {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set weak 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match HB* [[[$driver getInst] getMaster] getName]]} {
          set weak 1
        }
      }
      if {!$weak} {
        continue
      }
      incr ::block_input_cells
      set cell [odb::dbInst_create $block $master "block_input_$::block_input_cells"]
      set wire [odb::dbNet_create $block "net_block_input_$::block_input_cells"]
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect $wire
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $wire
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend added $cell
    }
  }
  puts "eco: [llength $added] partition inputs driven by hold buffers get a $master_name"
  return $added
}
set ::block_input_cells 0

# the first cell behind each input port beside the port's pin. A Liberty view gives a port one lumped capacitance, so a
# long wire between the pin and the first cell makes the driver outside slower in the view than on the real wire, which
# reads hold a few ps better than the layout has (the views' correlation). Each such cell is placed at the pin, or at
# the nearest row beside a macro that lies under the pin, and legalized with every other cell held; the nets of the
# cells that moved are returned, to be routed again
proc place_port_cells {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set halo [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved {}
  set targets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" ||
        [llength [get_clocks -quiet [$bterm getName]]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$distance <= $max_distance * $dbu} {
      continue
    }
    # a pin on the west or east edge: the cell just inside that edge, level with the pin
    set width [[$inst getMaster] getWidth]
    set to_side [expr {min($px - [$die xMin], [$die xMax] - $px)}]
    set to_end [expr {min($py - [$die yMin], [$die yMax] - $py)}]
    if {$to_side < $to_end} {
      set x [expr {$px - [$die xMin] < [$die xMax] - $px ? [$die xMin] : [$die xMax] - $width}]
      set y [expr {$py - $row_height / 2}]
      dict set targets [$inst getName] [list $px $py [list $x] $y]
      $inst setLocation $x $y
      lappend moved $inst
      continue
    }
    # the row just inside the pin's edge, beside the macro that lies under the pin, on the side nearer the pin; a cell
    # that the legalization then takes farther away than the other side is tried there once more
    set y [expr {$py - [$die yMin] < [$die yMax] - $py ? [$die yMin] : [$die yMax] - $row_height}]
    set sides [list [expr {$px - $width / 2}]]
    foreach macro $macros {
      if {$px >= [$macro xMin] - $halo && $px <= [$macro xMax] + $halo && $y >= [$macro yMin] - $halo - $row_height &&
          $y <= [$macro yMax] + $halo} {
        set left [expr {[$macro xMin] - $halo - $width}]
        set right [expr {[$macro xMax] + $halo}]
        set sides [expr {$px - $left < $right - $px ? [list $left $right] : [list $right $left]}]
      }
    }
    set sides [lmap x $sides {expr {max([$die xMin], min($x, [$die xMax] - $width))}}]
    set x [lindex $sides 0]
    dict set targets [$inst getName] [list $px $py $sides $y]
    $inst setLocation $x $y
    lappend moved $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  # a cell that the legalization put more than max_distance from its target tries the other side of the macro
  set retried {}
  foreach inst $moved {
    lassign [dict get $targets [$inst getName]] px py sides y
    set box [$inst getBBox]
    if {[llength $sides] == 2 && abs([$box xMin] - [lindex $sides 0]) > $max_distance * $dbu} {
      $inst setLocation [lindex $sides 1] $y
      lappend retried $inst
    }
  }
  if {[llength $retried]} {
    foreach inst $moved {
      if {$inst ni $retried} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
  }
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $retried] port cells tried on the other side of their macro"
  set nets {}
  set far 0.0
  foreach inst $moved {
    lappend nets {*}[wired_nets $inst]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {$inst in $moved} {
      set pin [$bterm getBBox]
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0) +
                           abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
      set far [expr {max($far, $distance)}]
    }
  }
  puts [format "eco: %d port cells placed beside their pins, the farthest now %.1f um away" [llength $moved] $far]
  return $nets
}
