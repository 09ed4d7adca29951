source flow/setup.tcl
source flow/rail_feeds.tcl
read_db $build_dir/2_4_scan.odb
read_constraints $func_sdc

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Cell rails join the TopMetal1 straps directly, and the straps are also the
# block's supply pins. Metal5 is used over the SRAMs alone. pdngen joins no two
# parallel layers (PDN-0179), so core Metal5 straps could meet the Metal1 rails
# only through TopMetal1, at the crossings that the rails already use, while
# taking the horizontal tracks that the statistics channels need.
#
# The regular straps stand 75.6 um apart per rail, so a rail that ends at the
# core's edge, a macro's halo or the keep-out can run up to 75.6 um beyond its
# last via stack, and a cell placed on that end draws its current along the
# rail alone. Each such end gets one more strap of its rail just inside it
# (extra_straps, from a first build of the regular grid), so that no rail end
# lies more than $rail_end_limit um beyond a via stack of its own rail.
set strap_width 2.2
set strap_pitch 75.6
proc define_grids {extra_straps} {
  global strap_width strap_pitch
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 37.8 -extend_to_boundary
  set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  foreach strap $extra_straps {
    lassign $strap net x
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -nets $net \
      -offset [format %.2f [expr {$x - $core_left}]] -number_of_straps 1 -extend_to_boundary
  }
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # The SRAM supply pins run upright on Metal4 and are crossed by dense Metal5 straps.
  define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
    -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 15.12 -offset 4.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# The regular grid alone, to find the rail ends that it leaves unfed.
define_grids {}
pdngen
set unfed [unfed_rail_ends $block $rail_end_limit]
puts "regular grid: [llength $unfed] rail ends more than $rail_end_limit um beyond a via stack of their rail"

# One strap per rail and end position, its centre 2.2 um inside the end for
# the first rail: far enough in that the via stack lies on the rail and
# pdngen takes a strap at the core's edge. A strap moves further in by 0.2 um
# steps while it comes within 3.5 um, edge to edge, of another strap, or
# within 2.0 um of a TopMetal1 obstruction (the keep-out). pdngen dropped
# straps 2.0 to 3.24 um from a strap of the other rail without a message, and
# kept them at 3.42 um; a strap 1.32 um from the keep-out got no via stacks.
# TopMetal1 spacing is 1.64 um.
set straps {}
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
set top_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal1"} {
    lappend top_obstructions [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
# x of a strap that must feed rails between rail_low and rail_high
proc clear_of {x straps rail_low rail_high} {
  global strap_width top_obstructions
  foreach other $straps {
    if {abs($x - $other) < $strap_width + 3.5} { return 0 }
  }
  set left [expr {$x - $strap_width / 2}]
  set right [expr {$x + $strap_width / 2}]
  foreach obstruction $top_obstructions {
    lassign $obstruction low high bottom top
    if {$right > $low - 2.0 && $left < $high + 2.0 && $rail_high > $bottom - 2.0 && $rail_low < $top + 2.0} {
      return 0
    }
  }
  return 1
}
set ends [dict create]
set rail_span [dict create]
foreach end $unfed {
  lassign $end net side x y distance
  set key [list $side $x]
  dict lappend ends $key $net
  if {[dict exists $rail_span $key]} {
    lassign [dict get $rail_span $key] low high
    dict set rail_span $key [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  } else {
    dict set rail_span $key [list $y $y]
  }
}
set extra_straps {}
foreach key [lsort [dict keys $ends]] {
  lassign $key side end_x
  set step [expr {$side eq "west" ? 0.2 : -0.2}]
  set x [expr {$end_x + 11 * $step}]
  foreach net [lsort -unique [dict get $ends $key]] {
    while {![clear_of $x $straps {*}[dict get $rail_span $key]]} { set x [expr {$x + $step}] }
    set x [expr {round($x * 100) / 100.0}]
    lappend extra_straps [list $net $x]
    lappend straps $x
    puts [format "extra %s strap at x = %.2f um for rail ends on the %s at x = %.2f um" \
      $net $x [expr {$side eq "west" ? "left" : "right"}] $end_x]
  }
}

pdngen -ripup
pdngen -reset
define_grids $extra_straps
pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# An extra strap feeds only rail ends. Where it crosses a rail that runs on
# past it, as in the channels between the macros, its via stack would only
# take routing tracks, so the stack is removed there: any stack more than
# $rail_end_limit um from both ends of its rail segment.
proc rail_segments {net} {
  set segments [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend segments [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $segments
}
set limit_dbu [ord::microns_to_dbu $rail_end_limit]
set removed_stacks 0
foreach strap $extra_straps {
  lassign $strap net_name x
  set net [$block findNet $net_name]
  set strap_x [ord::microns_to_dbu $x]
  set segments [rail_segments $net]
  set stack_boxes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {!([$box isVia] || [$box getWireShapeType] eq "DRCFILL")} continue
      set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($center_x - $strap_x) > [ord::microns_to_dbu 0.05]} continue
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend stack_boxes $center_y $box
    }
  }
  foreach y [dict keys $segments] {
    foreach segment [dict get $segments $y] {
      lassign $segment x0 x1
      if {$strap_x < $x0 || $strap_x > $x1} continue
      if {$strap_x - $x0 <= $limit_dbu || $x1 - $strap_x <= $limit_dbu} continue
      # the boxes of this rail's stack lie within 0.7 um of its centre line
      foreach center_y [dict keys $stack_boxes] {
        if {abs($center_y - $y) > [ord::microns_to_dbu 0.7]} continue
        foreach box [dict get $stack_boxes $center_y] { odb::dbSBox_destroy $box }
        dict unset stack_boxes $center_y
        incr removed_stacks
      }
    }
  }
}
puts "$removed_stacks via stacks of the extra straps removed where their rail runs on"

foreach strap $extra_straps {
  lassign $strap net x
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
          && abs([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) < 0.01} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "pdngen left out the $net strap at x = $x um"
  }
}
set unfed [unfed_rail_ends $block $rail_end_limit]
if {[llength $unfed]} {
  error "[llength $unfed] rail ends still lie more than $rail_end_limit um beyond a via stack, first: [lrange $unfed 0 4]"
}

# every supply pin on its net
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] supply pins are unconnected: [lrange $open_pins 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_5_pdn.odb
