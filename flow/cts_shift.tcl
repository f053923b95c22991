source flow/corners.tcl
set flow_sdc constraints/shift.sdc
set clock_tree_built 1
read_stage build/flow/4_1_tree.odb

# scan shift first: in test mode rst_n reaches every flop through the reset bypass within its 8 ns bound,
# and the adc_clk and spi_sclk trees hang behind the clock muxes on core_clk, so both ask for repairs of
# their own; the functional repair then has the last word on the functional paths
estimate_parasitics -placement
# the functional windows of the ADC and SPI inputs bound the hold delay that shift may add there
source flow/shift_guard.tcl
shift_guard
repair_timing -setup -repair_tns 100 -verbose
if {[remove_buffer_chains]} {
  repair_timing -setup -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db build/flow/4_1_shift.odb
