source flow/corners.tcl
set clock_tree_built 1
read_stage build/flow/5_4_fill.odb

set block [ord::get_db_block]

# hand-off views; the database and the def go out before extraction, which drops the router's patches
write_db build/flow/6_final.odb
write_def build/flow/6_final.def
write_verilog -remove_cells {bondpad_70x70} build/flow/6_final.v

# scan chains from the pads: each scan output leads through buffers to one scan input, a lockup
# latch or the chain's tail gate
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

set channel [open build/flow/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findITerm pad_scan_in_$chain/p2c] getNet]
  set flops {}
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      error "final: chain $chain continues to [llength $next] scan inputs after [llength $flops] flops"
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
  puts "final: chain $chain, [llength $flops] flops"
}
close $channel

# parasitics for the timing report, and the typical spef
file rename -force [read_extracted final] build/flow/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
