source flow/corners.tcl
set eco_dir $::env(ECO_FLOW)
set clock_tree_built 1
read_stage build/flow/6_final.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc loads {net} {
  lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco: $what is [$inst getName], a [master_of $inst], not $pattern"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc um {value} {
  format %.1f [expr {$value / $::dbu}]
}

# the frozen logic that the change joins, found from the registers it starts at

# CONTROL write: each CONTROL flop's D is an o21ai with A1 the inverted write data bit, A2 the
# inverted CONTROL write strobe and B1 the nand of that strobe with the flop's own output
set fe_reset_flop [find_inst {u_core.u_register_port.u_register_file.fe_reset$_DFFE_PN0P_}]
set fe_reset_next [driver [pin_net $fe_reset_flop D]]
expect_master $fe_reset_next sg13g2_o21ai_1 "the FE_RESET next-state gate"
set write_control_n [pin_net $fe_reset_next A2]
set hold_gate [driver [pin_net $fe_reset_next B1]]
if {[pin_net $hold_gate A] ne $write_control_n || [pin_net $hold_gate B] ne [pin_net $fe_reset_flop Q]} {
  error "eco: [$hold_gate getName] is not the nand of the CONTROL write strobe and FE_RESET"
}

# CONTROL address decode: the strobe is the nand of the decode and the register write
set strobe_gate [driver $write_control_n]
expect_master $strobe_gate sg13g2_nand2_1 "the CONTROL write strobe"
set control_select [pin_net $strobe_gate A]

# write data bit 3, inverted
set write_data_3 [pin_net [find_inst {u_core.u_register_port.meas_write_data\[3\]$_DFFE_PN0P_}] Q]
set write_data_3_n ""
foreach iterm [loads $write_data_3] {
  if {[master_of [$iterm getInst]] eq "sg13g2_inv_1"} {
    set write_data_3_n [pin_net [$iterm getInst] Y]
  }
}
if {$write_data_3_n eq ""} {
  error "eco: no inverter on [$write_data_3 getName]"
}

# register read bit 3: the response word takes {register read data, 32'd0} in the REGISTER
# state, through an a22oi whose B pins are the state and the register file's read data bit
set response_flop [find_inst {u_core.u_register_port.response_data\[35\]$_DFFE_PN0P_}]
set response_next [driver [pin_net $response_flop D]]
expect_master $response_next sg13g2_o21ai_1 "the response bit 35 next-state gate"
set register_term [driver [pin_net $response_next A2]]
expect_master $register_term sg13g2_a22oi_1 "the register read term of response bit 35"
set valid [pin_net $register_term B1]
while {![string match *sdfrbpq* [master_of [driver $valid]]]} {
  set valid [pin_net [driver $valid] A]
}
if {[$valid getName] ne "u_core.u_register_port.register_valid"} {
  error "eco: [$register_term getName]/B1 comes from [$valid getName], not register_valid"
}
set read_data_3 [pin_net $register_term B2]
set read_data_pin [$register_term findITerm B2]

# epoch detector: epoch_previous feeds a nor2b (Y = !A & B_N) with the synchronized input on B_N
set epoch_synced [find_net u_core.u_measurement.epoch_synced]
set epoch_previous [find_net u_core.u_measurement.epoch_previous]
set edge_gate ""
foreach iterm [loads $epoch_previous] {
  if {[master_of [$iterm getInst]] eq "sg13g2_nor2b_1"} {
    set edge_gate [$iterm getInst]
  }
}
if {$edge_gate eq "" || [pin_net $edge_gate A] ne $epoch_previous || [pin_net $edge_gate B_N] ne $epoch_synced} {
  error "eco: no rising-edge gate on epoch_previous and epoch_synced"
}
set rising_edge [pin_net $edge_gate Y]
set edge_loads [loads $rising_edge]

