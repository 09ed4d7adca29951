# West pins at the positions of release 1.0
#
# The pin stage spreads the west pins from 20 um above the west SRAM stack's
# top to 20 um below the die's top. Parting the SRAMs raised that top by one
# row (3.78 um), so the pin stage now puts the west pins up to 3.78 um above
# release 1.0's positions. Moving them back at the pin stage changes the whole
# placement (run r29 lost 0.18 ns of setup and broke the chip-mesh IR limit),
# so the ECO stage moves them on the routed design instead, where only the nets
# of the moved pins are routed again. A pin is redrawn exactly as the pin
# stage draws it: Metal3, 0.8 x 0.2 um, on a 0.42 um track.
#
# The slots are those of the pin stage (flow/pin_place.tcl): one for each
# match of each pattern in this order, each pattern's matches in dictionary
# order, and a port takes its first slot. corr_i* also matches the five
# corr_index bits, so five slots after corr_i[15] stay empty, in release 1.0
# as here. The pin stage places those five bits a second time at their first
# slot, and they end one track (0.42 um) above it, in release 1.0's layout and
# in those of runs r28 and r29 alike. Before any pin moves, the slots counted
# from this layout's stack top must give every west pin its present position,
# and after the move every pin must stand at its new one, or the stage stops.
set ::west_pin_patterns {ref_valid ref_i* ref_q* fb_valid fb_i* fb_q* corr_valid corr_index* corr_i* corr_q*}

# y of each west pin in dbu, for pins spread from low to high
proc west_pin_rows {block low high} {
  set slots {}
  foreach pattern $::west_pin_patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "pin hold: no port matches $pattern" }
    lappend slots {*}[lsort -dictionary $matched]
  }
  set step [expr {($high - $low) / ([llength $slots] - 1)}]
  set track_y [ord::microns_to_dbu 0.42]
  set rows [dict create]
  foreach name $slots {
    if {[dict exists $rows $name]} continue
    set index [lsearch -exact $slots $name]
    set y [expr {round(($high - $step * $index) / double($track_y)) * $track_y}]
    if {[llength [lsearch -all -exact $slots $name]] > 1} {
      incr y $track_y
    }
    dict set rows $name $y
  }
  return $rows
}

# Moves the west pins to release 1.0's positions, and returns the nets whose
# pins moved. Each moved pin is disconnected and connected again, so that
# incremental global routing takes its net.
proc hold_west_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set west_top 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMax] / 2} {
      set west_top [expr {max($west_top, [$box yMax])}]
    }
  }
  set clearance [ord::microns_to_dbu 20.0]
  set high [expr {[$die yMax] - $clearance}]
  set now [west_pin_rows $block [expr {$west_top + $clearance}] $high]
  set held [west_pin_rows $block [expr {$west_top - [ord::microns_to_dbu 3.78] + $clearance}] $high]

  set west 0
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] != [$die xMin]} continue
    incr west
    set name [$bterm getName]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $now $name] || [dict get $now $name] != $y} {
      error "pin hold: west pin $name at [ord::dbu_to_microns $y] um is not where the pin stage puts it"
    }
  }
  if {$west != [dict size $now]} {
    error "pin hold: $west pins on the west edge, [dict size $now] west ports"
  }

  set moved {}
  dict for {name y} $held {
    if {$y == [dict get $now $name]} continue
    place_pin -pin_name $name -layer Metal3 -location [list 0.3 [ord::dbu_to_microns $y]] \
      -pin_size {0.8 0.2} -force_to_die_boundary
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    if {([$box yMin] + [$box yMax]) / 2 != $y} {
      error "pin hold: $name placed at [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] um, not at [ord::dbu_to_microns $y] um"
    }
    $bterm disconnect
    $bterm connect $net
    puts [format "pin hold: %s from %.2f to %.2f um" $name \
      [ord::dbu_to_microns [dict get $now $name]] [ord::dbu_to_microns $y]]
    lappend moved $net
  }
  puts "pin hold: [llength $moved] of $west west pins moved"
  return $moved
}
