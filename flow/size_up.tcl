# electrical repair by driver sizing, on extracted parasitics: repair_design buffers a net on its
# Steiner estimate, and on a routed net whose wire runs far longer than that estimate (a buf_1 into
# an SRAM write-data pin over 188 fF of routed wire, 1.63 ns of slew against 0.595) it found no
# buffer to add and left the driver as it was. Sizing keeps the net's pins, so the extracted
# parasitics stay valid and the check after each step is exact. Each pin over its slew or
# capacitance limit has its net's driver taken up the drive strengths of its own function until the
# pin is within the limit less the margin (a fraction), for what the reroute of the resized cell's
# nets may add. A driver that is no standard cell, or at its largest size, gets a buffer by its pin

proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit value slack]} {
      lappend pins [list $name $limit $value]
    } elseif {[regexp {VIOLATED} $line]} {
      error "size_up_drivers: unparsed line: $line"
    }
  }
  return $pins
}

proc find_pin_named {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq "" || [llength $pin] != 1} {
    error "size_up_drivers: no single pin named $name"
  }
  return $pin
}

# the next larger cell of the same function: sg13g2_<function>_<strength>
proc next_size {master dont_use} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> base strength]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $strength} {
      continue
    }
    set cell "${base}_$larger"
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $cell]} {
        set skip 1
      }
    }
    if {!$skip && [get_lib_cells -quiet */$cell] ne ""} {
      return $cell
    }
  }
  return ""
}

proc driver_of {name} {
  set pin [find_pin_named $name]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    error "size_up_drivers: $name has no single driver"
  }
  return [get_cells -of_objects $driver]
}

# slew pins are held to their limit less the margin, read from slew_max after each step; capacitance
# pins to the limit itself, since the next drive strength about doubles the driver's own limit. A
# larger cell also loads its input net more: where that puts an SRAM output over its own limit
# (0.06 pF at A_DOUT), the step is taken back and the cell stays at that size
# the release run left 2.64 ns of slew against 2.5 at pad_scan_out_0/c2p, whose driver this step
# had passed over with the pads' own pins
proc pad_own_pin {name} {
  expr {[string match pad_* $name] && ![string match pad_*/c2p $name]}
}

proc size_up_drivers {margin dont_use} {
  set slew_pins [dict create]
  foreach entry [violating_pins] {
    lassign $entry name limit value
    # the pad cells' pins are the pads' own (bond pad and board), but for c2p, which a core cell drives
    if {![pad_own_pin $name] && $limit < 1.0} {
      dict set slew_pins $name $limit
    }
  }
  set history [dict create]
  set frozen [dict create]
  for {set round 0} {$round < 5} {incr round} {
    set drivers [dict create]
    set reverted 0
    foreach entry [violating_pins] {
      set name [lindex $entry 0]
      if {[pad_own_pin $name]} {
        continue
      }
      set driver [driver_of $name]
      set driver_name [get_full_name $driver]
      if {[next_size [get_property [get_lib_cells -of_objects $driver] name] $dont_use] eq "" &&
          ![dict exists $history $driver_name]} {
        # an SRAM or a cell at its largest size: step back any load that this run made larger
        set net [get_nets -of_objects [find_pin_named $name]]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_name [get_full_name [get_cells -of_objects $load]]
          if {[dict exists $history $load_name] && ![dict exists $frozen $load_name]} {
            set masters [dict get $history $load_name]
            set previous [lindex $masters end]
            replace_cell [get_cells [string map {[ \\[ ] \\]} $load_name]] $previous
            dict set history $load_name [lrange $masters 0 end-1]
            dict set frozen $load_name 1
            puts "size_up_drivers: $load_name back to $previous for $name"
            incr reverted
          }
        }
      }
      dict set drivers $driver_name $name
    }
    dict for {name limit} $slew_pins {
      if {[get_property [find_pin_named $name] slew_max] > (1.0 - $margin) * $limit} {
        dict set drivers [get_full_name [driver_of $name]] $name
      }
    }
    set changed 0
    dict for {inst_name pin_name} $drivers {
      if {[dict exists $frozen $inst_name]} {
        continue
      }
      set inst [get_cells [string map {[ \\[ ] \\]} $inst_name]]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      set larger [next_size $master $dont_use]
      if {$larger eq ""} {
        continue
      }
      replace_cell $inst $larger
      dict lappend history $inst_name $master
      puts "size_up_drivers: $inst_name $master -> $larger for $pin_name"
      incr changed
    }
    if {!$changed && !$reverted} {
      break
    }
  }
  puts "size_up_drivers: [dict size $history] cells resized, [dict size $frozen] of them stepped back"
  buffer_drivers $dont_use
}

# what sizing cannot mend (an SRAM output over its 0.06 pF, a cell at its largest size or held at its
# size) gets a buffer by the driving pin, which then drives only that buffer; a later repair_design
# or route sees the buffer's net as any other
proc buffer_drivers {dont_use} {
  set block [ord::get_db_block]
  set buffered 0
  set nets [dict create]
  foreach entry [violating_pins] {
    set name [lindex $entry 0]
    if {[string match pad_* $name]} {
      continue
    }
    set driver [driver_of $name]
    set net [get_nets -of_objects [find_pin_named $name]]
    set driver_pin [get_pins -of_objects $net -filter "direction == output"]
    dict set nets [get_full_name $net] [list $driver_pin $name]
  }
  dict for {net_name entry} $nets {
    lassign $entry driver_pin name
    set iterm [sta::sta_to_db_pin $driver_pin]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # named here: without -buffer_name the command crashed in odb's name maker (signal 11)
    set number 0
    while {[$block findInst "eco_buffer_$number"] ne "NULL" || [$block findNet "eco_net_$number"] ne "NULL"} {
      incr number
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
      -location [list $x $y] -buffer_name "eco_buffer_$number" -net_name "eco_net_$number"
    puts "buffer_drivers: sg13g2_buf_4 at ([format %.1f $x], [format %.1f $y]) after [get_full_name $driver_pin] for $name"
    incr buffered
  }
  puts "buffer_drivers: $buffered buffers"
}