# reset of the CONTROL register and the scan enable, taken from their buffer trees
proc tree_nets {net} {
  set root $net
  while {[regexp {^sg13g2_buf_} [master_of [driver $root]]]} {
    set root [pin_net [driver $root] A]
  }
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [loads $current] {
      if {[regexp {^sg13g2_buf_} [master_of [$iterm getInst]]]} {
        lappend queue [pin_net [$iterm getInst] X]
      }
    }
  }
  return $nets
}

proc nearest_tree_net {nets point fanout_limit} {
  lassign $point x y
  set best ""
  foreach net $nets {
    if {[llength [loads $net]] >= $fanout_limit} {
      continue
    }
    lassign [center [driver $net]] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: every net of the tree already drives $fanout_limit pins"
  }
  return $best
}

# spare cells, nearest first, each used once
set used_spares {}
proc spare {cell point} {
  lassign $point x y
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_.+_$cell\$" [$inst getName]] || [$inst getName] in $::used_spares} {
      continue
    }
    lassign [center $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare $cell left"
  }
  lappend ::used_spares [$best getName]
  return $best
}

# every spare input leaves its tie net, and dont_touch is lifted while the pins move
set rewired {}
proc wire {inst pin net} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend ::rewired $inst
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $::block $name
}

# wiring by net pins, before and after, names the nets to route again
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}


# the register, near the write strobe and the read-back; its output keeps the name that synthesis
# gives the register's output, which equiv matches it by
set register_point [centroid [list $strobe_gate [driver $write_data_3_n] $register_term]]
set flop [spare flop1 $register_point]
set falling [new_net u_core.epoch_falling]
wire $flop Q $falling

# next state: write ? data[3] : falling, as nand(!(write & data), nand(!write, falling))
set write_set [new_net eco_epoch_falling_write_set]
set write_set_n [new_net eco_epoch_falling_write_set_n]
set hold_n [new_net eco_epoch_falling_hold_n]
set next [new_net eco_epoch_falling_next]
set flop_point [center $flop]
set gate [spare nor1 $flop_point]
wire $gate A $write_control_n
wire $gate B $write_data_3_n
wire $gate Y $write_set
set gate [spare inv1 $flop_point]
wire $gate A $write_set
wire $gate Y $write_set_n
set gate [spare nand1 $flop_point]
wire $gate A $write_control_n
wire $gate B $falling
wire $gate Y $hold_n
set gate [spare nand2 $flop_point]
wire $gate A $write_set_n
wire $gate B $hold_n
wire $gate Y $next
wire $flop D $next

# chip reset as on the other CONTROL bits, and the scan enable
set reset_net [nearest_tree_net [tree_nets [pin_net $fe_reset_flop RESET_B]] $flop_point 8]
wire $flop RESET_B $reset_net

# read-back: bit 3 of the register read data gains falling & (address == CONTROL)
set read_point [centroid [list [driver $read_data_3] $register_term]]
set read_control_n [new_net eco_read_control_n]
set read_data_3_n [new_net eco_read_data_3_n]
set read_data_3_new [new_net eco_read_data_3]
set gate [spare nand1 $read_point]
wire $gate A $control_select
wire $gate B $falling
wire $gate Y $read_control_n
set gate [spare inv1 $read_point]
wire $gate A $read_data_3
wire $gate Y $read_data_3_n
set gate [spare nand2 $read_point]
wire $gate A $read_data_3_n
wire $gate B $read_control_n
wire $gate Y $read_data_3_new
$read_data_pin disconnect
$read_data_pin connect $read_data_3_new

# the select travels to the measurement unit through a spare buffer beside the register
set falling_far [new_net eco_epoch_falling_far]
set gate [spare buf1 $flop_point]
wire $gate A $falling
wire $gate X $falling_far

