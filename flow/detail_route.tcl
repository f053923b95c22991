source flow/corners.tcl
set clock_tree_built 1
read_stage build/flow/5_2_decap.odb

# the router's passes are bounded, so that a first layout is always written; its report lists
# what is left. ROUTE_ITERATIONS and ANTENNA_ROUNDS override the bounds for a quick trial layout
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 20}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 1}]

# signals on Metal2 to Metal5 (set_routing_layers), pin access on Metal1; the grid holds Metal5
# over the srams and both top metals
# the markers are written after every pass, so that a route that does not converge shows where it
# stalls while it runs
set route_options [list -output_drc build/flow/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $route_iterations]
detailed_route {*}$route_options

# antennas that routing left: diodes, and the router again for the nets that moved
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file build/flow/reports/route_antennas.rpt
global_connect

write_db build/flow/5_3_route.odb
