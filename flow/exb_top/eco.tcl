source flow/load.tcl
source flow/corners.tcl
source flow/eco.tcl
set ::clock_tree_built 1
load_checkpoint 9_route
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# both levels' branches aimed at the clock contract and at each other, then the top's registers at the partitions'
# mean register arrival and both through the trunk at the contract, before the repairs, which then see the final tree
source flow/clock_balance.tcl
set latency_tables [dict create ss [block_latency_table $::env(BLOCK_LATENCY_SS) clk] \
  ff [block_latency_table $::env(BLOCK_LATENCY_FF) clk]]
extract_round balance0 0 0
source constraints/clock_contract.tcl
aim_branches clk $latency_tables {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
balance_clock clk $latency_tables {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} 2
aim_trunk clk $latency_tables {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
delay_to_contract pclk BUFx2_ASAP7_75t_L 6

# each input port's first cell beside its pin, where the top's view lumps the wire between them into the pin's
# capacitance (the APB and descriptor inputs on the west edge, whose first cells lay up to 79 um inside); the repairs
# below then see the moved cells
global_route -start_incremental
destroy_wires [place_port_cells 5.0]
route_again

# no hold buffer drives a partition input, since the partition's view lumps the pin's wire and first cell for its driver
proc block_inputs_round {label} {
  set cells [buffer_block_inputs BUFx2_ASAP7_75t_L]
  if {[llength $cells]} {
    place_and_route_cells $cells
    extract_round $label 6 8
  }
}
block_inputs_round block_inputs

# the estimates of the earlier stages put the top's clock latency about 40 ps above the extracted one, so the last
# setup and hold misses are repaired on the extracted wires; design repair stays off, because over the partitions it
# buffers some 1,800 nets that no limit asks for, and the margins cover the 4 ps of setup and 6 ps of hold by which
# the sign-off read worse than this extraction
repair_rounds 0 6 8

# the descriptor link's inputs are budgeted from the mean clock arrival of the registers: at the top that is the mean
# of the top's own registers, in the whole unit that of all of them, which lies up to 20 ps later (flat timing), so
# surplus hold delay on paths under 25 ps of setup is trimmed where hold keeps its margin of 8 ps
# a delay cell of the smallest size on such a path is taken out, its loads joined to its input net, where the
# endpoint's hold slack exceeds the margin by 15 ps, about the cell's delay at FF; hold is then checked again
set dropped_nets {}
proc drop_hold_delay {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
    if {[get_property [get_property $path_end endpoint] slack_min] < $hold_margin + 15} {
      continue
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match HB1xp67_* [get_property [get_lib_cells -of_objects $inst] name]]} {
        continue
      }
      set db_inst [$block findInst [get_full_name $inst]]
      set in_net [[$db_inst findITerm A] getNet]
      set out_net [[$db_inst findITerm Y] getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
        continue
      }
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $db_inst} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $db_inst
      odb::dbNet_destroy $out_net
      lappend ::dropped_nets $in_net
      incr count
      break
    }
  }
  puts "eco: $count delay cells taken out"
  if {[worst_slack -min] < $hold_margin} {
    pad_hold 6 $hold_margin
  }
}

proc trim_round {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  trim_hold_delay $setup_margin $hold_margin
  set ::dropped_nets {}
  if {[worst_slack -max] < $setup_margin} {
    drop_hold_delay $setup_margin $hold_margin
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
  set touched $::dropped_nets
  foreach inst $changed {
    lappend touched {*}[wired_nets $inst]
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] ne [$inst getLocation]} {
      lappend touched {*}[wired_nets $inst]
    }
  }
  puts "eco: trim, [llength $changed] resized cells, [llength [lsort -unique $touched]] nets routed again"
  destroy_wires $touched
  route_again
}
# each round steps a delay cell down one size at most, so up to four rounds
for {set round 1} {$round <= 4 && [worst_slack -max] < 25} {incr round} {
  set trimmed_before [worst_slack -max]
  trim_round 25 8
  extract_round trim$round 6 8
  if {[worst_slack -max] <= $trimmed_before} {
    break
  }
}
block_inputs_round block_inputs_last
global_connect

save_checkpoint 9_eco
