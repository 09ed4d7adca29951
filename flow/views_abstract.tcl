set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# netlists, the logical one without the fill and decap cells
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $views_dir/skylark_iqc.v
write_verilog -include_pwr_gnd $views_dir/skylark_iqc_pg.v

# antenna areas of the kit's cells and macros, by master and pin
set antenna {}
foreach lef [concat $platform_dir/lef/sg13g2_stdcell.lef [glob $sram_dir/lef/*.lef]] {
  set in [open $lef]
  foreach line [split [read $in] \n] {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
      set key [list $master $pin]
      set sum $area
      if {[dict exists $antenna $key $kind]} { set sum [expr {$sum + [dict get $antenna $key $kind]}] }
      dict set antenna $key $kind $sum
    }
  }
  close $in
}

# Each signal pin carries the gate area that it reaches inside and the
# diffusion of its drivers and diodes, so that the chip can check the metal
# that it adds to the net.
set pin_antenna {}
set unconnected {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0} {
    lappend unconnected [$bterm getName]
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set key [list [$master getName] $pin]
    if {![dict exists $antenna $key]} {
      error "no antenna area for [join $key /] on the net of [$bterm getName]"
    }
    set areas [dict merge {GATE 0.0 DIFF 0.0} [dict get $antenna $key]]
    set gate [expr {$gate + [dict get $areas GATE]}]
    set diff [expr {$diff + [dict get $areas DIFF]}]
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set pin_antenna [$bterm getName] [list $gate $diff $layer]
}
puts "antenna areas for [dict size $pin_antenna] pins, none for [llength $unconnected] that reach no cell: $unconnected"

# TopMetal1 holds the straps alone, and those are the supply pins.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set inside 0
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] eq "TopMetal1" &&
                [$pin_box xMin] <= [$box xMin] && [$pin_box yMin] <= [$box yMin] &&
                [$pin_box xMax] >= [$box xMax] && [$pin_box yMax] >= [$box yMax]} {
              set inside 1
            }
          }
        }
      }
      if {!$inside} {
        error "[$net getName] has TopMetal1 at ([$box xMin] [$box yMin]) outside its pins"
      }
    }
  }
}

# The flow's keep-out is a set of routing obstructions on every layer. The
# abstract keeps the corner free by having no metal there, so they are dropped
# in this session before it is written.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
if {[llength [lsort -unique $keepout]] != 1} {
  error "expected one keep-out rectangle in the obstructions, found [lsort -unique $keepout]"
}
puts "keep-out from the obstructions: [lmap value [lindex $keepout 0] { ord::dbu_to_microns $value }] um"
write_abstract_lef $work_dir/abstract.lef

# Obstructions on TopMetal1 would cover the pins, and the straps that make
# them are the only metal on that layer, so that layer is left out. The
# antenna areas go after each signal pin's USE line.
set in [open $work_dir/abstract.lef]
set lines [split [read $in] \n]
close $in
set written {}
set section ""
set skip 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} { set section pin }
  if {[regexp {^  OBS} $line]} { set section obs }
  if {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal1"}]
  }
  if {$section eq "obs" && [regexp {^  END} $line]} { set skip 0 }
  if {$skip} continue
  lappend written $line
  if {$section eq "pin" && [string trim $line] eq "USE SIGNAL ;" && [dict exists $pin_antenna $pin]} {
    lassign [dict get $pin_antenna $pin] gate diff layer
    if {$gate > 0} {
      lappend written "    ANTENNAMODEL OXIDE1 ;"
      lappend written [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    if {$diff > 0} {
      lappend written [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    dict unset pin_antenna $pin
  }
}
if {[dict size $pin_antenna]} {
  error "no USE SIGNAL line for [dict keys $pin_antenna] in the abstract"
}
set out [open $views_dir/skylark_iqc.lef w]
puts $out "# skylark_iqc abstract, written by flow/views_abstract.tcl with write_abstract_lef from 6_final.odb."
puts $out "# Antenna areas come from the kit's cell LEFs. TopMetal1 and the keep-out carry no obstruction."
puts -nonewline $out [join $written \n]
close $out
