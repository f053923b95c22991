# clock leaves on the global-route estimate. The tree stage sizes each leaf buffer to its loads on the
# placement estimate, which draws straight wires across the srams. Once routed, a leaf whose loads lie
# on both sides of an sram, or far along its edge, drives the wire round it: in release 2.0's run the
# gated leaf of the state B port's write data, a sg13g2_buf_4 north of its sram, gave its registers
# 160 um to the west and one 170 um to the south (below the sram) 0.479 and 0.558 ns of clock-pin
# slew at the slow corner once routed, against the flow's bar of 0.200 ns (sign-off's 150 ps at
# the typical corner), and even a sg13g2_buf_16 left the far pin over it.
#
# clock_leaf_size first sizes each driver of a register clock pin over the bar a step at a time
# (up to sg13g2_buf_16), on the global route's parasitics. A pin still over the bar then gets a
# buffer of its own near it: the pins over the bar on that net, grouped where they lie within twice
# clock_leaf_reach of each other, move with every load of the net within clock_leaf_reach of their
# centre to a sg13g2_buf_8 at that centre, one a group. The new buffer adds its
# delay to those registers only; the repairs that follow time them. clock_leaf_split builds them
# inside an incremental global route.
set clock_leaf_reach 30.0
set clock_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# register clock pins over the bar, by driver: dict of driver pin -> list of clock pins
proc clock_leaf_misses {bar} {
  set misses [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name $pin]] || [get_property $pin slew_max] <= $bar} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock_leaf_repair: [get_full_name $pin] has no single driver"
    }
    dict lappend misses $driver $pin
  }
  return $misses
}

proc clock_leaf_worst {count} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 [expr {$count - 1}]] {
    puts [format "clock_leaf_repair: %.3f ns at %s" {*}$item]
  }
}

proc clock_leaf_size {bar source} {
  puts "clock_leaf_repair: worst register clock-pin slews before, slow corner"
  clock_leaf_worst 5

  # sizing, every driver over the bar one step a round
  foreach step {1 2 3} {
    set sized 0
    dict for {driver pins} [clock_leaf_misses $bar] {
      set cell [get_cells -of_objects $driver]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set index [lsearch -exact $::clock_leaf_sizes $master]
      if {$index < 0 || $index == [llength $::clock_leaf_sizes] - 1} {
        continue
      }
      set larger [lindex $::clock_leaf_sizes [expr {$index + 1}]]
      replace_cell $cell $larger
      puts "clock_leaf_repair: [get_full_name $cell] $master -> $larger for [llength $pins] pins over $bar ns"
      incr sized
    }
    if {!$sized} {
      break
    }
    estimate_parasitics -$source
  }

  # the far pins that sizing leaves over the bar and their neighbours: one list of pins and a location
  # a driver
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set plan {}
  dict for {driver misses} [clock_leaf_misses $bar] {
    set cell [get_cells -of_objects $driver]
    set groups {}
    foreach pin $misses {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs([$box xCenter] - $gx) + abs([$box yCenter] - $gy) <= 2 * $::clock_leaf_reach * $dbu} {
          lset groups $i 2 [concat $members [list $pin]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [$box xCenter] [$box yCenter] [list $pin]]
      }
    }
    set taken {}
    foreach group $groups {
      set pins [lindex $group 2]
      set sx 0.0
      set sy 0.0
      foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set sx [expr {$sx + [$box xCenter]}]
        set sy [expr {$sy + [$box yCenter]}]
      }
      set cx [expr {$sx / [llength $pins]}]
      set cy [expr {$sy / [llength $pins]}]
      set names [lmap pin $pins {get_full_name $pin}]
      set loads {}
      foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"] {
        set name [get_full_name $pin]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        if {$name ni $taken && ($name in $names ||
            abs([$box xCenter] - $cx) + abs([$box yCenter] - $cy) <= $::clock_leaf_reach * $dbu)} {
          lappend loads [sta::sta_to_db_pin $pin]
          lappend taken $name
        }
      }
      puts [format "clock_leaf_repair: %s (%s): %d of its loads to a buffer at (%.1f, %.1f) um" [get_full_name $cell] \
        [get_property [get_lib_cells -of_objects $cell] name] [llength $loads] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
      lappend plan [list $loads [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    }
  }
  return $plan
}

# the plan's buffers, built in the database so that the incremental route takes their nets (insert_buffer
# stopped there with EST-0104); the placer legalizes them after
proc clock_leaf_split {plan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set split 0
  foreach item $plan {
    lassign $item loads x y
    incr split
    set source [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block $master clock_leaf_split_$split]
    set net [odb::dbNet_create $block clock_leaf_split_net_$split]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "clock_leaf_repair: [$buffer getName] on [$source getName] drives [$net getName], [llength $loads] loads"
  }
  puts "clock_leaf_repair: $split leaf nets split"
  return $split
}