# edge select: falling ? (!synced & previous) : (synced & !previous), the rising term being the
# frozen detector's output
set detector_point [center $edge_gate]
set rising_select [new_net eco_epoch_rising_select]
set falling_synced [new_net eco_epoch_falling_synced]
set falling_edge_n [new_net eco_epoch_falling_edge_n]
set rising_edge_n [new_net eco_epoch_rising_edge_n]
set gate [spare inv1 $detector_point]
wire $gate A $falling_far
wire $gate Y $rising_select
set gate [spare nor1 $detector_point]
wire $gate A $rising_select
wire $gate B $epoch_synced
wire $gate Y $falling_synced
set gate [spare nand1 $detector_point]
wire $gate A $falling_synced
wire $gate B $epoch_previous
wire $gate Y $falling_edge_n
set gate [spare nand2 $detector_point]
wire $gate A $rising_select
wire $gate B $rising_edge
wire $gate Y $rising_edge_n

# the selected edge drives the detector's loads
set epoch_edge [new_net eco_epoch_edge]
set gate [spare nand1 [centroid [lmap iterm $edge_loads {$iterm getInst}]]]
wire $gate A $falling_edge_n
wire $gate B $rising_edge_n
wire $gate Y $epoch_edge
foreach iterm $edge_loads {
  $iterm disconnect
  $iterm connect $epoch_edge
}

# scan: the flop goes into the chain link whose two flops lie nearest, both on core_clk leaves so
# that no lockup latch is needed; the chain grows by one
proc on_core_leaf {inst} {
  string match *core_clk_core_regs [[pin_net $inst CLK] getName]
}
lassign $flop_point fx fy
set best ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [master_of $inst]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set link [[$inst findITerm SCD] getNet]
  if {$link eq "NULL" || $link eq $falling} {
    continue
  }
  set previous [driver $link]
  if {![string match sg13g2_sdfrbpq* [master_of $previous]] || [[$previous findITerm Q] getNet] ne $link} {
    continue
  }
  if {![on_core_leaf $inst] || ![on_core_leaf $previous] || [llength [loads $link]] >= 8} {
    continue
  }
  lassign [center $inst] nx ny
  lassign [center $previous] px py
  set added [expr {hypot($px - $fx, $py - $fy) + hypot($nx - $fx, $ny - $fy) - hypot($nx - $px, $ny - $py)}]
  if {$best eq "" || $added < $best_added} {
    set best $inst
    set best_added $added
  }
}
set scan_next $best
set scan_link [pin_net $scan_next SCD]
set scan_previous [driver $scan_link]
wire $flop SCD $scan_link
[$scan_next findITerm SCD] disconnect
[$scan_next findITerm SCD] connect $falling
set scan_enable [nearest_tree_net [tree_nets [pin_net $scan_next SCE]] $flop_point 8]
wire $flop SCE $scan_enable
puts "eco: scan chain link [$scan_previous getName] -> [$flop getName] -> [$scan_next getName], [um $best_added] um added"

foreach inst $rewired {
  $inst setDoNotTouch true
}

# listing of the spares used
set listing [open $eco_dir/spares_used.csv w]
puts $listing "cluster,instance,cell,x_um,y_um,pins"
foreach name $used_spares {
  set inst [find_inst $name]
  regexp {^spare_(.+)_[^_]+$} $name -> cluster
  set pins [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    string cat [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
  }]
  lassign [$inst getLocation] x y
  puts $listing [join [list $cluster $name [master_of $inst] [um $x] [um $y] [join $pins " "]] ,]
}
close $listing
puts "eco: [llength $used_spares] spare cells used, listed in $eco_dir/spares_used.csv"

# the nets whose pins changed lose their wires, and route.tcl routes them in a session of its own
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
      (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $eco_dir/nets_touched.txt w]
puts $channel [join [lsort [lmap net $touched {$net getName}]] \n]
close $channel
puts "eco: [llength $touched] nets touched: [join [lsort [lmap net $touched {$net getName}]] {, }]"

write_def $eco_dir/eco_edit.def
