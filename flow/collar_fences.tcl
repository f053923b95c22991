source flow/settings.tcl
source flow/common.tcl

read_db build/flow/3_1_gpl.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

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
puts "collar_fences: $channels channel blockages made soft"
if {$channels == 0} {
  error "collar_fences: no channel blockage found"
}

# each bist collar in a fence along its sram's pin edge, the width of the sram and deep enough for
# its cells at 35% density but at most ten rows (37.8 um), on the row and site grid beyond the
# sram's 2 um row halo; the macros' pins lie on their bottom edge, which MX turns to the top. At
# 60% the fences packed the pin rows, and global routing overflowed there (3,491 overflows after
# three rounds, most along the meas sram's pin row and west of it). Global placement diverged on
# thin fences (GPL-0305), so they are drawn after it and the detailed placer moves the collars in
set fence_density 0.35
set fence_rows_max 10
set row_height 3.78
foreach {collar sram} $collar_srams {
  set inst [$block findInst $sram]
  if {$inst eq "NULL"} {
    error "collar_fences: no sram $sram for $collar"
  }
  set members {}
  set area 0.0
  foreach cell [$block getInsts] {
    if {[string match "u_core.u_mbist.$collar.*" [$cell getName]]} {
      lappend members $cell
      set master [$cell getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {[llength $members] == 0} {
    error "collar_fences: no cells in $collar"
  }
  # synthesis names only the registers; the logic that feeds nothing but the collar joins it too,
  # found backwards from the members' inputs
  set member [dict create]
  foreach cell $members {
    dict set member [$cell getName] 1
  }
  set pending $members
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $member [$source getName]] ||
            [[$source getMaster] getType] ne "CORE" || [string match u_core.u_mbist.* [$source getName]]} {
          continue
        }
        set outside 0
        foreach output [$source getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $member [[$load getInst] getName]]} {
                set outside 1
              }
            }
          }
        }
        if {!$outside} {
          dict set member [$source getName] 1
          lappend members $source
          lappend pending $source
          set master [$source getMaster]
          set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        }
      }
    }
  }
  # on the row and site grid, outside the srams' 2 um row halo
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set row [expr {round($row_height * $dbu)}]
  set site [expr {round(0.48 * $dbu)}]
  set halo [expr {round(2.0 * $dbu)}]
  set x1 [expr {[$core xMin] + int(ceil(double([$box xMin] - [$core xMin]) / $site)) * $site}]
  set x2 [expr {[$core xMin] + int(floor(double([$box xMax] - [$core xMin]) / $site)) * $site}]
  set width [expr {($x2 - $x1) / $dbu}]
  set rows [expr {min($fence_rows_max, max(2, int(ceil($area / $fence_density / $width / $row_height))))}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row)) * $row}]
    set y2 [expr {$y1 + $rows * $row}]
  } else {
    set y2 [expr {[$core yMin] + int(floor(double([$box yMin] - $halo - [$core yMin]) / $row)) * $row}]
    set y1 [expr {$y2 - $rows * $row}]
  }
  set depth [expr {$rows * $row_height}]
  set region [odb::dbRegion_create $block $collar]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $collar]
  foreach cell $members {
    $group addInst $cell
  }
  puts [format "collar_fences: %s, %d cells (%.0f um2) in a %.1f x %.1f um fence at y %.2f to %.2f" $collar \
    [llength $members] $area $width $depth [expr {$y1 / $dbu}] [expr {$y2 / $dbu}]]
}

# legal positions from the start, so that stitching and the checks see the cells where they stay;
# cells that global placement left over a flush sram may need to travel past the next channel
detailed_placement -max_displacement {600 600}
estimate_parasitics -placement
set channel [open build/flow/reports/placement_start.txt r]
set start [string trim [read $channel]]
close $channel
write_timing_report build/flow/reports/global_place_timing.rpt [list $start]

write_db build/flow/3_1_global_place.odb
