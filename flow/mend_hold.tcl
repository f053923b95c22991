# Hold endpoints that repair_timing leaves (RSZ-0064) although their setup has room: at global route
# the shift round's hold repair stayed 930 iterations on the BIST controller's fail_sync[7] to the
# beacon collar's drain[0] scan input (-0.143 ns at the fast corner, 38.6 ns of setup at the slow
# one), inserting and taking back buffers without a gain. Each such load pin gets a delay cell or a
# buffer of its own, beside the pin, sized from the hold it lacks; a cell goes in only where the setup
# slack at the slow corner keeps at least three times the cell's slow delay as estimated below.

# fast-corner delay of each cell into a light load, and its slow-corner cost, in ns (the kit's
# Liberty at about 10 fF; a delay cell is about 2.8 times slower at the slow corner)
set mend_cells {
  sg13g2_dlygate4sd3_1 0.30 0.85
  sg13g2_dlygate4sd1_1 0.13 0.36
  sg13g2_buf_1 0.05 0.15
}

proc mend_hold_worst {pin corner side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

# returns the number of cells inserted; margin is the hold slack aimed at
proc mend_hold {margin {limit 200}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count $limit -endpoint_path_count 1 \
      -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend pins [get_full_name $pin] [get_property $path slack]
  }
  set mended 0
  set left 0
  foreach {name slack} $pins {
    set pin [get_pins $name]
    set need [expr {$margin - $slack}]
    set room [mend_hold_worst $pin slow max]
    set chosen ""
    foreach {cell fast slow} $::mend_cells {
      if {$room ne "" && $room >= 3.0 * $slow} {
        set chosen $cell
        if {$fast <= $need} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      puts [format "mend_hold: %s %.3f ns left, setup room %s ns too small" $name $slack $room]
      incr left
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set number 0
    while {[$block findInst "hold_mend_$number"] ne "NULL" || [$block findNet "hold_mend_net_$number"] ne "NULL"} {
      incr number
    }
    insert_buffer -buffer_cell $chosen -load_pins $pin -location [list $x $y] \
      -buffer_name "hold_mend_$number" -net_name "hold_mend_net_$number"
    puts [format "mend_hold: %s %.3f ns, %s before it (setup room %.3f ns)" $name $slack $chosen $room]
    incr mended
  }
  puts "mend_hold: $mended cells, $left endpoints left"
  return $mended
}
