source flow/setup.tcl
source flow/port_reference.tcl
source flow/pin_hold.tcl
source flow/sram_far_drivers.tcl
read_db $build_dir/5_2_detail_route.odb
set ::clock_tree_built 1

# Timing repair on the routed design, with the parasitics extracted as sign-off
# extracts them. The global-route estimate read setup 0.36 ns worse than
# extraction in run r05, and repair against it left paths that sign-off
# missed, so the last repair is made here on extracted wires. The constraints
# are read on the extraction, so that their port reference is the register
# that sign-off's timing takes (read_constraints_extracted).
set ::env(EXTRACT_DB) $build_dir/5_2_detail_route.odb
set ::env(EXTRACT_SPEF) $build_dir/5_3_eco_before.spef
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract.tcl >& $build_dir/5_3_eco_extract.log
read_constraints_extracted $func_sdc $build_dir/5_3_eco_before.spef
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/route_layers.tcl
source flow/electrical.tcl
source flow/route_detail.tcl

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Placement estimates are made first so that the nets that the repair changes
# are estimated from their Steiner trees. Without them such nets took wire
# load models, which have no wire here, and a path repaired to +0.058 ns read
# -0.191 ns once routed.
estimate_parasitics -placement
read_corner_spefs $build_dir/5_3_eco_before.spef
puts "before the repair:"
report_corners

# Only the Liberty limits hold here, with margins for the wires that are
# routed again. The 0.8 ns slew of global route touched 379 cells in run r07
# where setup already met, and such a change of about 1,400 cells in run r06
# kept incremental global routing busy for half an hour. Hold buffers in front
# of the SRAM data inputs broke their 0.595 ns slew limit once routed (run
# r07), so the design is repaired again after hold.
repair_design -slew_margin 15 -cap_margin 20
# Setup is repaired by sizing, swapping, cloning and splitting loads only.
# Buffer removal stopped the repair with GRT-0703 on the routed database
# (run r13), and the buffering move strung chains of up to 23 buffers on the
# butterfly's paths, which read -0.21 ns on estimated wires and -0.71 ns once
# routed (run r13). The margins aim above the release's setup and hold
# targets, since the nets that are routed again move their slack: in run r25
# the repair stopped at setup +0.175 ns with a 0.1 ns margin, and an SRAM
# input left at +0.051 ns of hold read +0.021 ns after routing.
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -sequence "sizeup,swap,clone,split"
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 3
repair_design -slew_margin 15 -cap_margin 20
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 1
foreach corner {slow fast} {
  puts "$corner: [repair_routed_electrical $corner] pins repaired on routed wires"
}
puts "after the repair, changed nets estimated:"
report_corners

# SRAM input drivers past their pin edge go in front of the pin
# (flow/sram_far_drivers.tcl).
bring_far_sram_drivers

# Only new, resized and moved cells move: the others are locked while they are
# legalized.
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Every signal net on a new, resized or moved cell loses its wires and is
# routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed_insts $inst
  }
}
set nets [dict create]
foreach inst [lsort -unique $changed_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
# The west pins go back to release 1.0's positions, and their nets are routed
# again with the others (flow/pin_hold.tcl).
foreach net [hold_west_pins] {
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[llength [lsort -unique $changed_insts]] cells changed, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt

route_with_antenna_repair $build_dir/5_3_eco_drc.rpt
global_connect

write_db $build_dir/5_3_eco.odb
