# clock leaves on the global-route estimate. The tree stage sizes each leaf buffer to its loads on the
# placement estimate, which draws straight wires across the srams. Once routed, a leaf whose loads lie
# on both sides of an sram, or far along its edge, drives the wire round it: in release 2.0's run the
# gated leaf of the state B port's write data, a sg13g2_buf_4 north of its sram, gave its registers
# 160 um to the west and one 170 um to the south (below the sram) 0.479 and 0.558 ns of clock-pin
# slew at the slow corner once routed, against the flow's bar of 0.200 ns (sign-off's 150 ps at
# the typical corner), and even a sg13g2_buf_16 left the far pin over it.
#
# clock_leaf_repair first sizes each driver of a register clock pin over the bar a step at a time
# (up to sg13g2_buf_16), on the global route's parasitics. A pin still over the bar then gets a
# buffer of its own near it: the pins over the bar on that net, with every load of the net within
# clock_leaf_reach of their centre, move to a sg13g2_buf_8 at that centre. The new buffer adds its
# delay to those registers only; the repairs that follow time them. Call it inside an incremental
# global route, after the placer has its grid.
set clock_leaf_reach 30.0
set clock_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# register clock pins over the bar, by driving instance: dict of instance name -> list of pin names
proc clock_leaf_misses {bar} {
  set misses [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match spare_* $name] || [get_property $pin slew_max] <= $bar} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock_leaf_repair: $name has no single driver"
    }
    dict lappend misses [get_full_name [get_cells -of_objects $driver]] $name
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

proc clock_leaf_repair {bar} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  puts "clock_leaf_repair: worst register clock-pin slews before, slow corner"
  clock_leaf_worst 5
  # sizing: each round takes every driver over the bar one step up
  foreach step {1 2 3} {
    set sized 0
    dict for {inst_name pins} [clock_leaf_misses $bar] {
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $::clock_leaf_sizes $master]
      if {$index < 0 || $index == [llength $::clock_leaf_sizes] - 1} {
        continue
      }
      set larger [lindex $::clock_leaf_sizes [expr {$index + 1}]]
      replace_cell [get_cells [string map {[ \\[ ] \\]} $inst_name]] $larger
      puts "clock_leaf_repair: $inst_name $master -> $larger for [llength $pins] pins over $bar ns"
      incr sized
    }
    if {!$sized} {
      break
    }
  }
  # splitting: the far pins take a buffer of their own
  set split 0
  dict for {inst_name pins} [clock_leaf_misses $bar] {
    set inst [$block findInst $inst_name]
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      error "clock_leaf_repair: $inst_name drives $pins but has no X net"
    }
    set sx 0.0
    set sy 0.0
    foreach name $pins {
      set iterm [$block findITerm $name]
      set sx [expr {$sx + [[$iterm getBBox] xCenter]}]
      set sy [expr {$sy + [[$iterm getBBox] yCenter]}]
    }
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set box [$iterm getBBox]
      if {$name in $pins || abs([$box xCenter] - $cx) + abs([$box yCenter] - $cy) <= $::clock_leaf_reach * $dbu} {
        lappend loads $name
      }
    }
    incr split
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [string map {[ \\[ ] \\]} $loads]] \
      -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
      -buffer_name clock_leaf_split_$split -net_name clock_leaf_split_net_$split
    set new_net [$block findNet clock_leaf_split_net_$split]
    if {$new_net ne "NULL"} {
      $new_net setSigType CLOCK
    }
    puts [format "clock_leaf_repair: %s (%s) keeps %d loads, %d move to clock_leaf_split_%d at (%.1f, %.1f) um" \
      $inst_name [[$inst getMaster] getName] [expr {[llength [$net getITerms]] - 1 - [llength $loads]}] \
      [llength $loads] $split [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  }
  puts "clock_leaf_repair: $split leaf nets split"
  return $split
}
