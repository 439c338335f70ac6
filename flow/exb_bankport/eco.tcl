source flow/load.tcl
source flow/corners.tcl
source flow/eco.tcl
set ::clock_tree_built 1
load_checkpoint 9_route
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
global_route -start_incremental

# the static drop peaks at the staging register files, so their M5 straps are doubled between the existing pairs
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name regfiles_eco -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo 1.0
add_pdn_stripe -grid regfiles_eco -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.175
add_pdn_connect -grid regfiles_eco -layers {M4 M5}
add_pdn_connect -grid regfiles_eco -layers {M5 M6}
pdngen
global_connect

# each input port's first cell beside its pin, where the view's lumped pin capacitance holds (PORT_CELLS = 1); the top
# is laid out on the views of this layout without them (PORT_CELLS = 0) and takes the final views in its ECO stage
set port_nets {}
if {[info exists ::env(PORT_CELLS)] && $::env(PORT_CELLS)} {
  set port_nets [place_port_cells 5.0]
}

# signal wires over the register files are rerouted around the new straps
set xmin 1e12
set ymin 1e12
set xmax 0
set ymax 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
  }
}
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] >= $xmin - $halo && [$box xMin] <= $xmax + $halo && [$box yMax] >= $ymin - $halo && [$box yMin] <= $ymax + $halo} {
    lappend touched $net
  }
}
puts "eco: rerouting [llength [lsort -unique $touched]] nets over the register files"
destroy_wires [concat $touched $port_nets]
route_again

# slew misses on the extracted wires, mostly behind long hold-buffer chains, which the estimates put too low, and
# 5 ps of hold, since sign-off has read up to 2.6 ps less than this extraction on the boundary registers' inputs
repair_rounds 1 0 5
check_antennas -report_file $out/9_eco.antenna.rpt
global_connect

save_checkpoint 9_eco
