set corner $::env(VIEW_CORNER)
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# A session holds one corner. With both loaded, write_timing_model gave the
# fast model the slow clock-to-output.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $build_dir/6_final.odb
suppress_message STA 1010

# write_timing_model counts a port's driving cell into every arc, the clock
# port's too, which would put the buffer's delay into the block. The func
# constraints are read without set_driving_cell, so the chip's own drive and
# tree take its place.
set in [open constraints/skylark_iqc_func.sdc]
set lines [split [read $in] \n]
close $in
set kept [lsearch -all -inline -not -glob $lines set_driving_cell*]
if {[llength $kept] == [llength $lines]} {
  error "no set_driving_cell found in constraints/skylark_iqc_func.sdc"
}
set model_sdc $work_dir/model_func_$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out

# The parasitics are read after the constraints. A net reduced once the
# constraints had asked for an arrival keeps the port load in its model, and
# write_timing_model would then add the load to the clock-to-output delay a
# second time.
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $build_dir/6_final_$corner.spef
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set written $work_dir/model_$corner.lib
write_timing_model -library_name skylark_iqc_$corner -cell_name skylark_iqc $written
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Port budgets count from the mean clock arrival at the registers, which the
# model hides, so the arrivals go into the library's comment.
set arrivals {}
foreach clock {core_clk cfg_clk} {
  lappend arrivals [format "%s %.3f ns" $clock [mean_clock_arrival $clock]]
}
puts "mean register arrival after the clock pin: [join $arrivals {, }]"

# write_timing_model sets the derates aside, so its setup and hold values miss
# the 5% OCV on the data path and the capture clock (0.15 ns at the slow corner
# of run r11). The chip can derate a delay arc but not a check, so the checks
# are measured again here with the derates, by the tool's own rule: the worst
# over the endpoints of data delay less clock latency plus the register's
# margin. Without the derates the same measurement must give the written values.
proc port_margins {} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {edge from} {rise -rise_from fall -fall_from} {
      foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
          if {[$end target_clk_edge] eq "NULL"} continue
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$side eq "max"} {
            set margin [expr {1e9 * ($data - [$end target_clk_delay] + [$end margin])}]
          } else {
            set margin [expr {1e9 * ([$end target_clk_delay] - $data + [$end margin])}]
          }
          set clock_edge [dict get {^ rising v falling} [[$end target_clk_edge] transition]]
          set key [list $name [get_name [$end target_clk]] ${check}_$clock_edge $edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}
set derated [port_margins]
unset_timing_derate
set nominal [port_margins]

# check values in the written model, by pin, clock, check and input edge
set in [open $written]
set lines [split [read $in] \n]
close $in
set written_margins {}
set places {}
set edge ""
set number -1
foreach line $lines {
  incr number
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> clock
  regexp {timing_type : (\S+);} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} continue
  if {$edge ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
    set key [list $pin $clock $type $edge]
    dict set written_margins $key $value
    dict set places $key $number
  }
  set edge ""
}
if {[lsort [dict keys $written_margins]] ne [lsort [dict keys $nominal]]} {
  error "the checks measured here are not the model's checks"
}
dict for {key value} $written_margins {
  if {abs($value - [dict get $nominal $key]) > 0.001} {
    error "model check $key is $value ns, measured [format %.5f [dict get $nominal $key]] ns without derates"
  }
}
puts "[dict size $written_margins] model checks equal the measurement without derates"

# The written model with the given check values by pin, clock, check and
# edge, the supply ports as pg_pins and the arrivals in its comment.
proc model_text {lines places values arrivals} {
  dict for {key number} $places {
    set line [lindex $lines $number]
    regsub {values\("[-0-9.]+"\)} $line [format {values("%.5f")} [dict get $values $key]] line
    lset lines $number $line
  }
  set text [join $lines \n]

  # The supply ports come out as signal inputs. They become pg_pins on the
  # corner's voltage, so that the chip sees no unconstrained input.
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "no nominal voltage in the written model"
  }
  set maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "    pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : $name;\n    \}"
    if {[string first $pin $text] < 0} {
      error "no input pin $name in the written model"
    }
    set text [string map [list $pin $pg_pin] $text]
    lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
  }
  if {![regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n[join [lsort $maps] \n]" text]} {
    error "cannot place the voltage maps"
  }

  # generator line first, then the arrivals in the comment attribute
  set comment "mean register arrival after the clock pin, func mode: [join $arrivals {, }]"
  if {[regsub {comment\s*: "";} $text "comment : \"$comment\";" text] != 1} {
    error "no empty comment attribute in the written model"
  }
  return $text
}
set text [model_text $lines $places $derated $arrivals]

set out [open $views_dir/skylark_iqc_$corner.lib w]
puts $out "/* skylark_iqc at the $corner corner ($cell_corner) in func mode, written by flow/views_timing.tcl"
puts $out "   with write_timing_model from 6_final.odb and 6_final_$corner.spef. Setup and hold values"
puts $out "   include the 5% OCV of the func constraints, delay arcs are nominal. */"
puts -nonewline $out $text
close $out

# The same model with the checks as write_timing_model gives them, without
# the OCV: the bad input of make check-views-timing-fails, made from this
# layout so that it stays a model of the design that the check reads.
set out [open $work_dir/skylark_iqc_${corner}_no_ocv.lib w]
puts $out "/* skylark_iqc at the $corner corner ($cell_corner), written by flow/views_timing.tcl as"
puts $out "   skylark_iqc_$corner.lib but with the setup and hold values of write_timing_model, without"
puts $out "   the 5% OCV of the func constraints. A bad input for make check-views-timing-fails. */"
puts -nonewline $out [model_text $lines $places $nominal $arrivals]
close $out
