source flow/corners.tcl
set eco_dir $::env(ECO_FLOW)

# A session from the edited database routes its touched nets as a detailed route of the whole die
# would: it rips up neighbours, and the router stopped in its second pass with DRT-1231 (no access
# point on _207550_/A1, a touched pin), also with the neighbours held. From a def, with every net
# that the change leaves alone held as fixed special wiring, the touched nets route on their own.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# the def reader refuses the placer's soft, partial placement blockages, which routing does not use
set channel [open $eco_dir/eco_edit.def]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not $lines "*- PLACEMENT + SOFT + PARTIAL*"]
set dropped [expr {[llength $lines] - [llength $kept]}]
set text [join $kept \n]
regexp {\nBLOCKAGES ([0-9]+) ;} $text -> count
regsub {\nBLOCKAGES [0-9]+ ;} $text "\nBLOCKAGES [expr {$count - $dropped}] ;" text
set channel [open $eco_dir/eco_route_input.def w]
puts -nonewline $channel $text
close $channel
read_def $eco_dir/eco_route_input.def
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal4
set_dont_use $dont_use_cells

set touched {}
set channel [open $eco_dir/nets_touched.txt]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name in the def"
  }
  lappend touched $net
}
close $channel

# a held net's wire is copied into special shapes and set aside
set held [dict create]
set tech [[ord::get_db] getTech]

# patches in the def's nets: a point and a rectangle relative to it
set patches [dict create]
set patch_count 0
set net_name ""
set in_nets 0
foreach line $kept {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net_name $name
    }
    if {[regexp {(?:ROUTED|NEW) (\S+) \( (\S+) (\S+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx1 dy1 dx2 dy2]} {
      if {![string is integer $x] || ![string is integer $y]} {
        error "route: a patch of $net_name has no full point: $line"
      }
      dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      incr patch_count
    }
  }
}
set patches_held 0
proc hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::dbWirePathItr]
  $path_itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }

  # the router's patches are not path shapes, and come from the def
  set name [$net getName]
  if {[dict exists $::patches $name]} {
    foreach patch [dict get $::patches $name] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr ::patches_held
    }
  }
  $wire detach
  $net setSpecial
  dict set ::held $net [list $wire $swire]
}

proc unhold {net} {
  lassign [dict get $::held $net] wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  dict unset ::held $net
}

# nets that an earlier session's markers named are routed again from the start
set released {}
if {[file exists $eco_dir/nets_released.txt]} {
  set channel [open $eco_dir/nets_released.txt]
  foreach name [split [string trim [read $channel]] \n] {
    lappend released [$block findNet $name]
  }
  close $channel
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $touched || [$net getWire] eq "NULL"} {
    continue
  }
  if {$net ni $released} {
    hold $net
  }
}
foreach net [concat $touched $released] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set patches_routed 0
foreach net [concat $touched $released] {
  if {[dict exists $patches [$net getName]]} {
    incr patches_routed [llength [dict get $patches [$net getName]]]
  }
}
if {$patches_held + $patches_routed != $patch_count} {
  error "route: $patch_count patches in the def, $patches_held on held nets and $patches_routed on routed ones"
}
puts "route: [dict size $held] nets held as special wiring with $patches_held patches, [llength $released] released by earlier markers"

global_route -congestion_report_file $eco_dir/reports/congestion_eco.rpt
# antennas are mended by layer jumpers alone, since no diode cell may be added
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10

# The spares' pins lie under wiring that their neighbours laid over them. After eight passes the
# markers that remain are against held wiring: the held nets that they name are added to
# nets_released.txt, and make runs this session again (at most four times)
detailed_route -output_drc $eco_dir/reports/route_drc_eco.rpt -verbose 1 -droute_end_iter 8
set channel [open $eco_dir/reports/route_drc_eco.rpt]
set report [read $channel]
close $channel
set named {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $held $net] && $net ni $named} {
    lappend named $net
  }
}
set markers [regexp -all {violation type} $report]
puts "route: $markers markers, [llength $named] held nets among them"
if {$markers > 0 && [llength $named] > 0} {
  set channel [open $eco_dir/nets_released.txt w]
  puts $channel [join [lmap net [concat $released $named] {$net getName}] \n]
  close $channel
  puts "route: [llength $named] more nets released for the next session"
  exit
}
if {$markers > 0} {
  error "route: $markers router markers, none against held wiring"
}

dict for {net pair} $held {
  unhold $net
}
set channel [open $eco_dir/nets_rerouted.txt w]
puts $channel [join [lsort [lmap net [concat $touched $released] {$net getName}]] \n]
close $channel
puts "route: [llength $touched] touched and [llength $released] neighbouring nets routed"

check_antennas -report_file $eco_dir/reports/antennas_eco.rpt
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells {bondpad_70x70} $eco_dir/6_final.v
