set fault $::env(SCAN_FAULT)
read_db $::env(SCAN_DESIGN)
set block [ord::get_db_block]

# flops of chain 4 from scan_out back, passing buffers
set chain {}
set net [[$block findBTerm "scan_out\[4\]"] getNet]
while {$net ne "NULL"} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} break
  set inst [$driver getInst]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend chain $inst
    set net [[$inst findITerm SCD] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
set middle [expr {[llength $chain] / 2}]
set target [lindex $chain $middle]
set skipped [lindex $chain [expr {$middle + 1}]]
set upstream [lindex $chain [expr {$middle + 2}]]

if {$fault eq "skip"} {
  # scan input rewired past one flop
  set scan_input [$target findITerm SCD]
  $scan_input disconnect
  $scan_input connect [[$upstream findITerm Q] getNet]
  puts "chain 4: [$target getName] SCD now from [$upstream getName], [$skipped getName] left out"
} elseif {$fault eq "reset"} {
  # flop held in reset by a tie-low net
  set tie_net ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && ![string match spare_* [$inst getName]]} {
      set tie_net [[$inst findITerm L_LO] getNet]
      break
    }
  }
  set reset_pin [$target findITerm RESET_B]
  $reset_pin disconnect
  $reset_pin connect $tie_net
  puts "chain 4: [$target getName] RESET_B tied low"
} elseif {$fault eq "spare"} {
  # spare flop taken into use on the core clock, left off every chain
  set spare ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      set spare $inst
      break
    }
  }
  if {$spare eq ""} { error "no spare flop in the design" }
  set clock_pin [$spare findITerm CLK]
  [$clock_pin getNet] setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect [[$target findITerm CLK] getNet]
  puts "chain 4: spare [$spare getName] clocked from the net of [$target getName]"
} else {
  error "unknown fault '$fault', expected skip, reset or spare"
}

write_db $::env(SCAN_BROKEN)
