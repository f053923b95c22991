source flow/corners.tcl
read_stage build/flow/3_3_detail_place.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the srams leave the register tree and are hung on it again, about 0.5 ns ahead, once it is balanced
set sram_lead 0.5
set srams {}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set inst [sta::sta_to_db_inst $sram]
  lappend srams $inst
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
  }
}

# clock muxes at the roots of the adc_clk and spi_sclk trees
set muxes {}
foreach clock {adc_clk spi_sclk} {
  foreach iterm [[[$block findITerm pad_$clock/p2c] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      lappend muxes $clock $inst
    }
  }
}

# scan enable and test mode are held constant by case analysis in every mode, so no repair so far has
# seen their thousands of loads; they get buffer trees here with the case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# tree: the kit's fanout limit of 8 binds the leaves too
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -balance_levels -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -dont_use_dummy_load

# the tree builder starts each gated subtree up to a millimetre away from its clock gate or mux, and the
# gate's x1 output then drives that wire at about 1 ns; a buffer at the gate takes the wire instead
set gate_drives 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
  } elseif {$inst in $muxes} {
    set net [[$inst findITerm X] getNet]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  incr gate_drives
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name clock_gate_drive_$gate_drives -net_name clock_gate_drive_net_$gate_drives
}
puts "cts: $gate_drives clock gate and mux outputs buffered"

# some tree buffers land on the srams at the core edge and travel far to a row
detailed_placement -max_displacement {500 500}

# a tree buffer legalized on the far side of an sram from its loads drives a wire around the sram
# (a leaf buffer above the meas sram with its loads below held them 1.8 ns late on hold), so each
# such buffer moves onto the load nearest its loads' centre and is legalized there
set sram_boxes [lmap inst $srams {$inst getBBox}]
proc crosses_sram {x1 y1 x2 y2} {
  foreach box $::sram_boxes {
    for {set step 0} {$step <= 40} {incr step} {
      set x [expr {$x1 + ($x2 - $x1) * $step / 40.0}]
      set y [expr {$y1 + ($y2 - $y1) * $step / 40.0}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
# a clock wire longer than repeater_pitch gets sg13g2_buf_8 repeaters at equal steps along its path,
# so that no clock wire crosses an sram unbuffered; returns the net that now reaches the load pin.
# The srams block Metal1 to Metal4 and Metal5 runs horizontally, so no wire crosses an sram from north
# to south: a path whose vertical leg would cross one goes round the sram's nearer end instead. With
# the plain L path (x first) the wire from clkbuf_3_5_0_core_clk_core_regs to its repeater beyond the
# measurement sram took a global route of about 3.7 mm round the srams in revision B's second pass
# (0.665 pF, 1.23 ns), which the balancing on placement estimates never saw, and func setup read
# -1.24 ns at global route
set sram_clearance [expr {round(12.0 * $dbu)}]
set core_box [$block getCoreArea]
proc vertical_block {x ya yb} {
  set low [expr {min($ya, $yb)}]
  set high [expr {max($ya, $yb)}]
  foreach box $::sram_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $high > [$box yMin] && $low < [$box yMax]} {
      return $box
    }
  }
  return ""
}
proc clock_path {x1 y1 x2 y2} {
  if {[vertical_block $x2 $y1 $y2] eq ""} {
    return [list $x1 $y1 $x2 $y1 $x2 $y2]
  }
  if {[vertical_block $x1 $y1 $y2] eq ""} {
    return [list $x1 $y1 $x1 $y2 $x2 $y2]
  }
  set box [vertical_block $x2 $y1 $y2]
  set best ""
  foreach xd [list [expr {[$box xMin] - $::sram_clearance}] [expr {[$box xMax] + $::sram_clearance}]] {
    if {$xd < [$::core_box xMin] || $xd > [$::core_box xMax] || [vertical_block $xd $y1 $y2] ne ""} {
      continue
    }
    set cost [expr {abs($x1 - $xd) + abs($x2 - $xd)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $xd
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts "cts: no path round the sram from [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}] to [expr {$x2 / $::dbu}] [expr {$y2 / $::dbu}]"
    return [list $x1 $y1 $x2 $y1 $x2 $y2]
  }
  incr ::detours
  list $x1 $y1 $best $y1 $best $y2 $x2 $y2
}
proc path_length {path} {
  set length 0
  for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
    lassign [lrange $path $i [expr {$i + 3}]] xa ya xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}
# the point at distance along the path
proc path_point {path along} {
  for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
    lassign [lrange $path $i [expr {$i + 3}]] xa ya xb yb
    set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$along <= $leg || $i + 4 >= [llength $path]} {
      set t [expr {$leg > 0 ? min(1.0, double($along) / $leg) : 0.0}]
      return [list [expr {$xa + ($xb - $xa) * $t}] [expr {$ya + ($yb - $ya) * $t}]]
    }
    set along [expr {$along - $leg}]
  }
}
set repeater_pitch [expr {round(200.0 * $dbu)}]
set repeaters 0
set detours 0
proc repeat_clock {net x1 y1 load x2 y2 tag} {
  set path [clock_path $x1 $y1 $x2 $y2]
  set length [path_length $path]
  set points {}
  set hops [expr {int(ceil(double($length) / $::repeater_pitch))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    lappend points {*}[path_point $path [expr {double($hop) * $length / $hops}]]
  }
  if {![llength $points]} {
    return $net
  }
  $load disconnect
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach {x y} $points {
    incr ::repeaters
    set buffer [odb::dbInst_create $::block $master clock_repeater_${tag}_$::repeaters]
    set next [odb::dbNet_create $::block clock_repeater_net_${tag}_$::repeaters]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend ::repeater_cells($tag) $buffer
    set net $next
  }
  $load connect $net
  return $net
}

# a driver's location, for a net's wire length
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xCenter] [[$bterm getBBox] yCenter]]
  }
  return {}
}

