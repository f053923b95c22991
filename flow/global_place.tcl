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

# the channels' partial blockages have held global placement near half density there; the detailed
# placer and the tree builder treat any blockage that is not soft as hard and would push every cell
# out of the channels, so the partial blockages become soft ones from here on
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    $blockage setSoft
    incr channels
  }
}
puts "global_place: $channels channel blockages made soft"
if {$channels == 0} {
  error "global_place: no channel blockage found"
}

# legal positions from the start, so that stitching and the checks see the cells where they stay;
# cells that global placement left over a flush sram may need to travel past the next channel
detailed_placement -max_displacement {600 600}
estimate_parasitics -placement
write_timing_report build/flow/reports/global_place_timing.rpt \
  [list "utilization at placement start: $utilization% of the core less the keep-out"]

write_db build/flow/3_1_global_place.odb
