source flow/settings.tcl
source flow/common.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_verilog build/flow/1_synth.v
link_design doris_chip
read_constraints
check_constraints

# netlist cleanup
set tie_low [get_lib_pins */sg13g2_tielo/L_LO]
set tie_high [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5.0 $tie_low
repair_tie_fanout -separation 5.0 $tie_high
remove_buffers

# die and core, on the 30.24 um grid that rows (3.78 um) and sites (0.48 um) share, so that the core is square
set grid 30.24
set core_low [expr {ceil(($pad_offset + $pad_depth + $core_margin) / $grid) * $grid}]
set core_side [expr {round($core_side / $grid) * $grid}]
set core_high [expr {$core_low + $core_side}]
set die_side [expr {2 * $core_low + $core_side}]
puts "floorplan: core side $core_side, core origin $core_low, die side $die_side"
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low $core_high $core_high]

# tracks on the cell grid: rows are nine Metal1 pitches tall, sites one Metal2 pitch wide
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

set block [ord::get_db_block]
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
foreach {side row} {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH} {
  set suffix [string index $side 0]
  foreach {kind master} $supply_masters {
    set supply($kind) [lsort [lmap inst [get_cells -filter "ref_name == $master" *_$suffix*] {get_full_name $inst}]]
  }
  set pads {}
  foreach name $pad_order($side) {
    if {[info exists supply($name)]} {
      set supply($name) [lassign $supply($name) name]
      if {$name eq ""} {
        error "floorplan: the $side side has too few supply pads"
      }
    }
    if {[$block findInst $name] eq "NULL"} {
      error "floorplan: no pad $name"
    }
    lappend pads $name
  }
  foreach {kind master} $supply_masters {
    if {[llength $supply($kind)]} {
      error "floorplan: $side supply pads $supply($kind) have no place in the pad order"
    }
  }
  place_pads -row $row {*}$pads
}

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*"] -offset [list 5.0 -70.0]
remove_io_rows

# a buffer at each output pad's core-side input, on the core edge facing the pad, so that no core
# register drives a pad across the core margin (a scan-out pad input had a 4.95 ns slew)
set output_buffers 0
set pad_dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach pad [get_cells -filter "ref_name =~ sg13g2_IOPadOut*"] {
  set inst [$block findInst [get_full_name $pad]]
  set box [$inst getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $pad_dbu, $core_low + 5.0), $core_high - 5.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $pad_dbu, $core_low + 5.0), $core_high - 5.0)}]
  incr output_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [get_full_name $pad]/c2p] -location [list $x $y] \
    -buffer_name output_buffer_$output_buffers -net_name output_buffer_net_$output_buffers
}
puts "floorplan: $output_buffers output pads buffered"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
}

# srams
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != [expr {[llength $sram_places] / 4}]} {
  error "floorplan: [llength $srams] srams in the netlist, [expr {[llength $sram_places] / 4}] in the settings"
}
foreach {name x y orientation} $sram_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no sram $name"
  }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
  set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
  set x [string map [list west 0.0 east [expr {$core_side - $width}]] $x]
  set y [string map [list south 0.0 north [expr {$core_side - $height}]] $y]
  place_macro -macro_name $name -location [list [expr {$core_low + $x}] [expr {$core_low + $y}]] \
    -orientation $orientation -exact
}
foreach sram $srams {
  [$block findInst [get_full_name $sram]] setPlacementStatus FIRM
}

# process monitor keep-out in the north-east corner: no cells, no Metal1 to Metal5
# its lower edges are moved out to the site grid (0.48 um) in x and to a row edge (3.78 um) in y, so
# that the no-fill shapes drawn over it stay on the 5 nm manufacturing grid and rows end on a site
set keepout_edge [expr {$core_high - $keepout_fraction * $core_side}]
set keepout_x [expr {$core_low + floor(($keepout_edge - $core_low) / 0.48) * 0.48}]
set keepout_y [expr {$core_low + floor(($keepout_edge - $core_low) / 3.78) * 3.78}]
set keepout [list $keepout_x $keepout_y $core_high $core_high]
puts [format "floorplan: keep-out from (%.3f, %.3f) to the core's north-east corner" $keepout_x $keepout_y]
create_blockage -region $keepout
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# the router lets a wire end and its via reach up to 0.05 um past an obstruction's edge, so the
# routing layers above Metal2 get a 1 um strip outside the keep-out's west and south edges
set keepout_margin [expr {round(1.0 * $dbu)}]
foreach layer {Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x1 - $keepout_margin}] [expr {$y1 - $keepout_margin}] $x1 $y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 [expr {$y1 - $keepout_margin}] $x2 $y1
}

# channels between srams: partial blockages hold their density near half
set boxes {}
foreach sram $srams {
  set box [[$block findInst [get_full_name $sram]] getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] bx1 by1 bx2 by2
    set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
    set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
    if {$overlap_x > 0 && $gap_y > 0 && $gap_y <= $channel_max_width} {
      create_blockage -max_density $channel_density -region [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] \
        [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
    } elseif {$overlap_y > 0 && $gap_x > 0 && $gap_x <= $channel_max_width} {
      create_blockage -max_density $channel_density -region [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] \
        [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
    }
  }
}

# rows end at the keep-out and at the srams; a row that only touches the keep-out ends too,
# because its supply rail straddles the row edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= $y1 && [$box xMax] > $x1} {
    set site [$row getSite]
    set sites [expr {($x1 - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_create $block [$row getName] $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
    odb::dbRow_destroy $row
  }
}
# the srams carry NWell to their east and west edges (over most of their height) and a cell's NWell
# reaches up to 0.30 um past its side (sg13g2_slgcp_1), so rows stop 2.4 um (five sites) short of an
# sram in x: NW.b1 asks 1.8 um of PWell between NWells of different nets, and at 2.0 um a clock gate
# beside an sram's east edge left 1.75 um
cut_rows -halo_width_x 2.4 -halo_width_y 2.0

# every sram inside the core, clear of the keep-out, of the pads and of the other srams
set core [$block getCoreArea]
foreach sram $srams {
  set name [get_full_name $sram]
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  if {[$box xMax] > $x1 && [$box yMax] > $y1} {
    error "floorplan: $name reaches into the keep-out"
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne [$block findInst $name] && [$other isPlaced] && [[$other getMaster] getType] ni {CORE CORE_SPACER}
        && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      error "floorplan: $name overlaps [$other getName]"
    }
  }
}

write_db build/flow/2_1_floorplan.odb
