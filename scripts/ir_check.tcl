set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(BUILD_DIR)

# Static drop at the typical corner, the supply being 1.2 V
define_corners typ
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
set design $::env(REPORT_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
  read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# The chip feeds the block from a TopMetal2 mesh of alternating VDD and VSS
# lines. Each rail's lines are 150 um apart, VSS offset from VDD by half that,
# and the block is fed only where a line crosses a TopMetal1 strap of its own
# rail. The limit is half of the 3% that the specification allows, the chip
# mesh taking the other half.
set mesh_pitch 150.0
set limit_pct 1.5
set supply 1.2

# Every Metal1 rail end must lie within $rail_end_limit um of a via stack to a
# strap of its own supply (flow/rail_feeds.tcl). The drop at a cell on a rail
# end beyond its last via stack depends on what the placer puts there, so the
# drop figure below alone cannot show it: run r35 read 2.30% on such an end.
source flow/rail_feeds.tcl
if {[$block findNet VDD] ne "NULL" && [$block findNet VSS] ne "NULL"} {
  if {[catch {unfed_rail_ends $block $rail_end_limit} unfed]} {
    fail "rail ends not checked: $unfed"
  } else {
    foreach end [lrange $unfed 0 19] {
      lassign $end net side x y distance
      fail [format "%s rail end on the %s at x = %.2f um, y = %.2f um lies %.2f um beyond its last via stack, limit %.1f um" \
        $net $side $x $y $distance $rail_end_limit]
    }
    if {[llength $unfed] > 20} {
      fail "[expr {[llength $unfed] - 20}] more rail ends beyond their last via stack"
    }
    puts "rail ends: [llength $unfed] more than $rail_end_limit um beyond a via stack of their rail"
  }
}

if {[$block findBTerm core_clk] ne "NULL"} {
  set ::clock_tree_built 1
  read_sdc constraints/skylark_iqc_func.sdc
  source $platform_dir/setRC.tcl
  if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }

  # The workload's switching activity is the one that the sign-off run
  # simulated and wrote for its power figure (its activity/activity.tcl),
  # which sets each pin's activity when sourced. Without it there is no
  # figure: an assumed activity read VSS 2.04% at 106 mW in run r04, against
  # 29.1 mW on the workload.
  if {![info exists ::env(REPORT_ACTIVITY)] || ![file readable $::env(REPORT_ACTIVITY)]} {
    fail "no workload activity (REPORT_ACTIVITY): run the sign-off first"
  } else {
    namespace eval ::so {}
    source $::env(REPORT_ACTIVITY)
  }
  report_power -digits 3
}

set die [$block getDieArea]
foreach rail {VDD VSS} offset [list [expr {$mesh_pitch / 2}] $mesh_pitch] voltage [list $supply 0.0] {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "no $rail net"
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set sources {}
  for {set y $offset} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $mesh_pitch}]} {
    foreach strap $straps {
      lassign $strap x low high
      if {$y > $low + 2 && $y < $high - 2} { lappend sources [format "%.3f, %.3f, 2, %.2f" $x $y $voltage] }
    }
  }
  if {![llength $sources]} {
    fail "$rail has no TopMetal1 strap under the chip mesh"
    continue
  }
  set source_file $build_dir/ir_$rail.vsrc
  set file [open $source_file w]
  puts $file [join $sources \n]
  close $file

  utl::teeStringBegin
  analyze_power_grid -net $rail -vsrc $source_file -corner typ -voltage_file $build_dir/ir_$rail.voltage.csv
  set messages [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s*([-0-9.e]+)\s*V} $messages -> drop]} {
    fail "no IR drop reported for $rail"
    continue
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "%s: %d feed points, worst static drop %.2f mV, %.2f%% of %.1f V" \
    $rail [llength $sources] [expr {1000 * $drop}] $percent $supply]
  if {$percent > $limit_pct} {
    fail [format "%s drops %.2f%%, limit %.1f%%" $rail $percent $limit_pct]
  }
}

if {$failures} {
  puts "IR check: $failures failures"
  exit 1
}
puts "IR check: pass"
