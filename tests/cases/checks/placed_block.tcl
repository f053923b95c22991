set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

file mkdir build/checks/cases
set stub build/checks/cases/fixture.v
set channel [open $stub w]
puts $channel "module fixture ();\nendmodule"
close $channel
read_verilog $stub
link_design fixture

proc new_core {side_um} {
  set margin 30.24
  set die [expr {$side_um + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side_um}] [expr {$margin + $side_um}]] \
    -site CoreSite
  return [ord::get_db_block]
}

# a cell takes the orientation of the row it sits on
proc place {block inst x y} {
  if {![info exists ::row_orients]} {
    foreach row [$block getRows] {
      dict set ::row_orients [[$row getBBox] yMin] [$row getOrient]
    }
    set ::row_height [[lindex [$block getRows] 0] getBBox]
    set ::row_height [expr {[$::row_height yMax] - [$::row_height yMin]}]
    set ::row_bottom [lindex [lsort -integer [dict keys $::row_orients]] 0]
  }
  set y [expr {$::row_bottom + ($y - $::row_bottom) / $::row_height * $::row_height}]
  set orient R0
  if {[dict exists $::row_orients $y]} {
    set orient [dict get $::row_orients $y]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_cell {block name master_name x_um y_um} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  place $block $inst [expr {round($x_um * 1000)}] [expr {round($y_um * 1000)}]
  return $inst
}

# count cells of one master in rows from the core's lower left
proc fill_rows {block prefix master_name count} {
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [$core xMin]
  set y [$core yMin]
  for {set i 0} {$i < $count} {incr i} {
    if {$x + $width > [$core xMax]} {
      set x [$core xMin]
      incr y $height
    }
    place $block [odb::dbInst_create $block $master $prefix$i] $x $y
    incr x $width
  }
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# one spare cluster with its inputs on two tie cells and its clock pins on a buffer
proc add_cluster {block cluster x_um y_um {open_pin ""} {tied_clock 0}} {
  set cells {
    inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 buf0 sg13g2_buf_1 buf1 sg13g2_buf_1
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 gate sg13g2_slgcp_1
  }
  set prefix spare_${cluster}_
  set low [odb::dbNet_create $block ${prefix}low]
  set high [odb::dbNet_create $block ${prefix}high]
  set x [expr {$x_um - 30.0}]
  connect [add_cell $block ${prefix}tielo sg13g2_tielo $x $y_um] L_LO $low
  set x [expr {$x + 2.4}]
  connect [add_cell $block ${prefix}tiehi sg13g2_tiehi $x $y_um] L_HI $high
  set clock [odb::dbNet_create $block ${prefix}clock]
  set x [expr {$x + 2.4}]
  set buffer [add_cell $block clock_$prefix sg13g2_buf_2 $x $y_um]
  connect $buffer A $low
  connect $buffer X $clock
  set x [expr {$x + 2.4}]
  foreach {name master_name} $cells {
    set x [expr {$x + 2.4}]
    set inst [add_cell $block $prefix$name $master_name $x $y_um]
    set x [expr {$x + [[$inst getMaster] getWidth] / 1000.0}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {"$name/[$mterm getName]" eq $open_pin} {
        continue
      }
      if {[$mterm getName] eq "CLK" && !$tied_clock} {
        $iterm connect $clock
      } else {
        $iterm connect [expr {[$mterm getName] eq "RESET_B" ? $high : $low}]
      }
    }
  }
}

# clusters on a 150 um grid, none in the keep-out
proc add_clusters {block {skip {}} {open_pin {}} {tied_clock 0}} {
  set core [$block getCoreArea]
  set cluster 0
  foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
      if {$row == 3 && $column == 3} {
        continue
      }
      incr cluster
      if {$cluster in $skip} {
        continue
      }
      set x [expr {[$core xMin] / 1000.0 + 75 + 150 * $column}]
      set y [expr {[$core yMin] / 1000.0 + 75 + 150 * $row}]
      add_cluster $block $cluster $x $y [expr {$cluster == 6 ? $open_pin : ""}] [expr {$cluster == 6 && $tied_clock}]
    }
  }
}

# a routed wire from a layer and a list of points {x y} in um and via names
proc add_route {net layer args} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  foreach step $args {
    if {[llength $step] == 2} {
      $encoder addPoint [expr {round([lindex $step 0] * 1000)}] [expr {round([lindex $step 1] * 1000)}]
    } else {
      $encoder addTechVia [[ord::get_db_tech] findVia $step]
    }
  }
  $encoder end
}

proc add_port {net name layer x_um y_um side_um} {
  set bterm [odb::dbBTerm_create $net $name]
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {round($x_um * 1000)}]
  set y [expr {round($y_um * 1000)}]
  set side [expr {round($side_um * 1000)}]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x $y [expr {$x + $side}] [expr {$y + $side}]
  $bpin setPlacementStatus FIRM
}

# an input pad cell with its bond pad, whose TopMetal2 carries the port
proc add_bond_pad {block name x_um y_um} {
  set net [odb::dbNet_create $block $name]
  foreach {inst_name master_name} [list pad_$name sg13g2_IOPadIn bond_$name bondpad_70x70] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
    $inst setLocation [expr {round($x_um * 1000)}] [expr {round($y_um * 1000)}]
    $inst setPlacementStatus FIRM
    connect $inst pad $net
  }
  add_port $net $name TopMetal2 $x_um $y_um 70
  return $net
}

# a supply strap on TopMetal1 and TopMetal2 with a TopVia2 between them
proc add_top_strap {block name type x_um y_um length_um} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set swire [odb::dbSWire_create $net ROUTED]
  set tech [ord::get_db_tech]
  set x [expr {round($x_um * 1000)}]
  set y [expr {round($y_um * 1000)}]
  set length [expr {round($length_um * 1000)}]
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x $y [expr {$x + $length}] [expr {$y + 10000}] STRIPE
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x $y [expr {$x + 10000}] [expr {$y + $length}] STRIPE
  odb::dbSBox_create $swire [$tech findVia TopVia2EWNS] [expr {$x + 5000}] [expr {$y + 5000}] STRIPE
  return $net
}
