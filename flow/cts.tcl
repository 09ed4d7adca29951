source flow/setup.tcl
read_db $build_dir/3_3_detail_place.odb
read_constraints $func_sdc

# Liberty's fanout limit of 8 holds on the clock nets too, so leaves take at
# most 8 sinks. The clock gates and SRAMs form the tree's macro branch, which
# is clustered by 200 um so that the stacks on opposite edges stay apart.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 200 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none

# The tree builder leaves a few subtree roots driving 16 buffers. Their loads
# are split by position among new buffers of 8 loads at most.
set block [ord::get_db_block]
set split 0
foreach clock {core_clk cfg_clk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend loads [list $iterm {*}[$inst getLocation]]
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clksplit_$split]
      set branch [odb::dbNet_create $block clksplit_net_$split]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
}
puts "$split buffers split clock nets over 8 loads"
global_connect
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with propagated clocks.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3
report_corners

# Setup, then hold. Buffer chains left by each setup repair are removed and
# the path repaired again by sizing alone. The SRAM inputs take most of the
# hold buffers, which legalization puts in the channels.
repair_design -slew_margin 20 -cap_margin 20
remove_buffer_chains
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
remove_buffer_chains
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
# Hold buffers can drive long wires, such as those into the statistics SRAMs
# (run r05: 8 pins over 300 fF at sign-off), so capacitance and slew are
# repaired again after them, and hold once more for what that speeds up.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end

write_db $build_dir/4_1_cts.odb
