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

# each partition at the power of its own sign-off run on the virus workload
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

# the top's own cells at the power that the sign-off's virus run lists for each instance, else at an activity of 0.5
set_power_activity -global -activity 0.5 -duty 0.5
report_power
if {[info exists ::env(IR_INSTANCE_POWER)] && $::env(IR_INSTANCE_POWER) ne ""} {
  array set listed {}
  set table [open $::env(IR_INSTANCE_POWER)]
  gets $table header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "top_ir: $::env(IR_INSTANCE_POWER) has no instance and total_w columns"
  }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set listed([lindex $fields 0]) [lindex $fields end]
  }
  close $table
  set cells 0
  set missing 0
  set cells_w 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists listed($name)]} {
      incr missing
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $listed($name)
    set cells_w [expr {$cells_w + $listed($name)}]
    incr cells
  }
  if {$missing > 0} {
    error "top_ir: $missing of the top's cells have no power in $::env(IR_INSTANCE_POWER)"
  }
  puts [format "top_ir: %d of the top's cells at the virus run's instance power, %.2f mW" $cells [expr {$cells_w * 1e3}]]
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_VSRC_$net) -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.error.txt
}
