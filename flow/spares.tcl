# Spare cells for a later functional fix in metal alone. Groups of spares are
# placed on an even grid over the logic region after global placement, outside
# the macro stacks with their channels, gaps and halos, the mouths of the east
# channels and the keep-out. Every input is tied low by tie cells that drive at
# most 8 pins (the kit's fanout limit), and every output is left open.
#
# The combinational spares, the tie cells and the tie nets are dont_touch, so
# that no repair sizes, buffers or removes them. The spare flop is left free:
# a dont_touch flop stops the clock tree builder, and with its clock tied low it
# is no sink of any tree. Spares are named spare_g<group>_<kind><n>, and the
# scan check excludes a spare flop only while its output is open and its clock
# comes from a tie cell.

# kind, master and count of each spare in a group
set spare_mix {
  inv    sg13g2_inv_1     2
  invx2  sg13g2_inv_2     1
  nand   sg13g2_nand2_1   2
  nor    sg13g2_nor2_1    2
  nand3  sg13g2_nand3_1   1
  aoi    sg13g2_a21oi_1   1
  oai    sg13g2_o21ai_1   1
  mux    sg13g2_mux2_1    1
  xor    sg13g2_xor2_1    1
  flop   sg13g2_sdfrbpq_1 1
}
set spare_pitch_x 160.0
set spare_pitch_y 190.0
set tie_fanout 8

proc place_spares {} {
  global spare_mix spare_pitch_x spare_pitch_y tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set site_width [ord::microns_to_dbu 0.48]
  set row_height [ord::microns_to_dbu 3.78]
  set margin [ord::microns_to_dbu 20.0]

  # Excluded: each macro stack from the core edge past its core-side halo, and
  # the east channels' 40 um mouths, each with a margin; the keep-out, the top
  # right corner above two thirds of the die height and right of three
  # quarters of its width, with the same margin.
  set excluded {}
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} { lappend west $box } else { lappend east $box }
  }
  if {[llength $west] != 4 || [llength $east] != 4} {
    error "expected two stacks of four macros, found [llength $west] and [llength $east]"
  }
  foreach stack [list $west $east] reach [list 4.0 44.0] {
    set x0 [lindex [lsort -integer [lmap box $stack { $box xMin }]] 0]
    set x1 [lindex [lsort -integer [lmap box $stack { $box xMax }]] end]
    set y0 [lindex [lsort -integer [lmap box $stack { $box yMin }]] 0]
    set y1 [lindex [lsort -integer [lmap box $stack { $box yMax }]] end]
    set reach [ord::microns_to_dbu $reach]
    if {$x0 == [$core xMin]} {
      set x1 [expr {$x1 + $reach}]
    } else {
      set x0 [expr {$x0 - $reach}]
    }
    lappend excluded [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set keepout_x [expr {[$die xMax] * 3 / 4}]
  set keepout_y [expr {[$die yMax] - [$die yMax] / 3}]
  lappend excluded [list [expr {$keepout_x - $margin}] [expr {$keepout_y - $margin}] [$die xMax] [$die yMax]]

  # group width, to keep each group inside the core
  set group_width 0
  set pins 0
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    incr group_width [expr {$count * [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr pins $count }
    }
  }
  set ties [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
  set tie_master [$db findMaster sg13g2_tielo]
  incr group_width [expr {$ties * [$tie_master getWidth]}]
  set group_height [expr {2 * $row_height}]

  # grid points, half a pitch in from the core edges
  set pitch_x [ord::microns_to_dbu $spare_pitch_x]
  set pitch_y [ord::microns_to_dbu $spare_pitch_y]
  set points {}
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y + $group_height < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x + $group_width / 2 < [$core xMax]} {incr x $pitch_x} {
      set left [expr {$x - $group_width / 4}]
      set right [expr {$left + $group_width / 2}]
      set clear 1
      foreach box $excluded {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $y < $y1 && $y0 < $y + $group_height} { set clear 0 }
      }
      if {$clear} { lappend points [list $left $y] }
    }
  }

  set group 0
  set spares 0
  set groups {}
  foreach point $points {
    lassign $point x y
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set prefix [format "spare_g%02d" $group]
    # tie cells and their nets
    set tie_nets {}
    set cells {}
    for {set n 0} {$n < $ties} {incr n} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$n]
      set net [odb::dbNet_create $block ${prefix}_lo$n]
      [$tie findITerm L_LO] connect $net
      lappend tie_nets $net
      lappend cells $tie
    }
    # spares, half of the group on each of two rows
    set pin_count 0
    foreach {kind master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind$n]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          $iterm connect [lindex $tie_nets [expr {$pin_count / $tie_fanout}]]
          incr pin_count
        }
        lappend cells $inst
        incr spares
      }
    }
    lappend groups [list $cells $tie_nets]
    set cursor $x
    set row 0
    foreach inst $cells {
      if {$row == 0 && $cursor - $x > $group_width / 2} {
        set row 1
        set cursor $x
      }
      $inst setLocation $cursor [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }
    incr group
  }

  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[$master getType] ne "CORE"} continue
    incr logic
  }
  # supplies first, since global_connect skips dont_touch cells
  global_connect
  foreach group_cells $groups {
    lassign $group_cells cells tie_nets
    foreach inst $cells {
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} { $inst setDoNotTouch 1 }
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
  }
  puts [format "spares: %d groups of %d spares and %d tie cells, %d spares against %d logic cells (%.2f%%)" \
    $group [expr {$spares / max($group, 1)}] $ties $spares $logic [expr {100.0 * $spares / $logic}]]
  if {$spares < $logic / 100} {
    error "$spares spares are fewer than 1% of the $logic logic cells"
  }
}

place_spares
