source flow/load.tcl
load_checkpoint 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
set_voltage_domain -name CORE -power VDD -ground VSS

# the edge rows lie under the M5 pins, where no strap can reach their outer rails, so they go with their taps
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

# ECC channels, the gaps of over 10 um between bank macros
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$core xMax]) / $dbu}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set channels {}
set gaps {}
set banks [lsort -real -index 0 $banks]
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  set gap [expr {[lindex $east 0] - [lindex $west 1]}]
  if {$gap > 10.0} {
    lappend channels [lindex $west 1] [lindex $east 0]
  } elseif {$gap > 2 * $::env(MACRO_HALO)} {
    lappend gaps [lindex $west 1] [lindex $east 0]
  }
}

# rails on M1 and M2, and M6 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M5 tracks
proc on_track {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

# M5 pairs every 2.7 um outside the ECC channels
foreach {x0 x1} [concat 0.0 $channels $width] {
  set first [expr {0.3 + 2.7 * ceil(($x0 - 0.3) / 2.7)}]
  set count [expr {int(($x1 - $first - 0.252) / 2.7) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $first -number_of_straps $count
  }
}

# only four M5 pairs over each ECC channel, which routes densest, the outer ones 0.9 um inside its rows
foreach {west east} $channels {
  set first [on_track [expr {$west + $::env(MACRO_HALO) + 0.9}]]
  set last [on_track [expr {$east - $::env(MACRO_HALO) - 0.9 - 0.192}]]
  set pitch [expr {0.048 * round(($last - $first) / 3 / 0.048)}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $first -number_of_straps 4
}

# a narrow gap between bank macros has one column of rows, about 2 um wide, which the 2.7 um pairs reach at its east
# side only: the write port's input buffers and a clock buffer there fed each row over one M2 to M5 via stack and up to
# 1.8 um of rail (0.494% drop, release 1.0). A second pair at the rows' west side gives each row two stacks.
foreach {west east} $gaps {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
    -offset [on_track [expr {$west + $::env(MACRO_HALO) + 0.2}]] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over each macro, down to its M4 supply pins, twice as dense over the staging register files
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo 1.0
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# the whole M6 straps, not only their ends at the edge, are the supply pins seen by the top
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

save_checkpoint 3_grid
