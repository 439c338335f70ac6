source flow/load.tcl
load_checkpoint 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps as scripts/bumps.py wrote them for this die
source flow/exb_top/bumps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
if {abs($die_w - [lindex $bump_die 0]) > 0.001 || abs($die_h - [lindex $bump_die 1]) > 0.001} {
  error "die is $die_w x $die_h um, bumps were written for $bump_die: run scripts/bumps.py again"
}
array set straps {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump column row name x y under
  lappend straps($name) {*}$under
}

# the rows on the north and south die edges lie under the M5 ports, where no strap reaches their outer rails, so they
# go with their taps
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
}

# rails, M5 and M6 straps in the spine and channels as in the partitions
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 onto the M6 straps in the spine and channels, and M8 across
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# M9 over the whole die, VSS and VDD alternating at the layer's widest, on a pitch that divides the bump pitch, so
# that every pad covers three straps of its own rail. The drop reads highest at the partitions' centre lines, where
# M9 carries the current from the M8 straps towards the bump rows. Both rails go in one stripe, ground first: the
# grid generator dropped every strap of a second stripe 1.125 um from the first's.
set first [lindex [lsort -real $straps(VSS)] 0]
while {$first - $bump_strap_pitch - $bump_strap_width / 2.0 >= 1.0} {
  set first [expr {$first - $bump_strap_pitch}]
}
set spacing [expr {$bump_strap_pitch / 2.0 - $bump_strap_width}]
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $spacing -pitch $bump_strap_pitch -offset $first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches keep the V6 and V8 arrays at the deck's spacing, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, whose M6 straps are their supply pins, under M7 straps eight times as dense as elsewhere
# the top routes hardly any signal over them, and the drop reads highest where M7 takes a partition's current
# the halo keeps the top's own M5 and M6 straps 1 um off the partitions' edge pins and wires
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BLOCK_NAME) -halo 1.0
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen -dont_add_pins

# a supply pin on each of its rail's three M9 straps under each bump pad
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach {name type} {VDD POWER VSS GROUND} {
  if {[$block findBTerm $name] eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
  }
}
set half [expr {$bump_strap_width / 2.0}]
foreach bump $bumps {
  lassign $bump column row name x y under
  foreach strap $under {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $m9 [expr {round(($strap - $half) * $dbu)}] [expr {round(($y - $bump_pad / 2.0) * $dbu)}] \
      [expr {round(($strap + $half) * $dbu)}] [expr {round(($y + $bump_pad / 2.0) * $dbu)}]
    $bpin setPlacementStatus FIRM
  }
}

save_checkpoint 3_grid
