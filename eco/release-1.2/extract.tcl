source flow/corners.tcl
set eco_dir $::env(ECO_FLOW)
set clock_tree_built 1
read_stage $eco_dir/6_final.odb
set block [ord::get_db_block]

# scan chains from the pads, as the base flow's final stage traces them
proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || [string match scan_lockup_* [$inst getName]]
        || [string match scan_tail_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      lappend found {*}[next_in_chain [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set channel [open $eco_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findITerm pad_scan_in_$chain/p2c] getNet]
  set flops {}
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      error "extract: chain $chain continues to [llength $next] scan inputs after [llength $flops] flops"
    }
    set inst [[lindex $next 0] getInst]
    if {[string match scan_tail_* [$inst getName]]} {
      break
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  puts $channel "chain $chain length [llength $flops] [join $flops]"
  puts "extract: chain $chain, [llength $flops] flops"
}
close $channel

# typical, slow and fast parasitics
extract_corners $eco_dir/6_final
read_corners $eco_dir/6_final
report_worst_slack -max
report_worst_slack -min
