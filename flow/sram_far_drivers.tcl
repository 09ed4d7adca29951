# Drivers of SRAM inputs on the far side of the pin edge, moved by the ECO
#
# The placement stages move an SRAM input's driver into the channel in front
# of the pin edge only when it lies in the macro's column (flow/sram_drivers.tcl).
# A driver that timing repair adds beside the column but past the pin edge, on
# the macro's side, is left there, and its wire runs round the macro: in run
# r30 a buffer at the top of the east stack, 190 um past the pin edge of
# u_stat3, drove 647.7 um of wire to A_DIN[31], where the release allows 500.
# Before the ECO's legalization such a driver is put in front of its pin, as
# the placement stages do it, whatever its column; the wire round the macro is
# then on the driver's input, where a buffer's pin and not the SRAM's takes
# its slew. Only cells whose output reaches nothing but that macro are moved.
# The ECO legalizes them with its new cells and routes their nets again.
proc bring_far_sram_drivers {} {
  set block [ord::get_db_block]
  set past [ord::microns_to_dbu 10.0]
  set moved {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins_on_top [expr {[$macro getOrient] eq "MX"}]
    set edge [expr {$pins_on_top ? [$box yMax] : [$box yMin]}]
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver isFixed]} continue
      set others 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} { incr others }
      }
      if {$others || [llength [$net getBTerms]]} continue

      lassign [$driver getLocation] x y
      set offset [expr {$pins_on_top ? $y - $edge : $edge - $y}]
      if {$offset >= -$past} continue

      lassign [$iterm getAvgXY] found pin_x pin_y
      set height [[$driver getMaster] getHeight]
      set width [[$driver getMaster] getWidth]
      set new_y [expr {$pins_on_top ? $edge + $height : $edge - 2 * $height}]
      $driver setLocation [expr {$pin_x - $width / 2}] $new_y
      puts [format "far driver: %s to %s/%s moved from (%.1f, %.1f), %.1f um past the pin edge, into its channel" \
        [$driver getName] [$macro getName] [[$iterm getMTerm] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {-$offset}]]]
      lappend moved $driver
    }
  }
  puts "far driver: [llength $moved] SRAM input drivers moved"
  return $moved
}
