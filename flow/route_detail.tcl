# Detailed routing with the fill placed first, then rounds of antenna repair.
# The fill is decap cells wherever one fits: filler_placement takes the widest
# master first, and sg13g2_fill_8 and sg13g2_fill_4 would take the gaps ahead
# of sg13g2_decap_8 (7 sites) and sg13g2_decap_4 (4 sites), so only the plain
# fill cells narrower than a decap are listed. Decaps placed before detailed
# routing passed the kit's full deck (run r23).
#
# The router's stubborn-tile passes, from about the 50th iteration on, took
# eight minutes each here without removing a marker, so each route ends at 30
# iterations and whatever is left is reported. Antennas left after routing get
# diodes in place of fill, and the touched nets are routed again.
proc route_with_antenna_repair {drc_report} {
  set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  check_placement -verbose
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3
    filler_placement $fill_cells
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
