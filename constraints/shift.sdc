# test mode: the clock muxes pass core_clk to every flop and the reset synchronizers pass rst_n through
set_case_analysis 1 [get_ports test_mode]
# shift path at every scan flop
set_case_analysis 1 [get_ports scan_en]

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# every pin against the tester, which drives and strobes at the core_clk pad's edge
set_input_delay -clock core_clk -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# functional ports against the tester
set functional_inputs [get_ports {adc_clk adca_data[*] adcb_data[*] spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 16.0 $functional_inputs
set_input_delay -clock core_clk -min 0.0 $functional_inputs
set functional_outputs [get_ports {meas_ready bist_done bist_fail}]
set_output_delay -clock core_clk -max 16.0 $functional_outputs
set_output_delay -clock core_clk -min 0.0 $functional_outputs

# spi_miso is launched on the falling edge in every mode, so the tester strobes it against the
# falling edge of core_clk; against the rising edge a half period of 20 ns would leave 4 ns for
# the clock tree, the flop and an output pad into 10 pF
set_output_delay -clock core_clk -clock_fall -max 16.0 [get_ports spi_miso]
set_output_delay -clock core_clk -clock_fall -min 0.0 [get_ports spi_miso]

# level inputs
set_input_delay -clock core_clk 0.0 [get_ports {epoch_in bist_en rst_n}]

# epoch_in and bist_en are asynchronous levels, taken in by two-flop synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {epoch_in bist_en}]
set_false_path -hold -from [get_ports {epoch_in bist_en}]

# rst_n reaches every flop directly in test mode and is held still by the tester while it shifts
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
