set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 888
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# test controls by mode
if {$mode eq "shift"} {
  # shift with both test controls high
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # functional use and memory test with both test controls low
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
set test_sel [get_pins {u_mbist.test_sel$_DFF_P_/QN}]
if {$mode eq "func"} {
  # the BIST's test_sel register selects the test side of every wrapper; its QN holds the complement, so test_sel is 0
  set_case_analysis 1 $test_sel
} elseif {$mode eq "mbist"} {
  # the same register holds test_sel at 1, so that only the test paths into the macros are timed
  set_case_analysis 0 $test_sel
}

# port drive and load
set inputs [all_inputs -no_clocks]
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress write beats on the outer edge, with the unit's budget and what the top's clock path adds to it
set_input_delay {*}$outside -max 440 [get_ports {wr_valid wr_first wr_addr* wr_data*}]
set_input_delay {*}$outside -min -29 [get_ports {wr_valid wr_first wr_addr* wr_data*}]

# egress stream on the outer edge, the same way
set_input_delay {*}$outside -max 484 [get_ports tx_tready]
set_input_delay {*}$outside -min -26 [get_ports tx_tready]
set_output_delay {*}$outside -max 356 [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tuser* tx_tvalid}]
set_output_delay {*}$outside -min -16 [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tuser* tx_tvalid}]

# inner edge, where the spine keeps 0.65 of the period outside the partition (0.65 x 888 = 577 ps) and its registers
# launch no earlier than 21 ps after the partition's own, and capture up to 14 ps before
set inner_in [get_ports {rst_n port_id* core_ready rd_phase rd_valid rd_addr* rot_in_data* rot_in_tag* cfg_thr* bist_start}]
set inner_out [get_ports {rot_out_data* rot_out_tag* stage_credit ecc_corr* ecc_uncorr* wr_error bist_busy bist_fail bp_ready}]
set_input_delay {*}$outside -max 577 $inner_in
set_input_delay {*}$outside -min 21 $inner_in
set_output_delay {*}$outside -max 577 $inner_out
set_output_delay {*}$outside -min 14 $inner_out

# scan ports with 4 ns of the 10 ns period in shift and the inner edge's 577 ps in the other modes
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 577
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
