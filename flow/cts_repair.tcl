source flow/corners.tcl
set clock_tree_built 1
read_stage build/flow/4_1_shift.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
estimate_parasitics -placement

# repair at both corners, with the port budgets taken from the built tree
# no buffer removal, which took out the shift session's hold buffers at the chain heads
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
if {[remove_buffer_chains]} {
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal
}
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock latency at the slow corner: the registers of each clock, and the sram clock pins
proc percentile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
}
proc active_arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(sg13g2_s?lgcp|RM_)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [active_arrival $pin]
    }
  }
}
dict for {clock values} $arrivals {
  set median($clock) [percentile $values 0.5]
  puts [format "cts: %s, %d registers from %.2f to %.2f ns, 5th, 50th and 95th percentile %.2f, %.2f and %.2f" $clock \
    [llength $values] [percentile $values 0.0] [percentile $values 1.0] [percentile $values 0.05] $median($clock) \
    [percentile $values 0.95]]
}
set srams [lmap sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {sta::sta_to_db_inst $sram}]
foreach inst $srams {
  set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  puts [format "cts: %s clock at %.2f ns, %.2f ahead of the median core_clk register" [$inst getName] $arrival \
    [expr {$median(core_clk) - $arrival}]]
}
# sram input hold at both corners, and the hold buffers in each channel between the srams
foreach inst $srams {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set line "cts: [$inst getName] input hold"
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $inputs -group_path_count 1] 0]
    append line [format " %.3f ns (%s)" [get_property $path slack] $corner]
  }
  puts $line
}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
# channels: the gaps of up to channel_max_width between two srams that face each other
set boxes [lmap inst $srams {$inst getBBox}]
set counted 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    set a [lindex $boxes $i]
    set b [lindex $boxes $j]
    set x1 [expr {max([$a xMin], [$b xMin])}]
    set x2 [expr {min([$a xMax], [$b xMax])}]
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    if {$x2 > $x1 && $y1 > $y2 && $y1 - $y2 <= $channel_max_width * $dbu} {
      set channel [list $x1 $y2 $x2 $y1]
    } elseif {$y2 > $y1 && $x1 > $x2 && $x1 - $x2 <= $channel_max_width * $dbu} {
      set channel [list $x2 $y1 $x1 $y2]
    } else {
      continue
    }
    lassign $channel cx1 cy1 cx2 cy2
    set inside 0
    foreach inst $hold_cells {
      lassign [$inst getLocation] x y
      if {$x >= $cx1 && $x < $cx2 && $y >= $cy1 && $y < $cy2} {
        incr inside
      }
    }
    incr counted $inside
    puts [format "cts: channel between %s and %s holds %d hold buffers" [[lindex $srams $i] getName] \
      [[lindex $srams $j] getName] $inside]
  }
}
puts "cts: [llength $hold_cells] hold buffers, [expr {[llength $hold_cells] - $counted}] outside the channels"

write_db build/flow/4_1_cts.odb
