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
# in scan shift, the functional windows of the ADC and SPI inputs bound the hold delay added there
if {$mode eq "shift"} {
  source flow/shift_guard.tcl
  shift_guard
}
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
# and which nets have a wire: repair_timing's hold repair can end with no cell added or resized and a
# net without its wire, its pins as before
set pins_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set wired_before [$net getName] 1
    }
  }
}

# decap fills every free site, so it leaves for the eco and comes back after it
remove_fillers
# the incremental global route only guides the nets that this round touches, over a die that
# detailed routing has finished, so it goes on where it finds congestion: in revision B's second
# release attempt the shift round's hold repair stopped on GRT-0232 at its first move, right after a
# detailed route that had ended with no marker
global_route -start_incremental -allow_congestion

# the nets that the eco changes or adds take an estimate, and the others keep their extracted
# parasitics. Left unset, repair_design ran on wire load models (EST-0027): its new buffers' nets had
# no wire at all, so a buf_1 went onto 248 fF of the reset tree and the repaired SRAM inputs kept
# slews of 1.6 ns once routed. repair_design takes the placement estimate (Steiner trees at the kit's
# layer averages), since on the incremental global route it stopped on a net whose guides the
# earlier rounds had left incomplete (RSZ-0074); repair_timing takes the incremental global route
est::set_parasitics_src placement

# the tree builder left two gated collar clocks with a root buffer driving 16 buffers, against the
# kit's fanout limit of 8, and repair_design leaves clock nets alone: each such buffer gets twins of
# its own master beside it, on the same input net, and the loads are shared out by position
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        set location [[$iterm getInst] getLocation]
        lappend loads [list [lindex $location 0] [lindex $location 1] $iterm]
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      error "split_clock_fanout: [$net getName] has [llength $loads] loads behind [$inst getName] ([$master getName]), not a buffer"
    }
    set input [[$inst findITerm A] getNet]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set name "[$inst getName]_split$group"
      set twin [odb::dbInst_create $block $master $name]
      $twin setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $twin setPlacementStatus PLACED
      set twin_net [odb::dbNet_create $block "[$net getName]_split$group"]
      $twin_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $twin_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$twin findITerm A] connect $input
      [$twin findITerm X] connect $twin_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $twin_net
      }
      puts "split_clock_fanout: [$net getName], [llength $members] of [llength $loads] loads onto $name"
      incr split
    }
    foreach {kind drive} [list input $input output $net] {
      set count 0
      foreach iterm [$drive getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          incr count
        }
      }
      if {$kind eq "input" && $count > $limit} {
        error "split_clock_fanout: [$input getName] now drives $count loads"
      }
    }
  }
  puts "split_clock_fanout: $split twin buffers"
}

# the last round after the eco sizes cells and adds no buffer of its own: in the release run the eco's
# func round buffered a net for fanout, and its new buf_1 drove 269 fF once routed (1.44 ns, setup
# -0.821 ns at sign-off), after the last func round had timed it
set final [expr {[info exists ::env(REPAIR_FINAL)] && $::env(REPAIR_FINAL)}]
if {!$final} {
  split_clock_fanout 8
}

# sign-off counts antenna diodes as capacitance and not as fanout, and repair_design counts them as
# loads: that buffered net had eight loads and a diode. Such nets are kept from repair_design, and
# the sizing below still takes up their slew and capacitance
proc diode_fanout_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          incr diodes
        } else {
          incr loads
        }
      }
    }
    if {$loads <= $limit && $loads + $diodes > $limit} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# sizing and new buffers only: a removed buffer merges two nets, whose old wires then keep a diagonal
# jump between the buffer's pins, and the router stops on it (DRT-1010). The electrical repair keeps
# 20% off the limits for what the placement estimate of a rerouted net misses
set setup_margin 0.03
set hold_margin 0.05
# the reroute of the nets a round touches cost shift setup 0.08 ns in the release run (+0.043 ns in
# the eco's shift session, -0.036 ns routed), so the last rounds size to a wider margin
if {$final} {
  set setup_margin 0.1
}
if {!$final} {
  set kept [diode_fanout_nets 8]
  puts "route repair: [llength $kept] nets over the fanout limit by their diodes alone, kept from repair_design"
  foreach name $kept {
    set_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach name $kept {
    unset_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
  }
}
source flow/size_up.tcl
size_up_drivers 0.2 $dont_use_cells

# clock-pin slew: sign-off's bar is 150 ps at the typical corner, which the flow does not time. A lane
# register read 212 ps at the slow corner for 150.6 at typical (release run), so a clock net whose
# registers pass 200 ps at the slow corner gets a larger driver, a size at a time until it passes:
# release 2.0's one sizing round left a buf_4 at 371.5 ps typical, where one size was not enough
proc size_clock_drivers {bar dont_use} {
  foreach step {1 2 3} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[string match spare_* [get_full_name $pin]] || [get_property $pin slew_max] <= $bar} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "size_clock_drivers: [get_full_name $pin] has no single driver"
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
    set sized 0
    dict for {inst_name pin_name} $drivers {
      set inst [get_cells [string map {[ \\[ ] \\]} $inst_name]]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      set larger [next_size $master $dont_use]
      if {$larger eq ""} {
        puts "size_clock_drivers: $inst_name ($master) has no larger size for $pin_name"
        continue
      }
      replace_cell $inst $larger
      puts "size_clock_drivers: $inst_name $master -> $larger for $pin_name"
      incr sized
    }
    if {!$sized} {
      break
    }
  }
}
if {$final} {
  size_clock_drivers 0.200 $dont_use_cells
}
est::set_parasitics_src detailed_routing
# setup by sizing and pin swaps alone: its buffering moves build their trees from the global route
# and stopped on a two-pin net inside one gcell (RSZ-0074)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning \
  -skip_buffering -verbose
if {$mode eq "shift"} {
  shift_guard_repair_hold -hold_margin $hold_margin -skip_buffer_removal -verbose
} else {
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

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

# what hold repair leaves although setup has room, a cell at each load pin, legalized with the
# others locked as above
source flow/mend_hold.tcl
foreach pass {1 2} {
  if {![mend_hold $hold_margin]} {
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_mend_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap 10000 -cells {sg13g2_decap_8 0.037 sg13g2_decap_4 0.018} -net VDD
global_connect
check_placement -verbose

# the router keeps no wire on a net whose pins moved, changed or are new, and routes every net that
# has lost its wire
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
      (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] ||
       ([dict exists $wired_before $name] && [$net getWire] eq "NULL"))} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set tag [file tail $::env(REPAIR_OUTPUT)]
puts "route repair, $tag ($mode): [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_$tag.rpt

# each detailed route reruns the router's passes over the whole die (about 20 minutes), so a round
# that changed nothing routes nothing, and the diodes take a wider margin to settle in one round
set route_options [list -output_drc $flow_dir/reports/route_drc_$tag.rpt -drc_report_iter_step 10 -verbose 1]
if {[dict size $touched] > 0} {
  detailed_route {*}$route_options
}

# diodes until the check finds none, at most three rounds. The diodes' own global route goes on
# through congestion too: in the rehearsal of 8d6da97 the shift round's first diode round marked
# the guides congested, and the router then refused them (DRT-0352)
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $flow_dir/reports/antennas_$tag.rpt
global_connect

# the round writes no database in which a net of two or more pins that had a wire, or that it
# routed again, has none
set unrouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {([dict exists $wired_before $name] || [dict exists $touched $name]) && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "route repair, $tag: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
puts "route repair, $tag: every net that had a wire or was routed again has one"

write_db $flow_dir/$::env(REPAIR_OUTPUT).odb
