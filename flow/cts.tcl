source flow/load.tcl
source flow/corners.tcl
load_checkpoint 6_stitch
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires are routed on M5, with about a third of the resistance that the platform gives signal wires
set_wire_rc -clock -layer M5

# the tree builder balances the SRAMs' clock pins within the registers' own spread, so they stay on the tree
set cts_args {-max_skew 10}
if {$::env(CTS_SINK_CLUSTER) ne ""} {
  lappend cts_args -sink_clustering_size $::env(CTS_SINK_CLUSTER)
}
clock_tree_synthesis {*}$cts_args
source flow/scan_order.tcl

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
foreach corner {ss ff} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "cts: %s insertion at %s %.1f ps" $name $corner [mean_clock_arrival $name $corner]]
  }
}

# macro and block clock arrivals
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach corner {ss ff} {
        puts "cts: arrival at [$inst getName]/[[$iterm getMTerm] getName], $corner"
        report_arrival -scene $corner [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

# setup at SS, hold at SS and FF
repair_design
repair_timing -setup
report_checks -path_delay min -group_path_count 2000 -format end -slack_max 0 > $out/7_cts.hold_before.rpt
repair_hold -hold_margin 5 -max_buffer_percent 40

# hold in scan shift
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)
repair_hold -hold_margin 3 -max_buffer_percent 40
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# the weak hold buffers can leave a slow edge behind them
repair_design -slew_margin 20
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/7_cts.v
save_checkpoint 7_cts
