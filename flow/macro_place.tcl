source flow/setup.tcl
read_db $build_dir/2_1_floorplan.odb
read_constraints $func_sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set die_width [ord::dbu_to_microns [$die xMax]]

# Macros of each stack from the bottom. The reference pair sits on top of the
# west stack, nearest the stream pins and the capture unit.
proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}
set west_stack {}
foreach pattern {*u_fb_bank0/u_macro *u_fb_bank1/u_macro *u_ref_bank0/u_macro *u_ref_bank1/u_macro} {
  lappend west_stack [find_macro $block $pattern]
}
set east_stack {}
foreach pattern {*u_stat0/u_macro *u_stat1/u_macro *u_stat2/u_macro *u_stat3/u_macro} {
  lappend east_stack [find_macro $block $pattern]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 8} {
  error "design has $macro_count macros, the floorplan places 8"
}

# Two pairs meet top edge to top edge in each stack. The kit's SRAM layout
# ends NWell at its top edge and Metal2 0.025 um inside it (scripts/sram_edges.py),
# so abutted tops break NW.b1 and M2.b, as the kit's full deck found in release
# 1.0. The widest spacing rule between shapes at those edges is NW.b1, 1.80 um
# of PWell between NWells that may lie on different nets. The gap is rounded up
# to whole rows, which leaves the upper pair's pin edge at the same place
# against the cell rails as without it.
set row_height 3.78
set gap_rule 1.80
set gap [expr {ceil($gap_rule / $row_height) * $row_height}]
puts [format "gap between the pairs %.2f um (NW.b1 %.2f um, rounded up to whole rows)" $gap $gap_rule]

# The east stack must clear the keep-out by 10 um. Channels narrow from 80 um
# toward 70 um when the die is too low for the full stack.
set macro_height [ord::dbu_to_microns [[[lindex $east_stack 0] getMaster] getHeight]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set keepout_bottom [expr {$die_height - $die_height / 3}]
set room [expr {$keepout_bottom - 10.0 - $core_bottom - $gap}]
set channel [expr {min(80.0, floor(($room - 4 * $macro_height) / 2 / 0.42) * 0.42)}]
set stack_height [expr {4 * $macro_height + 2 * $channel + $gap}]
puts [format "fit: two thirds of the die height %.2f um, core bottom %.2f + stack %.2f + 10 um = %.2f um" \
  [expr {2 * $die_height / 3}] $core_bottom $stack_height [expr {$core_bottom + $stack_height + 10}]]
if {$channel < 70.0} {
  error [format "the macro stacks do not fit under the keep-out with 70 um channels (%.2f um short)" \
    [expr {4 * $macro_height + 140 - $room}]]
}

# A pin edge just beside a cell rail has a power via stack under some of its
# pins, which the router then cannot reach from the channel. Each channel is
# narrowed, by less than a row, until the pin edges on both its sides lie
# between 1.35 and 2.43 um above a row boundary.
proc rail_clear {y core_bottom} {
  set offset [expr {fmod($y - $core_bottom, 3.78)}]
  return [expr {$offset >= 1.35 && $offset <= 2.43}]
}
set pair [expr {2 * $macro_height}]
set lower_top [expr {$core_bottom + $macro_height}]
set channels {}
foreach edges_above {2 1} {
  set width ""
  for {set step 0} {$step < 378} {incr step} {
    set candidate [expr {$channel - 0.01 * $step}]
    set upper_bottom [expr {$lower_top + $candidate}]
    if {![rail_clear $upper_bottom $core_bottom]} continue
    if {$edges_above == 2 && ![rail_clear [expr {$upper_bottom + $pair + $gap}] $core_bottom]} continue
    set width $candidate
    break
  }
  if {$width eq ""} { error "no channel width clears the cell rails" }
  lappend channels $width
  set lower_top [expr {$lower_top + $width + $pair + $gap}]
}
lassign $channels lower_channel upper_channel
puts [format "channel widths %.2f and %.2f um" $lower_channel $upper_channel]

# Each bank pair faces its pin edges across one channel: MX, channel, R0, then
# the gap and the next pair.
proc place_stack {stack x_left x_right core_bottom macro_height lower_channel upper_channel gap} {
  set offsets [list 0.0 [expr {$macro_height + $lower_channel}] \
    [expr {2 * $macro_height + $lower_channel + $gap}] [expr {3 * $macro_height + $lower_channel + $upper_channel + $gap}]]
  set orients {MX R0 MX R0}
  foreach inst $stack offset $offsets orient $orients {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$x_left ne "" ? $x_left : $x_right - $width}]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$box xMin]}] \
      [expr {[ord::microns_to_dbu [expr {$core_bottom + $offset}]] - [$box yMin]}]
    $inst setPlacementStatus FIRM
  }
}
place_stack $west_stack [ord::dbu_to_microns [$core xMin]] "" $core_bottom $macro_height $lower_channel $upper_channel $gap
place_stack $east_stack "" [ord::dbu_to_microns [$core xMax]] $core_bottom $macro_height $lower_channel $upper_channel $gap

