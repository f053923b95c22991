# post-route eco, one session a mode: scan shift first, then the functional mode, which has the last
# word on the functional paths. The parasitics come from an extraction session of their own, because
# extraction drops the router's patches from the database that this session writes
source flow/corners.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set mode $::env(REPAIR_MODE)
set flow_sdc constraints/$mode.sdc
set clock_tree_built 1
read_stage $flow_dir/$::env(REPAIR_INPUT).odb
read_corners $flow_dir/$::env(REPAIR_PARASITICS)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]

# where each cell sits and what it is, and which pins each net joins, to find the nets that the eco
# touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  lsort $names
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# decap fills every free site, so it leaves for the eco and comes back after it
remove_fillers
global_route -start_incremental

# sizing and new buffers only: a removed buffer merges two nets, whose old wires then keep a diagonal
# jump between the buffer's pins, and the router stops on it (DRT-1010)
set hold_margin 0.05
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose

# only new and resized cells move, so that the router keeps every other wire
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap 10000 -cells {sg13g2_decap_8 0.037 sg13g2_decap_4 0.018} -net VDD
global_connect
check_placement -verbose

# the router keeps no wire on a net whose pins moved, changed or are new
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
      (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair, $mode: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_route_repair_$mode.rpt

set route_options [list -output_drc $flow_dir/reports/route_repair_drc_$mode.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# diodes until the check finds none, at most three rounds
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $flow_dir/reports/route_repair_antennas_$mode.rpt
global_connect

write_db $flow_dir/$::env(REPAIR_OUTPUT).odb
