# The functional input budgets, carried into the scan shift repair sessions.
#
# In scan shift the tester drives the ADC and SPI inputs from the core_clk pad edge (minimum input
# delay 0) into flops that test mode clocks from core_clk through the clock muxes, so shift hold
# asks for delay on those inputs. In the functional mode the same paths have a window of their own:
# spi_mosi and spi_cs_n 5 ns from the falling spi_sclk edge (input delay 45 ns of 100), the ADC words
# 11.833 ns from adc_clk (input delay 9 ns of 20.833). A shift session sees only its own 40 ns
# period, so its hold repair put delay cells on spi_mosi that broke the functional setup by 0.55 ns
# (eco pass). This file gives those inputs, in the shift repair sessions alone, a maximum input delay
# that makes the shift setup check as strict as the functional one, so that hold repair, which keeps
# setup slack, stops at the functional budget. Sign-off and the flow's timing reports read
# constraints/shift.sdc unchanged.
#
# Shift setup:      (40 + Lshift - setup - uncertainty) - (input_delay + D) >= 0
# Functional setup: (capture - launch + Lfunc - setup - uncertainty) - D >= 0
# equal when input_delay = 40 - (capture - launch) + (Lshift - Lfunc), where Lshift and Lfunc are the
# early (capture) clock latencies of the same flops at the slow corner. Behind the mux the tree is
# the same, so Lshift - Lfunc is the early arrival at the mux's core_clk input (A1) less the early
# arrival at its functional input (A0), which carries the port's minimum input delay of 0 in shift.
# The setup uncertainty (0.25 ns) and the derates are the same in both modes.

# {ports mux window}: the functional window from launch to capture, as constraints/mission.sdc sets it
set shift_guard_inputs {
  {spi_mosi spi_cs_n} u_core.u_spi_clock_mux.u_cell 5.0
  {adca_data[*] adcb_data[*]} u_core.u_adc_clock_mux.u_cell 11.833
}
# tighter than the mirrored check by this much, for the mux's two arcs and the estimate
set shift_guard_margin 0.1

# the windows above must be the ones that the functional constraints set; tests/cases/checks holds a
# copy of the constraints with another SPI input delay, on which this stops
proc shift_guard_windows {{constraints constraints/mission.sdc}} {
  set channel [open $constraints r]
  set text [read $channel]
  close $channel
  foreach {pattern what} {
    {create_clock -name spi_sclk -period 100.0 } "spi_sclk period 100"
    {create_clock -name adc_clk -period 20.833 } "adc_clk period 20.833"
    {set_input_delay -clock spi_sclk -clock_fall -max 45.0 [get_ports {spi_mosi spi_cs_n}]} "spi input delay 45 from the falling edge"
    {set_input_delay -clock adc_clk -max 9.0 [get_ports {adca_data[*] adcb_data[*]}]} "adc input delay 9"
  } {
    if {[string first $pattern $text] < 0} {
      error "shift_guard: $constraints no longer sets the $what that this guard mirrors"
    }
  }
}

# early arrival of a rising edge at a pin at the slow corner, from report_arrival's
# "(clock ^) r min:max f min:max" lines
proc shift_guard_early_rise {pin} {
  utl::teeStringBegin
  report_arrival -scene slow -digits 4 [get_pins $pin]
  set text [utl::teeStringEnd]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "shift_guard: no rising core_clk arrival at $pin in: $text"
  }
  return $early
}

proc shift_guard {} {
  shift_guard_windows
  foreach {ports mux window} $::shift_guard_inputs {
    set test_input [shift_guard_early_rise $mux/A1]
    set functional_input [shift_guard_early_rise $mux/A0]
    set offset [expr {$test_input - $functional_input}]
    set delay [expr {max(16.0, 40.0 - $window + $offset + $::shift_guard_margin)}]
    puts [format "shift_guard: %s: shift clock %.3f ns later than the functional one at %s, maximum input delay %.3f ns" \
      $ports $offset $mux $delay]
    set_input_delay -clock core_clk -max $delay [get_ports $ports]
  }
}

# hold repair in a shift session. Where the functional window leaves too little room, hold repair
# stays on the guarded input's endpoint: at global route it spent 1,160 of its 1,200 iterations on
# spi_mosi to receive_shift[0] (-0.270 ns), left 1,100 other endpoints inside the margin, and its
# placement moves overflowed the incremental route (GRT-0116). So every other endpoint is repaired
# first, with the guarded inputs' hold set aside in this session alone, and the guarded inputs get
# what their window allows afterwards, in a bounded second pass
proc shift_guard_repair_hold {args} {
  set ports {}
  foreach {names mux window} $::shift_guard_inputs {
    lappend ports {*}$names
  }
  set_false_path -hold -from [get_ports $ports]
  repair_timing -hold {*}$args
  unset_path_exceptions -hold -from [get_ports $ports]
  repair_timing -hold {*}$args -max_iterations 200
}
