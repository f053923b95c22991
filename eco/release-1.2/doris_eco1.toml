include = "signoff/doris.limits.toml"
design = "$eco/src/design.json"
patience = 4

# the ECO's build folder; -D eco=... runs the same checks on another copy
[vars]
eco = "build/eco1"

# the ECO's layout, and the synthesis of the patched RTL that equiv compares it with
[files]
synth = "$eco/flow/1_synth.v"
odb = "$eco/flow/6_final.odb"
gds = "$eco/flow/6_final.gds"

# BIST watched at the macro pins and the controller, with stuck read bits forced in the kit's
# memory model, and the sample reads and a chip reset that meets the CORDIC's done watched at the
# macro pins and the CORDIC, in a bench of its own because it binds into the design
[[extra_bench]]
top = "bist_inside_tb"
files = ["$eco/src/tb/doris_reference.sv", "$eco/src/tb/bist_inside_tb.sv"]
inc = ["$eco/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_inside", "+test=loop_reset"]

# pad cells' own timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the tester's budget on the functional pins in scan shift, which the scan flops' D pins still check
[[timing.port]]
name = "adc_clk"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "adca_data*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "adcb_data*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "meas_ready"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# output pads drive the 10 pF board load, beyond their Liberty limits of 2.1 pF and 1.2 ns but
# inside their delay tables
[[timing.macro_pin]]
name = ["pad_spi_miso/pad", "pad_meas_ready/pad", "pad_bist_done/pad", "pad_bist_fail/pad", "pad_scan_out_0/pad", "pad_scan_out_1/pad", "pad_scan_out_2/pad", "pad_scan_out_3/pad", "pad_scan_out_4/pad", "pad_scan_out_5/pad"]
reason = "the specification's 10 pF board load on every output pin"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan: the flow swaps in scan flops, stitches the chains to the scan pads and adds lockup latches
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# power on the bench's steady tracking traffic
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# clock-domain crossings, each into sync_2ff unless its scheme says otherwise
[[crossing]]
scheme = "synchroniser"
from = ["epoch_in"]
reason = "asynchronous epoch pulse from the board"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_port.u_spi_slave.request_toggle", "u_core.u_register_port.response_toggle", "u_core.u_sample_fifo_a.write_gray", "u_core.u_sample_fifo_a.read_gray", "u_core.u_sample_fifo_b.write_gray", "u_core.u_sample_fifo_b.read_gray", "u_core.u_sample_fifo_a.write_pointer[3]", "u_core.u_sample_fifo_a.read_pointer[3]", "u_core.u_sample_fifo_b.write_pointer[3]", "u_core.u_sample_fifo_b.read_pointer[3]"]
reason = "register port request and response toggles, and the sample FIFOs' Gray pointers; a pointer's top bit equals its Gray code's, so synthesis keeps one register for both"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reset_control.fe_hold_n"]
reason = "front-end reset (rst_n or FE_RESET) into the adc_clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_control.u_core_reset_sync.stage"]
reason = "chip reset into the core_clk domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_register_port.u_spi_slave.*"]
reason = "the SPI shift logic is reset asynchronously by rst_n with no clocked release, because SCLK is idle then; a frame that spans the release is refused by the frame-start flag, which rst_n does not touch"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo_a.storage", "u_core.u_sample_fifo_b.storage"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_port.u_spi_slave.request_data", "u_core.u_register_port.u_spi_slave.request_address", "u_core.u_register_port.u_spi_slave.request_space", "u_core.u_register_port.u_spi_slave.request_reserved", "u_core.u_register_port.u_spi_slave.request_read"]
reason = "request fields held from the request toggle until the response toggle returns, and taken in core_clk on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_port.response_data"]
reason = "response word held from the response toggle until the next request, and loaded into the MISO shift register on the synchronized response toggle"

[[crossing]]
scheme = "static"
from = ["u_core.u_register_port.u_register_file.fe_freq_a", "u_core.u_register_port.u_register_file.fe_freq_b", "u_core.u_register_port.u_register_file.fe_gain_a", "u_core.u_register_port.u_register_file.fe_gain_b"]
reason = "front-end configuration, written while FE_RESET holds the adc_clk domain in reset and static afterwards"

# a metal-only change: release 1.1's final database is the start, and only the wiring on Metal1 to
# Metal5 and their vias may differ
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 rewires spare cells of release 1.1 on its base layers, so that only metal and via masks change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the new logic's own fault: with the edge select stuck at rising edges the bench must fail
[[fault]]
patch = "tests/cases/eco1/edge_select_stuck.patch"
fails = "bench"