# Rows under the SRAMs are cut, so that no cell rail crosses their Metal1.
cut_rows

# A hard blockage covers each gap, so that no cell, decap or fill lands in it,
# and no row may reach into it.
set gap_boxes {}
foreach stack [list $west_stack $east_stack] {
  set lower_box [[lindex $stack 1] getBBox]
  set upper_box [[lindex $stack 2] getBBox]
  if {[$upper_box yMin] - [$lower_box yMax] != [ord::microns_to_dbu $gap]} {
    error "[[lindex $stack 1] getName] and [[lindex $stack 2] getName] are not $gap um apart"
  }
  odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]
  lappend gap_boxes [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach gap_box $gap_boxes {
    lassign $gap_box x0 y0 x1 y1
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      error "row [$row getName] reaches into the gap at y [ord::dbu_to_microns $y0] um"
    }
  }
}

# Logic stays out of the channels during global placement. The capture flops
# and tie cells are put there by script, and legalization may still use them.
# Each east channel carries about 270 nets of the statistics buses, more than
# its mouth has horizontal tracks once cells crowd it, so the blockage there
# reaches 40 um into the core to leave room for the wires to spread.
set mouth [ord::microns_to_dbu 40.0]
foreach stack [list $west_stack $east_stack] reach [list 0 $mouth] {
  foreach {lower upper} $stack {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$lower_box xMin] - $reach}] [$lower_box yMax] \
      [$lower_box xMax] [$upper_box yMin]]
    $blockage setSoft
  }
}

# Keep cells off the macro edges that face the core, except the top edge.
set halo [ord::microns_to_dbu 4.0]
foreach inst $west_stack {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
}
foreach inst $east_stack {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
}

# legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat $west_stack $east_stack]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} { lappend problems "$name is off the manufacturing grid" }
  }
  if {[$box yMax] > [ord::microns_to_dbu $keepout_bottom] && [$box xMax] > [ord::microns_to_dbu [expr {0.75 * $die_width}]]} {
    lappend problems "$name reaches into the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$other_box yMin] >= [$box yMax] && [$other_box yMin] - [$box yMax] < [ord::microns_to_dbu $gap_rule]} {
      lappend problems "$name lies closer than $gap_rule um below [$other getName]"
    }
  }
}
if {[llength $problems]} {
  error "illegal macro placement:\n[join [lsort -unique $problems] \n]"
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-28s %-3s (%8.2f, %8.2f) to (%8.2f, %8.2f)" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# What borders each macro edge: the nearest cell row, macro or core edge on
# that side, in um.
proc edge_clearance {box side block core macros} {
  set best ""
  set what ""
  foreach row [$block getRows] {
    set other [$row getBBox]
    lappend candidates [list row $other]
  }
  foreach macro $macros {
    set other [$macro getBBox]
    if {[$other xMin] == [$box xMin] && [$other yMin] == [$box yMin]} continue
    lappend candidates [list macro $other]
  }
  foreach candidate $candidates {
    lassign $candidate kind other
    switch $side {
      top    { set beside [expr {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax]}]
               set distance [expr {[$other yMin] - [$box yMax]}] }
      bottom { set beside [expr {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax]}]
               set distance [expr {[$box yMin] - [$other yMax]}] }
      left   { set beside [expr {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]}]
               set distance [expr {[$box xMin] - [$other xMax]}] }
      right  { set beside [expr {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]}]
               set distance [expr {[$other xMin] - [$box xMax]}] }
    }
    if {!$beside || $distance < 0} continue
    if {$best eq "" || $distance < $best} { set best $distance; set what $kind }
  }
  set to_core [dict get [list top [expr {[$core yMax] - [$box yMax]}] bottom [expr {[$box yMin] - [$core yMin]}] \
    left [expr {[$box xMin] - [$core xMin]}] right [expr {[$core xMax] - [$box xMax]}]] $side]
  if {$best eq "" || $to_core <= $best} { return [format "core edge %.2f" [ord::dbu_to_microns $to_core]] }
  return [format "%s %.2f" $what [ord::dbu_to_microns $best]]
}
foreach inst $macros {
  set box [$inst getBBox]
  set sides {}
  foreach side {bottom top left right} {
    lappend sides "$side: [edge_clearance $box $side $block $core $macros]"
  }
  puts "[$inst getName] [join $sides {, }]"
}

write_db $build_dir/2_2_macros.odb
