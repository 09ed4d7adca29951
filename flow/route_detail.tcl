# Detailed routing with the fill placed first, then rounds of antenna repair.
# The fill is decap cells wherever one fits: filler_placement takes the widest
# master first, and sg13g2_fill_8 and sg13g2_fill_4 would take the gaps ahead
# of sg13g2_decap_8 (7 sites) and sg13g2_decap_4 (4 sites), so only the plain
# fill cells narrower than a decap are listed. Decaps placed before detailed
# routing passed the kit's full deck (run r23). The channels in front of the
# SRAM pins take plain fill only, as the floorplan keeps decaps out of them.
#
# The router's stubborn-tile passes, from about the 50th iteration on, took
# eight minutes each here without removing a marker, so each route ends at 30
# iterations and whatever is left is reported. Antennas left after routing get
# diodes in place of fill, and the touched nets are routed again.
proc place_fill {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set channels {}
  foreach lower $macros {
    set next ""
    foreach upper $macros {
      if {[$lower xMin] == [$upper xMin] && [$upper yMin] >= [$lower yMax]
          && ($next eq "" || [$upper yMin] < $next)} {
        set next [$upper yMin]
      }
    }
    if {$next ne "" && $next - [$lower yMax] > [ord::microns_to_dbu 10.0]} {
      lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] $next]
    }
  }
  if {[llength $channels] != 4} {
    error "found [llength $channels] channels between the SRAMs, expected 4"
  }

  # filler_placement ignores fill that is already placed, so each decap in a
  # channel is replaced by plain fill cells of the same width
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  set db [ord::get_db]
  set plain {sg13g2_decap_8 {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} sg13g2_decap_4 {sg13g2_fill_4}}
  set removed 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $plain $master_name]} continue
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        set name [$inst getName]
        set orient [$inst getOrient]
        set x [$box xMin]
        set y [$box yMin]
        odb::dbInst_destroy $inst
        set part 0
        foreach fill_name [dict get $plain $master_name] {
          set fill [odb::dbInst_create $block [$db findMaster $fill_name] ${name}_plain$part]
          $fill setOrient $orient
          $fill setLocation $x $y
          $fill setPlacementStatus PLACED
          incr x [[$fill getMaster] getWidth]
          incr part
        }
        incr removed
        break
      }
    }
  }
  puts "fill: $removed decaps in the channels replaced by plain fill"
}

proc route_with_antenna_repair {drc_report} {
  place_fill
  check_placement -verbose
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3
    place_fill
    detailed_route {*}$route_args
    incr rounds
  }
  if {[check_antennas]} {
    error "antenna violations remain after $rounds rounds of repair"
  }
  if {![design_is_routed]} {
    error "design has unrouted nets"
  }
}
