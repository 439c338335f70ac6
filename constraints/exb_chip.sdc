set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks at the top's pins
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 888
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# the logic around the top launches and captures at the latency of the unit's clock contract at this corner (Galana-EXB
# interface, section Clock contract), behind the clock pins as the chip balances its tree to them
source [expr {[info exists ::env(CLOCK_CONTRACT)] ? $::env(CLOCK_CONTRACT) : "constraints/clock_contract.tcl"}]
create_clock -name clk_outside -period $period
create_clock -name pclk_outside -period 10000
foreach clock {clk pclk} {
  set_clock_latency [contract_latency $clock $::env(CORNER)] [get_clocks ${clock}_outside]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, because the view's clock-to-output arcs are nominal. Its setup and hold arcs already carry the
# top's derates, the late one on the data and the early one on the clock for setup and the other way round for hold,
# and stay as they are, since -cell_delay leaves checks alone (the views' correlation with the netlists shows both, and
# a view written without the derates fails it by 13 to 24 ps).
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls by mode
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# port drive and load; the clock pins too, since the contract counts from an edge at the driver's input, as the
# sign-off does
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# descriptor link and core status
set link_in [get_ports {desc_valid desc_port* desc_addr*}]
set link_out [get_ports {desc_credit* core_ready}]
set_input_delay -clock clk_outside -max 578 $link_in
set_input_delay -clock clk_outside -min 0 $link_in
set_output_delay -clock clk_outside -max 578 $link_out
set_output_delay -clock clk_outside -min 0 $link_out

# ingress write beats
set_input_delay -clock clk_outside -max 400 [get_ports wr*]
set_input_delay -clock clk_outside -min 0 [get_ports wr*]

# egress streams
set_input_delay -clock clk_outside -max 444 [get_ports tx*_tready]
set_input_delay -clock clk_outside -min 0 [get_ports tx*_tready]
set stream [get_ports {tx*_tdata* tx*_tkeep* tx*_tlast tx*_tuser tx*_tvalid}]
set_output_delay -clock clk_outside -max 356 $stream
set_output_delay -clock clk_outside -min 0 $stream

# APB3
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay -clock pclk_outside -max 4000 $apb_in
set_input_delay -clock pclk_outside -min 0 $apb_in
set_output_delay -clock pclk_outside -max 4000 $apb_out
set_output_delay -clock pclk_outside -min 0 $apb_out

# scan data, with chain 35 on pclk
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 100
}
set clk_chains {}
set clk_chain_outs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_chains [get_ports [format {scan_in[%d]} $chain]]
  lappend clk_chain_outs [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay -clock clk_outside -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay -clock clk_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay -clock clk_outside -max $scan_budget $clk_chains
set_input_delay -clock clk_outside -min 0 $clk_chains
set_output_delay -clock clk_outside -max $scan_budget $clk_chain_outs
set_output_delay -clock clk_outside -min 0 $clk_chain_outs
set_input_delay -clock pclk_outside -max $scan_budget [get_ports {scan_in[35]}]
set_input_delay -clock pclk_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay -clock pclk_outside -max $scan_budget [get_ports {scan_out[35]}]
set_output_delay -clock pclk_outside -min 0 [get_ports {scan_out[35]}]

# resets: released by the chip's logic at the contract latency, as every other input, and timed to the recovery arcs of
# the view, which carry the top's clock tree. A path delay that ignores clock latency, as the top's own constraints set
# it, can't take that tree out of the arcs, so it would read the release a whole insertion delay too early. A reset's
# assertion has no hold relation to either clock.
set resets [get_ports {rst_n presetn}]
set_input_delay -clock clk_outside 0 [get_ports rst_n]
set_input_delay -clock pclk_outside 0 [get_ports presetn]
set_false_path -hold -from $resets

# clk and pclk cross only through the top's synchronizers
set core_clocks [get_clocks {clk clk_outside}]
set apb_clocks [get_clocks {pclk pclk_outside}]
set_max_delay 888 -ignore_clock_latency -from $core_clocks -to $apb_clocks
set_false_path -hold -from $core_clocks -to $apb_clocks
set_max_delay 888 -ignore_clock_latency -from $apb_clocks -to $core_clocks
set_false_path -hold -from $apb_clocks -to $core_clocks