# a clock pad drives the wire to its root buffer itself: in the second pass a wire of about 900 um,
# with the root buffer's stage at 0.31 ns at global route, where seven repeaters on a moved root
# buffer's input took 1.26 ns at the tree stage in a trial on the netlist of 38ec130
proc pad_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set moved_buffers 0
set repeated_inputs 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  if {![crosses_sram $x $y $centre_x $centre_y]} {
    continue
  }
  set nearest ""
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set distance [expr {abs($load_x - $centre_x) + abs($load_y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $load
      set nearest_distance $distance
    }
  }
  $inst setLocation {*}[$nearest getLocation]
  incr moved_buffers
  set input [$inst findITerm A]
  set from [driver_location [$input getNet]]
  lassign [$inst getLocation] new_x new_y
  if {[llength $from] && [crosses_sram {*}$from $new_x $new_y] && ![pad_driven [$input getNet]]} {
    repeat_clock [$input getNet] {*}$from $input $new_x $new_y move
    incr repeated_inputs
  }
}
puts "cts: $moved_buffers tree buffers moved to their loads' side of an sram, $repeated_inputs of them with repeaters on their input"

puts "cts: $repeaters clock repeaters, $detours paths round an sram"
detailed_placement
# the repeaters keep their places on the path: improve_placement pulled them back towards the
# straight line through the sram, and the legalizer then put them on both sides of it
foreach tag [array names repeater_cells] {
  foreach cell $repeater_cells($tag) {
    $cell setPlacementStatus FIRM
  }
}
improve_placement
estimate_parasitics -placement

