source flow/setup.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}
proc overlaps {box xl yl xh yh} {
  return [expr {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]}]
}

# design
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die xMax]
set die_height [$die yMax]
puts "checking $design, die [um $die_width] x [um $die_height] um"

# outline 1.4:1
set aspect [expr {double($die_width) / $die_height}]
if {abs($aspect - 1.4) > 0.01} {
  fail [format "die aspect %.3f, planned 1.4" $aspect]
}

# keep-out: northeast quarter of the width by third of the height
set keepout [list [expr {$die_width - $die_width / 4}] [expr {$die_height - $die_height / 3}] $die_width $die_height]
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} { fail "row [$row getName] enters the keep-out" }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} { fail "instance [$inst getName] lies in the keep-out" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$keepout]} {
        fail "[$net getName] has grid or wire shapes in the keep-out"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [overlaps $shape {*}$keepout]} {
        fail "[$net getName] is routed through the keep-out"
        break
      }
    }
  }
}

# macro stacks
set west_stack {}
set east_stack {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *512x32* [[$inst getMaster] getName]]} {
    lappend west_stack $inst
  } else {
    lappend east_stack $inst
  }
}
proc by_bottom {stack} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stack]
}
set stack_top 0
foreach side {west east} stack [list [by_bottom $west_stack] [by_bottom $east_stack]] {
  if {[llength $stack] != 4} {
    fail "$side stack holds [llength $stack] macros, planned 4"
    continue
  }
  set edge [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  set previous ""
  foreach inst $stack orient {MX R0 MX R0} gap {0 channel row channel} {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], planned $orient" }
    if {($side eq "west" && [$box xMin] != $edge) || ($side eq "east" && [$box xMax] != $edge)} {
      fail "$name is not flush with the core's $side edge"
    }
    if {$previous eq ""} {
      if {[$box yMin] != [$core yMin]} { fail "$name does not sit on the core's bottom edge" }
    } else {
      set space [expr {[$box yMin] - [[$previous getBBox] yMax]}]
      if {$gap eq "channel" && ($space < [ord::microns_to_dbu 70] || $space > [ord::microns_to_dbu 80])} {
        fail "channel below $name is [um $space] um, planned 70 to 80 um"
      } elseif {$gap eq "row" && $space != [ord::microns_to_dbu 3.78]} {
        fail "$name is [um $space] um from the macro below, planned one row (3.78 um)"
      }
    }
    set previous $inst
  }
  set top [[[lindex $stack end] getBBox] yMax]
  if {$side eq "east" && $top + [ord::microns_to_dbu 10] > [lindex $keepout 1]} {
    fail "east stack top at [um $top] um is within 10 um of the keep-out at [um [lindex $keepout 1]] um"
  }
  if {$side eq "west"} {
    set west_top $top
    set west_right [[[lindex $stack 0] getBBox] xMax]
  } else {
    set east_left [[[lindex $stack 0] getBBox] xMin]
  }
}

# pin sides per interface
set west_patterns {ref_* fb_* corr_*}
set south_patterns {reg_* core_clk core_rst_n cfg_clk cfg_rst_n scan_en test_mode scan_in* scan_out*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { fail "supply pin $name on $layer, planned TopMetal1" }
        continue
      }
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "signal pin $name on $layer" }
      set side ""
      foreach pattern $west_patterns { if {[string match $pattern $name]} { set side west } }
      foreach pattern $south_patterns { if {[string match $pattern $name]} { set side south } }
      if {$side eq "west"} {
        if {[$box xMin] != [$die xMin] || ([info exists west_top] && [$box yMin] < $west_top)} {
          fail "pin $name at ([um [$box xMin]], [um [$box yMin]]) is not on the west edge above the west stack"
        }
      } elseif {$side eq "south"} {
        if {[$box yMin] != [$die yMin] || ([info exists west_right] && [$box xMin] < $west_right)
            || ([info exists east_left] && [$box xMax] > $east_left)} {
          fail "pin $name at ([um [$box xMin]], [um [$box yMin]]) is not on the south edge between the stacks"
        }
      } else {
        fail "pin $name belongs to no planned interface"
      }
    }
  }
}

# routing layers: signals up to Metal5, nothing on TopMetal2
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
        fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] uses TopMetal2"
        break
      }
    }
  }
}
foreach script [glob flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high] && $high ne "Metal5"} {
      fail "$script routes signals up to $high"
    }
  }
  close $file
}

# scan chains from each scan_in port to its scan_out port
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend scan_flops $inst }
}
if {[llength $scan_flops]} {
  read_constraints $func_sdc
  foreach clock {core_clk cfg_clk} {
    foreach inst [get_cells [all_registers -clock $clock -edge_triggered -cells]] {
      dict set flop_clock [[sta::sta_to_db_inst $inst] getName] $clock
    }
  }
  set on_chain 0
  for {set index 0} {$index < 9} {incr index} {
    set clock [expr {$index < 8 ? "core_clk" : "cfg_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
      }
      if {[llength $next] != 1} break
      set inst [lindex $next 0]
      set name [$inst getName]
      incr length
      set last $name
      if {[string match */first_stage* $name]} { fail "chain $index passes a synchronizer first stage $name" }
      if {![dict exists $flop_clock $name] || [dict get $flop_clock $name] ne $clock} {
        fail "chain $index on $clock holds $name, clocked by [expr {[dict exists $flop_clock $name] ? [dict get $flop_clock $name] : "nothing"}]"
      }
      set net [[$inst findITerm Q] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$net eq "NULL" || [$scan_out getNet] ne $net} {
      fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\] (traced $length flops to $last)"
    } else {
      puts "chain $index on $clock: $length flops, last $last"
    }
    incr on_chain $length
  }
  if {$on_chain != [llength $scan_flops]} {
    fail "chains hold $on_chain of [llength $scan_flops] scan flops"
  }
  foreach inst [$block getInsts] {
    if {[string match */first_stage* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      fail "synchronizer first stage [$inst getName] is a scan flop"
    }
  }
}

# utilization at floorplan: synthesized cells before scan and the macros over the
# core less the keep-out
if {[info exists ::env(CHECK_FLOORPLAN)]} {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(CHECK_FLOORPLAN)
  set plan_block [[$floorplan getChip] getBlock]
  set plan_core [$plan_block getCoreArea]
  set plan_die [$plan_block getDieArea]
  set area 0.0
  foreach inst [$plan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set keepout_width [expr {[$plan_core xMax] - ([$plan_die xMax] - [$plan_die xMax] / 4)}]
  set keepout_height [expr {[$plan_core yMax] - ([$plan_die yMax] - [$plan_die yMax] / 3)}]
  set core_area [expr {double([$plan_core dx]) * [$plan_core dy]}]
  set utilization [expr {100 * $area / ($core_area - double($keepout_width) * $keepout_height)}]
  puts [format "utilization at floorplan %.2f%% of the core less the keep-out, %.2f%% of the whole core" \
    $utilization [expr {100 * $area / $core_area}]]
  if {abs($utilization - 52.0) > 1.0} {
    fail [format "utilization at floorplan %.2f%%, planned 52 +- 1%%" $utilization]
  }
} else {
  fail "no floorplan database given, so utilization is unchecked"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
