source flow/corners.tcl
set clock_tree_built 1
read_stage build/flow/4_2_spares.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# congestion pictures: the whole die, and the state channel's east mouth, where both state srams' read
# buses and requests meet
proc save_congestion {} {
  set boxes {}
  foreach name {u_core.u_state_port_a.u_sram.u_macro u_core.u_state_port_b.u_sram.u_macro} {
    lappend boxes [[$::block findInst $name] getBBox]
  }
  lassign $boxes upper lower
  set mouth_x [expr {max([$upper xMax], [$lower xMax]) / $::dbu}]
  set area [list [expr {$mouth_x - 300}] [expr {min([$upper yMin], [$lower yMin]) / $::dbu - 100}] \
    [expr {$mouth_x + 300}] [expr {max([$upper yMax], [$lower yMax]) / $::dbu + 100}]]
  set picture [list -display_option [list "Heat Maps/Routing Congestion" true] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
  save_image -area $area -width 1600 {*}$picture build/flow/reports/state_channel_congestion.png
  save_image -width 2000 {*}$picture build/flow/reports/global_route_congestion.png
}

# track reserve, most on Metal2, which carries the pin access; with 0.3, 0.2 and 0.1 the global
# route used 27% of Metal2 and 9% of Metal4, and detailed routing met 35,000 violations after its
# first pass (mostly Metal2 shorts) and took 25 minutes a pass
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# a route with overflow still leaves its pictures behind
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file build/flow/reports/congestion.rpt -verbose} message]} {
  save_congestion
  error $message
}

# electrical repair on global-route parasitics, then route what moved; setup and hold are repaired
# after detailed routing on extracted parasitics, because the global-route estimate read hold 0.7 ns
# worse than placement on the scan paths and hold repair on it stalled after 170 buffers
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair.rpt

# antennas, by diodes beside the gates
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file build/flow/reports/global_route_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db build/flow/5_1_grt.odb
save_congestion
