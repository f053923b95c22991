source flow/corners.tcl
set clock_tree_built 1
read_stage build/flow/4_2_spares.odb

# the extraction's own per-layer and via figures for every estimate from here to detailed routing;
# with the platform's, whose Metal5 capacitance is half the extracted one and whose vias are a tenth,
# func setup read -0.086 ns here and -0.992 ns extracted on the same netlist
source flow/route_rc.tcl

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

# electrical repair on global-route parasitics, then route what moved; setup and hold follow in
# one session a mode (grt_repair.tcl)
estimate_parasitics -global_routing
repair_design
# clock leaves over the clock-pin bar on this estimate (flow/clock_leaves.tcl); 0.18 ns at the slow
# corner keeps 0.02 ns of the route repair's bar of 0.200 ns for what detailed routing adds
source flow/clock_leaves.tcl
estimate_parasitics -global_routing
set clock_leaf_plan [clock_leaf_size 0.18 global_routing]
global_route -start_incremental
detailed_placement
if {[clock_leaf_split $clock_leaf_plan]} {
  global_connect
  detailed_placement
}
# the incremental route reroutes only the changed nets over the others' fixed usage, and in a trial
# with the SPI mux's core_clk input delayed it stopped with GRT-0116; every net is then routed again
if {[catch {global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair.rpt} message]} {
  puts "global_route: the incremental route stopped ($message); every net routed again"
  global_route -congestion_iterations 100 -congestion_report_file build/flow/reports/congestion_repair.rpt -verbose
}
check_placement -verbose

estimate_parasitics -global_routing
puts "clock_leaf_repair: worst register clock-pin slews after, slow corner"
clock_leaf_worst 5
report_worst_slack -max
report_worst_slack -min
write_db build/flow/5_1_groute.odb
