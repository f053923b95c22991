if {[catch {
  read_db $::env(SUPPLY_DB)
  set block [ord::get_db_block]
  set channel [open $::env(SUPPLY_SHAPES) w]
  set dbu [$block getDefUnits]

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]

    # grid wires and vias
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          puts $channel [format "%s wire %s %.4f %.4f %.4f %.4f" $name [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        # the solver also runs segments across a via's own metal
        lassign [$box getViaXY] x y
        set cuts 0
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} {
            set cut_layer [$layer getName]
            incr cuts
            continue
          }
          puts $channel [format "%s wire %s %.4f %.4f %.4f %.4f" $name [$layer getName] \
            [expr {double($x + [$shape xMin]) / $dbu}] [expr {double($y + [$shape yMin]) / $dbu}] \
            [expr {double($x + [$shape xMax]) / $dbu}] [expr {double($y + [$shape yMax]) / $dbu}]]
        }
        puts $channel [format "%s via %s %.4f %.4f %.4f %.4f %d" $name $cut_layer \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $cuts]
      }
    }

    # supply pins of every placed cell, which the solver merges with the grid and carries current on
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isPlaced]} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        puts $channel [format "%s wire %s %.4f %.4f %.4f %.4f" $name [$layer getName] \
          [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
          [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
      }
    }

    # ports
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} {
            continue
          }
          puts $channel [format "%s wire %s %.4f %.4f %.4f %.4f" $name [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  close $channel
} message]} {
  puts "supply shapes: $message"
  exit 1
}