# leaf buffers sized to their load: the smallest of clock_sizes that keeps every load pin within
# clock_slew_limit at the slow corner. The tree builder gives every buffer sg13g2_buf_8, and most
# leaves drive a few nearby registers. The limit of 0.15 ns at the slow corner is about 0.11 ns at
# the typical one, which leaves room for routing under the sign-off limit of 0.15 ns there. The
# trunks keep sg13g2_buf_8: trunks sized the same way added 0.75 ns of insertion delay at the slow
# corner, which the ADC inputs' shift hold (tester edge at the core_clk pad) could not absorb
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_slew_limit 0.15
proc load_slew {inst} {
  set worst [get_property [get_pins [$inst getName]/X] slew_max]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
proc size_clock_buffer {inst sizes} {
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    if {[load_slew $inst] <= $::clock_slew_limit} {
      return
    }
  }
}
proc clock_sizes_used {} {
  set counts [dict create]
  foreach inst [array names ::sized] {
    dict incr counts [[$inst getMaster] getName]
  }
  join [lmap size $::clock_sizes {format "%d %s" [expr {[dict exists $counts $size] ? [dict get $counts $size] : 0}] $size}] ", "
}

# leaves: tree buffers that drive no other tree buffer
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ni $clock_sizes
      || [[$inst findITerm X] getNet] eq "NULL"} {
    continue
  }
  set leaf 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|inv_|dlygate|s?lgcp_|mux2_)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    set sized($inst) 1
  }
}
foreach inst [array names sized] {
  size_clock_buffer $inst $clock_sizes
}
puts "cts: leaf buffers by size, [clock_sizes_used]"
detailed_placement
estimate_parasitics -placement

# balance: the tree builder leaves gated subtrees about 1.5 ns behind the free ones at the slow corner,
# so each subtree whose latest register is early by more than a delay step gets that delay at its input
proc tree_cell {inst} {
  regexp {^sg13g2_(buf_|inv_|dlygate|slgcp_|lgcp_|mux2_)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# register clock pins below a net; each clock is balanced on its own, so the walk stops at the muxes
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::latency $iterm]} {
      lappend sinks $iterm
    } elseif {[tree_cell $inst] && ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[sinks_below $below]
      }
    }
  }
  return $sinks
}

proc latest_below {net} {
  if {![info exists ::latest($net)]} {
    set ::latest($net) -1.0
    foreach sink [sinks_below $net] {
      set ::latest($net) [expr {max($::latest($net), [dict get $::latency $sink])}]
    }
  }
  return $::latest($net)
}

# slow-corner clock arrival at every register clock pin, in ns; the earlier of the two edges is the one
# that the clock source launched in the same cycle, so a register behind an inverter counts right too
proc active_arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc measure_latency {} {
  set ::latency [dict create]
  array unset ::latest
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(sg13g2_s?lgcp|RM_)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set ::latency [sta::sta_to_db_pin $pin] [active_arrival $pin]
    }
  }
}

proc arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

set delay_steps {sg13g2_dlygate4sd3_1 0.62 sg13g2_buf_2 0.15}
set delay_cells 0
proc insert_delay {iterm amount} {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  lassign [$inst getLocation] x y
  set inserted 0.0
  foreach {cell step} $::delay_steps {
    while {$amount - $inserted >= 0.8 * $step} {
      incr ::delay_cells
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
        -buffer_name clock_delay_$::delay_cells -net_name clock_delay_net_$::delay_cells
      set inserted [expr {$inserted + $step}]
    }
  }
  return $inserted
}

proc balance {net target above} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![tree_cell $inst] || [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      continue
    }
    set below [output_net $inst]
    if {$below eq "NULL" || [latest_below $below] < 0} {
      continue
    }
    set early [expr {$target - [latest_below $below] - $above}]
    set added 0.0
    if {$early >= 0.12} {
      set added [insert_delay $iterm $early]
    }
    balance $below $target [expr {$above + $added}]
  }
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
}

# roots: the core clock pad, and the clock muxes in front of the adc_clk and spi_sclk trees
set core_root [[$block findITerm pad_core_clk/p2c] getNet]
set roots [list core_clk $core_root]
foreach {clock mux} $muxes {
  lappend roots $clock [output_net $mux]
}

