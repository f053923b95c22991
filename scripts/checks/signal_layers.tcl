set check signal_layers
source [file join [file dirname [info script]] odb_common.tcl]

set top_name [option --top Metal5]
set bond_pattern [option --bond bondpad_*]

set tech [ord::get_db_tech]
set top [$tech findLayer $top_name]
if {$top eq "NULL" || [$top getType] ne "ROUTING"} {
  fail "$top_name is not a routing layer"
}
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] > [$top getNumber]} {
    lappend above [$layer getName]
  }
}

proc um {x y} {
  return [format "(%.3f, %.3f) um" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc via_layers {via} {
  set names {}
  foreach box [$via getBoxes] {
    lappend names [[$box getTechLayer] getName]
  }
  return [lsort -unique $names]
}

proc over {names} {
  foreach name $names {
    if {$name in $::above} {
      return $name
    }
  }
  return ""
}

set offences {}
proc offence {net text} {
  lappend ::offences "[$net getName]: $text"
}

# bond pads, on which the ports' own pins may sit above the top layer
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[string match $bond_pattern [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set nets 0
set routed 0
set vias 0
set ports 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets

  # routed wire
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {0 0}
    set flagged {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
      }
      if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        incr vias
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layer [over [via_layers $via]]
        if {$layer ne "" && "via $layer" ni $flagged} {
          lappend flagged "via $layer"
          offence $net "via [$via getName] at [um {*}$point]"
        }
        continue
      }
      if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
        set layer [over [list [[$decoder getLayer] getName]]]
        if {$layer ne "" && "wire $layer" ni $flagged} {
          lappend flagged "wire $layer"
          offence $net "wire on $layer reaching [um {*}$point]"
        }
      }
    }
  }

  # special wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        incr vias
        if {[over [via_layers $via]] ne ""} {
          offence $net "special via [$via getName] at [um {*}[$box getViaXY]]"
        }
      } elseif {[over [list [[$box getTechLayer] getName]]] ne ""} {
        offence $net "special wire on [[$box getTechLayer] getName] at [um [$box xMin] [$box yMin]]"
      }
    }
  }

  # port pins above the top layer only on a bond pad
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [over [list [[$box getTechLayer] getName]]]
        if {$layer eq ""} {
          continue
        }
        set covered 0
        foreach bond $bond_boxes {
          lassign $bond x1 y1 x2 y2
          if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
            set covered 1
          }
        }
        if {$covered} {
          incr ports
        } else {
          offence $net "port [$bterm getName] on $layer at [um [$box xMin] [$box yMin]] is not on a bond pad"
        }
      }
    }
  }
}

if {$routed == 0} {
  fail "no signal or clock net of $database has a routed wire"
}
foreach text [lrange $offences 0 9] {
  puts "signal_layers: $text"
}

set figure [format "%s of %s signal and clock nets routed with %s vias; %d shapes on %s; %d port pins above %s on bond pads" \
  [grouped $routed] [grouped $nets] [grouped $vias] [llength $offences] [join $above ", "] $ports $top_name]
if {[llength $offences] > 0} {
  fail "$figure; first [lindex $offences 0]"
}
pass $figure
