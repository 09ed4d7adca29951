source flow/setup.tcl
read_db $build_dir/2_2_macros.odb
read_constraints $func_sdc

set block [ord::get_db_block]
set die [$block getDieArea]

# ports by interface, in bus order
proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
set west_ports [ports_matching $block {ref_valid ref_i* ref_q* fb_valid fb_i* fb_q* corr_valid corr_index* corr_i* corr_q*}]
set south_ports [ports_matching $block {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq
  cfg_clk cfg_rst_n core_clk core_rst_n scan_en test_mode scan_in* scan_out*}]
set planned [concat $west_ports $south_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $planned} { error "port [$bterm getName] has no planned edge" }
}

# West edge above the west stack, south edge between the stacks
set west_top 0
set east_left [$die xMax]
set west_right 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMax] / 2} {
    set west_top [expr {max($west_top, [$box yMax])}]
    set west_right [expr {max($west_right, [$box xMax])}]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
  }
}

# Pins are spread evenly over each region on the routing tracks, in interface
# order from the top of the west edge and from the west end of the south edge.
# A pin is 0.8 um long, so that a pin the router does not extend still meets the
# 0.144 um2 minimum area of Metal2 and Metal3 (M2.d markers in run r04).
suppress_message PPL 70
set clearance [ord::microns_to_dbu 20.0]
set west_low [expr {$west_top + $clearance}]
set west_high [expr {[$die yMax] - $clearance}]
set west_step [expr {($west_high - $west_low) / ([llength $west_ports] - 1)}]
set track_y [ord::microns_to_dbu 0.42]
foreach name $west_ports {
  set y [expr {round(($west_high - $west_step * [lsearch -exact $west_ports $name]) / double($track_y)) * $track_y}]
  place_pin -pin_name $name -layer Metal3 -location [list 0.3 [ord::dbu_to_microns $y]] \
    -pin_size {0.8 0.2} -force_to_die_boundary
}
set south_low [expr {$west_right + $clearance}]
set south_high [expr {$east_left - $clearance}]
set south_step [expr {($south_high - $south_low) / ([llength $south_ports] - 1)}]
set track_x [ord::microns_to_dbu 0.48]
foreach name $south_ports {
  set x [expr {round(($south_low + $south_step * [lsearch -exact $south_ports $name]) / double($track_x)) * $track_x}]
  place_pin -pin_name $name -layer Metal2 -location [list [ord::dbu_to_microns $x] 0.3] \
    -pin_size {0.2 0.8} -force_to_die_boundary
}
puts [format "west pins from %.2f to %.2f um, south pins from %.2f to %.2f um" \
  [ord::dbu_to_microns $west_low] [ord::dbu_to_microns $west_high] \
  [ord::dbu_to_microns $south_low] [ord::dbu_to_microns $south_high]]

write_db $build_dir/2_3_pins.odb
