source flow/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
read_verilog $build_dir/1_synth.v
link_design skylark_iqc
read_constraints $func_sdc

set block [ord::get_db_block]
proc cell_area {block} {
  set standard 0.0
  set macro 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } else {
      set standard [expr {$standard + $area}]
    }
  }
  return [list $standard $macro]
}
# Buffers from technology mapping are removed and left to repair, so the area
# that sizes the die is the logic alone.
lassign [cell_area $block] mapped_area macro_area
remove_buffers
lassign [cell_area $block] cell_area macro_area
puts [format "cell area %.0f um2 (%.0f with mapping buffers), macro area %.0f um2" \
  $cell_area $mapped_area $macro_area]

# The outline was fixed at RTL freeze. It gave 52% of the core less the
# keep-out at 1.4:1 for the frozen netlist (specification, Floorplan); the
# keep-out is a quarter of the die width by a third of its height in the
# northeast corner.
set die_width 2069.28
set die_height 1477.98
set margin_x 10.08
set margin_y 11.34
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Track pitches follow the cell grid. The platform's own tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# keep-out for the fuse bank
set keepout_x [expr {$die_width - $die_width / 4}]
set keepout_y [expr {$die_height - $die_height / 3}]
set tech [ord::get_db_tech]
set keepout [list [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
lassign $keepout keepout_xl keepout_yl

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_yl || [$box xMax] <= $keepout_xl} continue
  set site [$row getSite]
  set sites [expr {($keepout_xl - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

puts [format "die %.2f x %.2f um, core %.2f x %.2f um, keep-out from (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $keepout_x $keepout_y]
puts [format "utilization %.1f%% of the core less the keep-out" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height \
    - ($die_width - $keepout_x - $margin_x) * ($die_height - $keepout_y - $margin_y))}]]

write_db $build_dir/2_1_floorplan.odb
