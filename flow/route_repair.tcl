# one session a mode: scan shift first, for the reset bypass and the muxed clocks, then the functional
# mode, which has the last word on the functional paths
source flow/corners.tcl
set mode $::env(REPAIR_MODE)
set flow_sdc constraints/$mode.sdc
set clock_tree_built 1
read_stage build/flow/$::env(REPAIR_INPUT).odb

set block [ord::get_db_block]

# extracted parasitics for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/5_3_repair_$mode.spef
read_spef build/flow/5_3_repair_$mode.spef
report_worst_slack -max
report_worst_slack -min

# where each cell sits and what it is, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# and which pins each net joins: removing a buffer merges two nets whose pins all stay, and the
# merged wire then has a diagonal jump between the buffer's pins, which stops the router (DRT-1010)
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

# decap fills every free site, so it leaves for the repair and comes back after it
remove_fillers

# setup first, then hold with a margin for the difference to sign-off's extraction
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -verbose
if {[remove_buffer_chains]} {
  repair_timing -setup -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin 0.06 -verbose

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

# the router keeps no wire on a net whose pins moved, changed or are new, or that joins other pins
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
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
# the router reads back its own off-grid stubs at the SRAM pins as diagonal wires (DRT-1010, 82 of
# them on a first try), so every net on an SRAM pin is routed again too
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair, $mode: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_route_repair_$mode.rpt

set route_options [list -output_drc build/flow/reports/route_repair_drc_$mode.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route {*}$route_options
check_antennas -report_file build/flow/reports/route_repair_antennas_$mode.rpt
global_connect

write_db build/flow/$::env(REPAIR_OUTPUT).odb
