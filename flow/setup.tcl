set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set build_dir $::env(BUILD_DIR)
set func_sdc [file normalize constraints/skylark_iqc_func.sdc]

# libraries
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# A constraint that matches nothing only warns in OpenSTA, so the read is
# captured and any such warning stops the stage. Layer parasitics and the
# platform's excluded cells are set with the constraints.
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "[llength $unmatched] constraints in $sdc_file match nothing:\n[join $unmatched \n]"
  }
  source $::platform_dir/setRC.tcl
  corner_wire_rc
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Sign-off extracts the slow corner with 1.12 times the nominal wire
# capacitance and the fast corner with 0.88 times, so every repair sees the
# same scale. With the nominal values the routed run r04 read setup +0.142 ns
# and no capacitance miss, where sign-off found -0.401 ns and 11 pins over.
proc corner_wire_rc {} {
  set nominal {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} $nominal {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[regexp -line {^Warning} $messages]} {
    error "timing setup is incomplete, see check_setup above"
  }
}

proc report_corners {} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts [format "%s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $name \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# repair_timing can string dozens of single-load buffers in series on a path
# and then fail on it. Runs of three or more such rebuffer cells are removed
# before the next repair.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set links {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      dict set links [$inst getName] [[[lindex $loads 0] getInst] getName]
    }
  }
  set heads [dict keys $links]
  foreach next [dict values $links] {
    set heads [lsearch -all -inline -not -exact $heads $next]
  }
  set names {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $links [lindex $chain end]]} {
      lappend chain [dict get $links [lindex $chain end]]
    }
    if {[llength $chain] >= 3} { lappend names {*}$chain }
  }
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  puts "removed [llength $names] buffers in rebuffer chains"
}

# Extraction as sign-off does it: the kit's OpenRCX rules and the technology
# LEF's cut resistances (Via3's is commented out there and takes the 20 ohm of
# Via2 and Via4). Extraction changes the routed wires in memory, so the
# database must be written before it, and a session that routes again
# extracts in a child process (flow/extract.tcl).
proc extract_spef {spef} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set layer [$tech findLayer $name]
    dict set saved $name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  dict for {name ohms} $saved { [$tech findLayer $name] setResistance $ohms }
}

# The slow corner takes 1.12 times and the fast corner 0.88 times the
# extracted capacitance, set by the SPEF's capacitance unit as in sign-off.
proc read_corner_spefs {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
}
