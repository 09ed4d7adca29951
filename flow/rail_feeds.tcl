# Rail ends that lie beyond the last via stack of their rail.
#
# A Metal1 cell rail is fed only where a via stack joins it to a strap of its
# own supply. A cell on the stretch between a rail's end and its last via
# stack draws its current along the 0.44 um rail alone, which the grid's
# spacing does not bound. unfed_rail_ends gives, for each rail segment of VDD
# and VSS, every end that lies more than `limit` um from the nearest via stack
# on that segment (and every segment with none), as
# {net west|east end_x rail_y distance}, in microns. The power-grid stage adds
# a strap at each such end, and the IR check fails on any that remains.
set rail_end_limit 10.0

proc unfed_rail_ends {block limit} {
  set unfed {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no $net_name net"
    }
    set rails {}
    set stacks [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[[$via getBottomLayer] getName] ne "Metal1"} continue
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend stacks $y [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {![llength $rails]} {
      error "$net_name has no Metal1 rails"
    }
    foreach rail $rails {
      lassign $rail x0 x1 y
      set xs {}
      if {[dict exists $stacks $y]} {
        foreach x [dict get $stacks $y] {
          if {$x >= $x0 && $x <= $x1} { lappend xs $x }
        }
      }
      set rail_y [ord::dbu_to_microns $y]
      if {![llength $xs]} {
        set length [ord::dbu_to_microns [expr {$x1 - $x0}]]
        lappend unfed [list $net_name west [ord::dbu_to_microns $x0] $rail_y $length]
        lappend unfed [list $net_name east [ord::dbu_to_microns $x1] $rail_y $length]
        continue
      }
      set xs [lsort -integer $xs]
      set west [ord::dbu_to_microns [expr {[lindex $xs 0] - $x0}]]
      set east [ord::dbu_to_microns [expr {$x1 - [lindex $xs end]}]]
      if {$west > $limit} { lappend unfed [list $net_name west [ord::dbu_to_microns $x0] $rail_y $west] }
      if {$east > $limit} { lappend unfed [list $net_name east [ord::dbu_to_microns $x1] $rail_y $east] }
    }
  }
  return $unfed
}
