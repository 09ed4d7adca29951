source flow/setup.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

set design $::env(SCAN_DESIGN)
set out_dir $::env(SCAN_OUT)
read_db $design
set block [ord::get_db_block]
puts "tracing scan chains in $design"

# The driver of a net, as {port name} or {iterm}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc lib_cell {inst} {
  return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

# Buffers, inverters and clock gates are passed on the way back to a port.
# Returns {port inversions}, with an empty port where the trace stops at logic.
proc trace_to_port {net} {
  if {[dict exists $::port_of $net]} {
    return [dict get $::port_of $net]
  }
  set result {"" 0}
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set result [list $driver 0]
  } elseif {$kind eq "pin"} {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set cell [lib_cell $inst]
    set input ""
    set inverts 0
    if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      set inverts [$cell is_inverter]
    } elseif {$pin eq "GCLK"} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      lassign [trace_to_port [$input getNet]] port inversions
      set result [list $port [expr {$inversions + $inverts}]]
    }
  }
  dict set ::port_of $net $result
  return $result
}
set port_of {}

# A spare flop stays off the chains only while its output is open and its
# clock comes from a tie cell.
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} { return 0 }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { return 0 }
  lassign [net_driver $clock] kind driver
  return [expr {$kind eq "pin" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# scan flops
set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[is_spare $inst]} {
    incr spares
    continue
  }
  dict set scan_flops [$inst getName] ""
}
puts "[dict size $scan_flops] scan flops, $spares spare flops with open output and tied clock left out"

# Each chain is followed back from its scan_out port, one scan flop at a time.
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 cfg_clk}
set table [open $out_dir/chains.txt w]
dict for {index clock} $chain_clocks {
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "scan_out\[$index\] is missing or unconnected"
    continue
  }
  set net [$output getNet]
  set length 0
  set inversions 0
  set start ""
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set start $driver
      break
    }
    if {$kind eq "none"} {
      fail "chain $index: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set cell [lib_cell $inst]
    if {[dict exists $scan_flops $name]} {
      if {[dict get $scan_flops $name] ne ""} {
        fail "chain $index: $name is already on chain [dict get $scan_flops $name]"
        break
      }
      dict set scan_flops $name $index
      incr length
      lassign [trace_to_port [[$inst findITerm CLK] getNet]] flop_clock clock_inversions
      if {$flop_clock ne $clock || $clock_inversions % 2} {
        fail "chain $index: $name is clocked from '$flop_clock', not $clock"
      }
      set enable_net [[$inst findITerm SCE] getNet]
      if {$enable_net eq "NULL" || [lindex [trace_to_port $enable_net] 0] ne "scan_en"} {
        fail "chain $index: $name has its SCE pin off scan_en"
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr inversions [$cell is_inverter]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      fail "chain $index: passes through $name ([[$inst getMaster] getName])"
      break
    }
    if {$net eq "NULL"} {
      fail "chain $index: unconnected scan input at $name"
      break
    }
  }
  if {$start eq ""} continue
  if {$start ne "scan_in\[$index\]"} {
    fail "chain $index: starts at port $start"
    continue
  }
  puts "chain $index: $length flops on $clock, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
  puts $table "$index $clock $length [expr {$inversions % 2}]"
}
close $table

# every scan flop on one chain
set orphans [lsort [dict keys [dict filter $scan_flops value ""]]]
if {[llength $orphans]} {
  fail "[llength $orphans] scan flops on no chain, first [lindex $orphans 0]"
}

if {[llength $failures]} {
  puts "scan trace FAILED, [llength $failures] faults"
  exit 1
}

write_verilog $out_dir/netlist.v
puts "netlist written to $out_dir/netlist.v"
