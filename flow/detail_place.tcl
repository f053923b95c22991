source flow/settings.tcl
source flow/common.tcl

read_db build/flow/3_2_scan_stitch.odb
read_constraints
check_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# electrical repair on the legal placement, which leaves constant nets alone: the test pins are freed
# from their case analysis for it, so that scan_en gets its buffer tree, and held again afterwards
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# the kit's 2.5 ns slew limit leaves a weak gate driving 600 um at 1.4 ns, so the repair works to half
# the slew limit and four fifths of the capacitance limit
repair_design -slew_margin 50 -cap_margin 20

# setup repair, then legalize again
remove_buffer_chains
repair_timing -setup
if {[remove_buffer_chains]} {
  repair_timing -setup -skip_buffering
}
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/3_3_detail_place.odb