# a buffer of the free core_clk tree whose driver lies beyond an sram from it is fed round the sram
# by the global route, unseen by the balancing (clknet_3_7_0_core_clk_core_regs: 0.69 pF and a
# 1.12 ns stage at global route in the release attempt of ad9a2f2, the launch clock of its worst
# func path 1.65 ns behind the capture clock). Such a buffer takes its input instead from the
# nearest net of the same tree on its own side that arrives no later than its old input and at
# most retap_window earlier, and whose driver has room under the kit's fanout limit of 8; the
# balancing then delays it where it is early. Nets below the buffer itself are never taken
set retap_window 1.0
proc free_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      }
    }
  }
  return $nets
}
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set retapped 0
foreach net [free_tree_nets $core_root] {
  if {[pad_driven $net]} {
    continue
  }
  set from [driver_location $net]
  if {![llength $from]} {
    continue
  }
  lassign $from x1 y1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x2 y2
    if {[vertical_block $x2 $y1 $y2] eq "" || [vertical_block $x1 $y1 $y2] eq ""} {
      continue
    }
    set needed [arrival $iterm]
    set below [free_tree_nets [output_net $inst]]
    set best ""
    foreach candidate [free_tree_nets $core_root] {
      if {$candidate eq $net || $candidate in $below || [pad_driven $candidate] || [net_loads $candidate] >= 8} {
        continue
      }
      set location [driver_location $candidate]
      if {![llength $location]} {
        continue
      }
      lassign $location cx cy
      if {[vertical_block $x2 $cy $y2] ne "" && [vertical_block $cx $cy $y2] ne ""} {
        continue
      }
      set driver_iterm ""
      foreach candidate_iterm [$candidate getITerms] {
        if {[$candidate_iterm isOutputSignal]} {
          set driver_iterm $candidate_iterm
        }
      }
      set time [arrival $driver_iterm]
      if {$time > $needed || $time < $needed - $::retap_window} {
        continue
      }
      set distance [expr {abs($cx - $x2) + abs($cy - $y2)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
        set best_time $time
      }
    }
    if {$best eq ""} {
      puts "cts: [$inst getName] is fed across an sram and has no tap on its side"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr retapped
    puts [format "cts: %s fed from %s, %.0f um away, at %.2f ns for %.2f" [$inst getName] [$best getName] \
      [expr {$best_distance / $dbu}] $best_time $needed]
  }
}
puts "cts: $retapped tree buffers fed from their own side of an sram"
detailed_placement
estimate_parasitics -placement

# the target is the 95th percentile of each clock's registers: the last few are left late rather than
# delaying the whole tree for them
foreach round {1 2 3} {
  measure_latency
  foreach {clock root} $roots {
    set values [lmap sink [sinks_below $root] {dict get $::latency $sink}]
    set target($clock) [percentile $values 0.95]
    puts [format "cts: balance round %d, %s: %d registers from %.2f to %.2f ns, median %.2f, target %.2f" \
      $round $clock [llength $values] [percentile $values 0.0] [percentile $values 1.0] [percentile $values 0.5] $target($clock)]
    balance $root $target($clock) 0.0
  }
  estimate_parasitics -placement
}

# in test mode the muxes pass core_clk, so their core_clk input is delayed until the adc_clk
# registers arrive with the core registers. The spi_sclk registers stay early: in scan shift the
# tester drives spi_mosi and spi_cs_n from the core_clk pad edge into them, and every nanosecond of
# their shift clock is hold delay on those inputs, which the functional window of 5 ns after the
# falling spi_sclk edge must also carry. With 0.63 ns added here, hold repair within that window
# (flow/shift_guard.tcl) left spi_mosi to command[0] at -0.202 ns of shift hold at the fast corner
# with 0.546 ns of setup left at the slow one; delay cells cost about 2.8 times as much at the slow
# corner. The SPI registers' own shift paths to the core registers then take their hold delay on
# crossings that the functional mode bounds at 8 ns, and chains that leave the SPI tree pass a
# lockup latch
set balanced_muxes {adc_clk}
set spi_shift_lead 0.7
measure_latency
foreach {clock mux} $muxes {
  set values [lmap sink [sinks_below [output_net $mux]] {dict get $::latency $sink}]
  set through_core [expr {[percentile $values 0.5] - [arrival [$mux findITerm A0]] + [arrival [$mux findITerm A1]]}]
  set early [expr {$target(core_clk) - $through_core}]
  puts [format "cts: %s registers at %.2f ns through the core_clk input of %s, %.2f early%s" \
    $clock $through_core [$mux getName] $early [expr {$clock in $balanced_muxes ? "" : ", left so"}]]
  if {$early >= 0.12 && $clock in $balanced_muxes} {
    insert_delay [$mux findITerm A1] $early
  }
}

# srams: each hangs on the nearest point of the free core_clk tree that leaves room for its buffer and
# wire, climbs the tree while it arrives late, and takes delay while it arrives early
estimate_parasitics -placement
measure_latency
set sram_target [expr {[percentile [lmap sink [sinks_below $core_root] {dict get $::latency $sink}] 0.5] - $sram_lead}]
set candidates {}
set pending [list $core_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend candidates [list $below [arrival [$inst findITerm X]] [$inst getLocation]]
        lappend pending $below
      }
    }
  }
}
# a tap far from the SRAM's clock pin needs repeaters (an unbuffered 880 um tap wire gave the buffer's
# input a 3.5 ns slew at global route and clocked two SRAMs 1.7 ns late), each counted at
# repeater_delay. The nearest tap that is early enough with its repeaters serves; if none is, the
# one that arrives earliest with them
set repeater_delay 0.12
proc tap_arrival {candidate x y} {
  lassign $candidate net time location
  set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
  set hops [expr {max(0, int(ceil(double($distance) / $::repeater_pitch)) - 1)}]
  list [expr {$time + $hops * $::repeater_delay}] $distance
}
proc nearest_candidate {x y latest} {
  set best ""
  set earliest ""
  foreach candidate $::candidates {
    lassign [tap_arrival $candidate $x $y] time distance
    if {$time <= $latest && ($best eq "" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
    if {$earliest eq "" || $time < $earliest_time} {
      set earliest $candidate
      set earliest_time $time
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  if {$best eq ""} {
    error "cts: no core_clk tree net for the SRAM clock pin at $x $y"
  }
  return $best
}
proc tap_sram {inst buffer candidate} {
  set tag [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  if {[info exists ::repeater_cells($tag)]} {
    foreach cell $::repeater_cells($tag) {
      set net [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    unset ::repeater_cells($tag)
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign $candidate net time location
  $input connect $net
  lassign [$buffer getLocation] x y
  repeat_clock $net {*}$location $input $x $y $tag
}
foreach inst $srams {
  set x [[[$inst findITerm A_CLK] getBBox] xCenter]
  set y [[[$inst findITerm A_CLK] getBBox] yCenter]
  set name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clock_$name]
  set net [odb::dbNet_create $block sram_clock_net_$name]
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap($inst) [nearest_candidate $x $y [expr {$sram_target - 0.3}]]
  tap_sram $inst $buffer $tap($inst)
  set sram_buffer($inst) $buffer
}

# the pins face the channels, which take no cells, so the buffers are legalized before they are timed
detailed_placement
foreach round {1 2 3} {
  estimate_parasitics -placement
  set retapped 0
  foreach inst $srams {
    set late [expr {[arrival [$inst findITerm A_CLK]] - $sram_target}]
    if {$late > 0.1} {
      set x [[[$inst findITerm A_CLK] getBBox] xCenter]
      set y [[[$inst findITerm A_CLK] getBBox] yCenter]
      set tap($inst) [nearest_candidate $x $y [expr {[lindex [tap_arrival $tap($inst) $x $y] 0] - $late}]]
      tap_sram $inst $sram_buffer($inst) $tap($inst)
      set retapped 1
    }
  }
  if {$retapped} {
    detailed_placement
  }
}
foreach inst $srams {
  lassign $tap($inst) net time location
  set x [[[$inst findITerm A_CLK] getBBox] xCenter]
  set y [[[$inst findITerm A_CLK] getBBox] yCenter]
  puts [format "cts: %s taps %s, driver %.1f um away, tap at %.2f ns, clock pin at %.2f ns, %.2f ahead of the median" \
    [$inst getName] [$net getName] [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / $dbu}] $time \
    [arrival [$inst findITerm A_CLK]] [expr {$sram_target + $sram_lead - [arrival [$inst findITerm A_CLK]]}]]
}
foreach round {1 2} {
  estimate_parasitics -placement
  foreach inst $srams {
    set early [expr {$sram_target - [arrival [$inst findITerm A_CLK]]}]
    if {$early >= 0.12} {
      insert_delay [$sram_buffer($inst) findITerm A] $early
    }
  }
}
puts "cts: $delay_cells delay cells"

# the SPI clock mux's core_clk input leaves its leaf of the core_clk tree for the earliest tap that
# the tree offers with repeaters to the mux: in scan shift every nanosecond of the SPI registers'
# clock is hold delay on spi_mosi and spi_cs_n, which the functional window must also carry. On the
# leaf, with the mux's delay left out, spi_mosi to receive_shift[0] read -0.280 ns of shift hold at
# the fast corner and 0.559 ns of functional setup at the slow one on the global-route estimate, a
# window that delay cells (2.8 times slower at the slow corner) cannot fill; from the early tap the
# same path read +0.120 and +1.220 ns before any repair
foreach {clock mux} $muxes {
  if {$clock ne "spi_sclk"} {
    continue
  }
  set input [$mux findITerm A1]
  set before [arrival $input]
  lassign [$mux getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] spi_mux_test_clock]
  set net [odb::dbNet_create $block spi_mux_test_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set mux_tap [nearest_candidate $x $y -1.0]
  tap_sram $mux $buffer $mux_tap
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: %s core_clk input tapped at %s, %.2f ns, was %.2f" [$mux getName] [[lindex $mux_tap 0] getName] \
    [arrival $input] $before]
  # but no earlier than the port registers may shift: sign-off holds registers on port paths within
  # 3% of the period (1.2 ns in shift) of their clock's mean arrival at every corner, and from the
  # earliest tap the SPI registers read 1.63 ns early at the slow corner on the routed fifth pass,
  # 0.36 ns more than at this stage. They are delayed here to spi_shift_lead ahead of the core
  # registers' target
  measure_latency
  set values [lmap sink [sinks_below [output_net $mux]] {dict get $::latency $sink}]
  set through_core [expr {[percentile $values 0.5] - [arrival [$mux findITerm A0]] + [arrival $input]}]
  set early [expr {$target(core_clk) - $through_core}]
  puts [format "cts: %s registers at %.2f ns through the core_clk input, %.2f early" $clock $through_core $early]
  if {$early - $spi_shift_lead >= 0.12} {
    insert_delay [$buffer findITerm A] [expr {$early - $spi_shift_lead}]
    detailed_placement
    estimate_parasitics -placement
    measure_latency
    set values [lmap sink [sinks_below [output_net $mux]] {dict get $::latency $sink}]
    set through_core [expr {[percentile $values 0.5] - [arrival [$mux findITerm A0]] + [arrival $input]}]
    puts [format "cts: %s registers at %.2f ns through the core_clk input after the delay, %.2f early" $clock \
      $through_core [expr {$target(core_clk) - $through_core}]]
  }
}

# balancing and the sram taps load some leaves further, which then step up
detailed_placement
estimate_parasitics -placement
foreach inst [array names sized] {
  set size [[$inst getMaster] getName]
  size_clock_buffer $inst [lrange $clock_sizes [lsearch $clock_sizes $size] end]
}
puts "cts: leaf buffers by size after balancing, [clock_sizes_used]"

detailed_placement
check_placement -verbose
write_db build/flow/4_1_tree.odb
