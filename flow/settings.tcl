# floorplan: the core side gives 52% utilization of the core less the keep-out at placement start,
# from the measured cell area and the macros (0.541 mm2), on the 30.24 um row and site grid
set core_side 1753.92
set core_margin 40.0
set pad_depth 180.0
set pad_offset 140.0
set keepout_fraction 0.2
set channel_density 50.0
set channel_max_width 140.0

# srams: instance, x and y of the lower left corner from the core origin, orientation;
# west, east, south and north place a macro flush with that core edge. Each block's origin is the
# plan's for a 1,500 um core scaled to this one, with these exceptions:
# - the state block is flush with the north edge as well: a strip of rows above stateA filled with
#   logic whose nets ran below stateB, and global routing overflowed over the state block and west
#   of it. stateB keeps the 130.42 um state channel below stateA;
# - the BIST collars' fences take two ten-row strips of the sample channel and one of the channel
#   above the beacon, and the third pass overflowed at global route (3,334 after three rounds) in
#   the 67 um gap between sbufB1's south-east corner and the meas sram's west end, where the two
#   overlapped by 12 um in x, along the meas pin row and in the sample channel. The sample block
#   moves 60 um west so that it clears the meas sram in x, its channel widens from 100 to 140 um
#   (just under the 140 um channel bar, so it keeps its half-density blockage) and its column gap
#   from 40 to 60 um; the meas sram turns to MX, so that its pin row and fence face the lane field
#   and register port north of it instead of the channel that the scheduler's pins and fence share
set sram_places {
  u_core.u_state_port_a.u_sram.u_macro        west   north    R0
  u_core.u_state_port_b.u_sram.u_macro        west   1385.94  MX
  u_core.u_measurement.u_sram.u_macro         east   340.26   MX
  u_core.u_scheduler.u_sram.u_macro           east   south    MX
  u_core.u_sample_buffer.u_sbuf_a0.u_macro    407.71 857.46   R0
  u_core.u_sample_buffer.u_sbuf_a1.u_macro    704.51 857.46   R0
  u_core.u_sample_buffer.u_sbuf_b0.u_macro    407.71 526.18   MX
  u_core.u_sample_buffer.u_sbuf_b1.u_macro    704.51 526.18   MX
}

# bist collars and their srams
set collar_srams {
  u_collar_sbuf_a0 u_core.u_sample_buffer.u_sbuf_a0.u_macro
  u_collar_sbuf_a1 u_core.u_sample_buffer.u_sbuf_a1.u_macro
  u_collar_sbuf_b0 u_core.u_sample_buffer.u_sbuf_b0.u_macro
  u_collar_sbuf_b1 u_core.u_sample_buffer.u_sbuf_b1.u_macro
  u_collar_state_a u_core.u_state_port_a.u_sram.u_macro
  u_collar_state_b u_core.u_state_port_b.u_sram.u_macro
  u_collar_meas    u_core.u_measurement.u_sram.u_macro
  u_collar_beacon  u_core.u_scheduler.u_sram.u_macro
}

# pad order, west and east from the bottom, south and north from the left;
# vdd, vss, iovdd and iovss stand for the side's next supply pad of that kind
set pad_order(west) {
  pad_adc_clk
  pad_adca_data_0 pad_adca_data_1 pad_adca_data_2 pad_adca_data_3 pad_adca_data_4
  pad_adca_data_5 pad_adca_data_6 pad_adca_data_7 pad_adca_data_8 pad_adca_data_9
  vdd vss iovdd iovss vdd vss iovdd
}
set pad_order(south) {
  pad_adcb_data_0 pad_adcb_data_1 pad_adcb_data_2 pad_adcb_data_3 pad_adcb_data_4
  pad_adcb_data_5 pad_adcb_data_6 pad_adcb_data_7 pad_adcb_data_8 pad_adcb_data_9
  pad_core_clk pad_rst_n
  iovdd vdd iovss vss iovdd iovss
}
set pad_order(east) {
  iovdd vdd iovss vss iovdd
  pad_spi_sclk pad_spi_cs_n pad_spi_mosi pad_spi_miso
  pad_epoch_in pad_meas_ready pad_bist_done pad_bist_fail
  iovss vdd iovdd vss iovss
}
set pad_order(north) {
  pad_test_mode pad_scan_en pad_bist_en
  pad_scan_in_0 pad_scan_out_0 pad_scan_in_1 pad_scan_out_1 pad_scan_in_2 pad_scan_out_2
  pad_scan_in_3 pad_scan_out_3 pad_scan_in_4 pad_scan_out_4 pad_scan_in_5 pad_scan_out_5
  vdd iovss vss
}

# power grid. The two rings stand 5 um apart on both layers: the kit's design rules ask at least
# 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um (TM2.bR), and the
# horizontal ring segments are 10 um wide TopMetal2 lines along the whole core side
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.5
set mesh_width 5.0
set mesh_pitch 75.6
set mesh_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# placement
set place_density 0.60

# scan
set scan_chains 6
set lockup_latch sg13g2_dllrq_1
set synchronizer_first_stage {\.first_stage|_reset_sync\.stage\[0\]}

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
