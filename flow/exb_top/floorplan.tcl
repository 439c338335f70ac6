source flow/load.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $out/synth/$design.v
link_design $design
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline of four partition columns, the spine between the rows and a 2:1 die
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part [$db findMaster $::env(BLOCK_NAME)]
set part_w [expr {double([$part getWidth]) / $dbu}]
set part_h [expr {double([$part getHeight]) / $dbu}]
set channel $::env(CHANNEL)
set margin $::env(WEST_MARGIN)
set row 0.27
set edge [expr {$::env(EDGE_ROWS) * $row}]
set die_h [expr {$row * ceil((4 * $part_w + 3 * $channel + 2 * $margin) / 2.0 / $row) + 2 * $edge}]
set die_w [expr {2 * $die_h}]
set margin [expr {($die_w - 4 * $part_w - 3 * $channel) / 2.0}]
set spine [expr {$die_h - 2 * $part_h - 2 * $edge}]
puts "outline: die $die_w x $die_h um, partitions $part_w x $part_h um, spine $spine um, edge strips $edge um, west margin $margin um"
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# bank b north and bank b + 4 mirrored south of it, so every inner edge faces the spine
# the strips of rows between the outer edges and the die edge hold the write and stream ports' buffers and hold delay
for {set b 0} {$b < 4} {incr b} {
  set x [expr {0.048 * round(($margin + $b * ($part_w + $channel)) / 0.048)}]
  place_macro -macro_name "g_bp\[$b\].u_bp" -location "$x [expr {$die_h - $edge - $part_h}]" -orientation R0 -exact
  place_macro -macro_name "g_bp\[[expr {$b + 4}]\].u_bp" -location "$x $edge" -orientation MX -exact
}

# outer-edge ports on the die edge straight across the strip from the partition pins they feed
foreach port [get_ports {wr* tx*}] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMin] > $die_h * $dbu / 2 ? $die_h : 0.0}]
      place_pin -pin_name $name -layer M5 -location "$x $y" -force_to_die_boundary
    }
  }
}

# west edge within the spine, on M4 and M6, the core clock at the centre line
set mid [expr {$die_h / 2.0}]
place_pin -pin_name clk -layer M4 -location "0 $mid" -force_to_die_boundary
set west {}
foreach pattern {desc_* core_ready apb_* pclk rst_n presetn scan_*} {
  foreach port [get_ports $pattern] {
    lappend west [get_full_name $port]
  }
}
set west [lsort -dictionary -unique $west]
set low [expr {$edge + $part_h + 4.0}]
set step [expr {($spine - 8.0) / [llength $west]}]
set y [expr {$low + $step / 2}]
set index 0
foreach name $west {
  if {abs($y - $mid) < 0.5} {
    set y [expr {$y + 1.0}]
  }
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_pin -pin_name $name -layer $layer -location "0 $y" -force_to_die_boundary
  set y [expr {$y + $step}]
  incr index
}

# taps every TAP_DISTANCE um, no rows within MACRO_HALO of a partition
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_checkpoint 2_floorplan
