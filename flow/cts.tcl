source flow/load.tcl
source flow/corners.tcl
load_checkpoint 6_stitch
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires are routed on M5, with about a third of the resistance that the platform gives signal wires
set_wire_rc -clock -layer M5

# the tree builder balances the SRAMs' clock pins within the registers' own spread, so they stay on the tree
clock_tree_synthesis -max_skew 10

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

# the platform bars the fractional sizes, but the LVT hold buffers pad hold with a third of the cells; the tree keeps to whole sizes
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# setup at SS, hold at SS and FF
repair_design
repair_timing -setup
source flow/port_setup.tcl
report_checks -path_delay min -group_path_count 2000 -format end -slack_max 0 > $out/7_cts.hold_before.rpt
repair_timing -hold -hold_margin 5 -max_buffer_percent 40

# ports wired straight through to the top's ports get extra hold margin for the skew between the top's registers and
# the partition's, which the top can't pad on those nets; the constraints are read again after the repair
if {[info exists ::env(PORT_HOLD_MARGINS)] && $::env(PORT_HOLD_MARGINS) ne ""} {
  set reference [at_mean_arrival clk]
  foreach {pattern margin} $::env(PORT_HOLD_MARGINS) {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
      set_input_delay -min -$margin {*}$reference $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -min -$margin {*}$reference $outputs
    }
  }
  repair_timing -hold -hold_margin 5 -max_buffer_percent 40
  read_sdc $::env(SDC_FILE)
}

# hold in scan shift
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)
repair_timing -hold -hold_margin 3 -max_buffer_percent 40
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
