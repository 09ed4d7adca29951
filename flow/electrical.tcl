# Slew and capacitance limits on the routed design.
#
# A buffer that repair placed on the far side of a macro from the pin that it
# drives gets a routed wire several times its Steiner length: in run r09
# u_stat3/wire7535 sat above u_stat3 and reached A_DIN[41] on the macro's
# lower edge over 1,317 um of wire, 0.791 ns of slew against the macro's
# 0.595 ns. repair_design estimates such a net from its Steiner tree and
# counted it as repaired, so the misses that remain on the extracted wires are
# read from report_check_types and repaired here.

# Pins over their limits at one corner, as {kind pin value limit}. A line of
# the report that is neither a heading nor a violator stops the stage.
proc electrical_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner $corner -digits 4
  set text [sta::redirect_string_end]
  set result {}
  set kind ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {$line eq "max slew"} { set kind slew; continue }
    if {$line eq "max capacitance"} { set kind capacitance; continue }
    if {[regexp {^Pin\s+Limit\s} $line] || [regexp {^-+$} $line]} continue
    if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      lappend result [list $kind $pin $value $limit]
      continue
    }
    error "unread line in report_check_types: '$line'"
  }
  return $result
}

proc report_electrical {corner} {
  set violators [electrical_violators $corner]
  puts "$corner: [llength $violators] pins over their slew or capacitance limits"
  foreach v $violators {
    lassign $v kind pin value limit
    puts "  $kind $pin $value (at most $limit)"
  }
  return [llength $violators]
}

# A load pin over its slew limit gets a buffer beside it, outside the macro
# that it belongs to, so that the long wire ends on a cell input, whose limit
# is four times the macro's. A driver over its limit takes the next drive
# strength of its cell.
proc repair_routed_electrical {corner} {
  set block [ord::get_db_block]
  set count 0
  foreach v [electrical_violators $corner] {
    lassign $v kind name value limit
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "pin $name not found" }
    if {$kind eq "slew" && [get_property $pin direction] eq "input"} {
      set iterm [$block findITerm $name]
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "pin $name has no shape" }
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set step [ord::microns_to_dbu 4]
        set edges [list \
          [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
          [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
          [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
          [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
        set best ""
        foreach {distance point} $edges {
          if {$best eq "" || $distance < $best} { set best $distance; lassign $point x y }
        }
      }
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_electrical_$count -net_name eco_electrical_net_$count
      puts "buffer beside $name ($kind $value, at most $limit)"
    } else {
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*)_([0-9]+)$} $cell -> base drive]} { error "no drive strength in $cell ($name)" }
      set bigger ""
      foreach strength {2 4 8 16} {
        if {$strength > $drive && [llength [get_lib_cells -quiet */${base}_$strength]]} {
          set bigger ${base}_$strength
          break
        }
      }
      if {$bigger eq ""} { error "no stronger cell than $cell for $name ($kind $value, at most $limit)" }
      replace_cell [get_full_name $inst] $bigger
      puts "[get_full_name $inst] from $cell to $bigger ($kind $value at $name, at most $limit)"
    }
    incr count
  }
  return $count
}
