source flow/settings.tcl
source flow/common.tcl

read_db build/flow/2_3_pdn.odb
read_constraints
check_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the kit's exclusions and the pads
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# utilization at placement start: cells and srams over the core less the keep-out
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set keepout_area [expr {pow($keepout_fraction * [$core dx] / $dbu, 2)}]
set utilization [format %.1f [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]]

global_placement -timing_driven -routability_driven -density $place_density
set channel [open build/flow/reports/placement_start.txt w]
puts $channel "utilization at placement start: $utilization% of the core less the keep-out"
close $channel
write_db build/flow/3_1_gpl.odb
