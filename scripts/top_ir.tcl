set out $::env(IR_OUT)
file mkdir $out

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# the kit's wire resistance, with the extraction rules' values for M8 and M9, which the platform leaves out
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the top's own cells at an activity of 0.5 as a stand-in for the virus run, and each partition at the power of its own
# sign-off run on the virus workload
set_power_activity -global -activity 0.5 -duty 0.5
set partition_w [expr {$::env(IR_PARTITION_MW) * 1e-3}]
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_w
    incr partitions
  }
}
if {$partitions != 8} {
  error "top_ir: $partitions partitions found, 8 expected"
}
report_power

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_VSRC_$net) -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.error.txt
}
