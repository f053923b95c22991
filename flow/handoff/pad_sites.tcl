# pad sites of a placed block, one csv row each: west and east count from the south, south and
# north from the west, as the pad order of the settings does
set pad_columns {side order pad cell name direction bond_x_um bond_y_um}

proc pad_sites {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set sites [dict create west {} south {} east {} north {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    set along [expr {$side in {west east} ? $y : $x}]

    # the bond pad carries the port, or on a supply pad the supply net, which the pad cell has
    # no pin of its own for
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
      error "pad_sites: [$inst getName] has no bond pad IO_BOND_[$inst getName]"
    }
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
      error "pad_sites: [$bond getName] is not connected"
    }
    if {[$master getType] eq "PAD_POWER"} {
      set name [$net getName]
      set direction [string tolower [$net getSigType]]
    } else {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "pad_sites: [$bond getName] reaches [llength $ports] ports"
      }
      set name [[lindex $ports 0] getName]
      set direction [string tolower [[lindex $ports 0] getIoType]]
    }

    set bond_box [$bond getBBox]
    dict lappend sites $side [list $along [$inst getName] [$master getName] $name $direction \
      [format %.3f [expr {([$bond_box xMin] + [$bond_box xMax]) / 2 / $dbu}]] \
      [format %.3f [expr {([$bond_box yMin] + [$bond_box yMax]) / 2 / $dbu}]]]
  }

  set rows {}
  dict for {side members} $sites {
    set order 0
    foreach member [lsort -integer -index 0 $members] {
      lappend rows [join [list $side [incr order] {*}[lrange $member 1 end]] ,]
    }
  }
  return $rows
}
