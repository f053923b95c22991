Eco pass: post-route eco rounds on the fourth pass, capped metal fill, full sign-off
===================================================================================

This pass starts from the fourth pass's routed and repaired database (``5_3_repair.odb``, after
both route repair rounds) and adds the two eco rounds of ``flow/backend.mk`` (``5_3_eco_func``,
then ``5_3_eco_shift``) with the route repair script of commit e5f61f2, then fill, final views
and the GDS with the capped fill of commit 31d15a9. The stages were run by their scripts, one
after the other, with the recipes' thread counts (extraction eight, eco rounds twelve, fill and
final eight): the constraints changed after this database's tree was built (commit 9dfd07c), so
``make`` would start again from synthesis. The sign-off run is the full ``signoff run
signoff/doris.toml --out build/signoff -j 12 --record`` on commit 637707a.

Causes found
------------

Route repair's electrical repair ran on wire load models. Its log read ``[WARNING EST-0027] no
estimated parasitics. Using wire load models.`` before ``repair_design``: the extracted
parasitics stay on the nets that the repair leaves alone, but a net that it changes or adds has
no wire at all. On the fourth pass it put a ``sg13g2_buf_1`` onto 248 fF of the reset bypass tree
(shift recovery -1.022 ns), and its setup repair then read the path as +0.230 ns. On the same
ground, ``repair_design`` found the SRAM write-data slews but left them::

   net24310: driver wire24311/X (sg13g2_buf_1) at (777, 1745), load stateB A_DIN[26] at (659, 1867)
   Wire capacitance: 0.188   slew at A_DIN[26] 1.629 ns against 0.5952

It buffers on its Steiner estimate, which for these routed nets is far below the extracted wire,
and it does not size a driver for a load pin's slew.

Fixes (flow/route_repair.tcl, flow/size_up.tcl)
-----------------------------------------------

- ``repair_design`` takes the placement estimate (``est::set_parasitics_src placement``) for the
  nets it changes; on the incremental global route it stopped with ``[ERROR RSZ-0074] Failed to
  build tree from global routes for pin '_203489_/Y' and net '_019421_' ... found route to 1
  pins, expected 2``.
- ``size_up_drivers`` steps each driver of a pin over its slew or capacitance limit up its own
  function's drive strengths on the extracted parasitics, which sizing leaves valid (checked:
  ``replace_cell wire24311 sg13g2_buf_4`` kept 0.188 pF on the net and took A_DIN[26] from 1.629
  to 0.471 ns), to 80% of the slew limit; ``buffer_drivers`` puts a ``sg13g2_buf_4`` by each
  driver that sizing cannot mend (SRAM ``A_DOUT`` pins over their 0.06 pF). Without a
  ``-buffer_name`` the ``insert_buffer`` command crashed (signal 11 in odb's name maker).
- Setup repair sizes and swaps pins only (``-skip_buffering``): its buffering moves stopped on
  the same RSZ-0074.
- The two collar gated clocks whose root buffer drove 16 buffers get a twin root buffer on the
  same input net, with the loads shared by position (8 and 8).
- A round that changes nothing routes nothing, and the diode loop takes a ratio margin of 30.

Eco rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - repairs
     - nets rerouted
     - router and diodes
     - flow timing after it (extracted)
   * - func (5_3_eco_func)
     - 2 twin clock roots; repair_design 84 slew and 141 capacitance pins found, 20 resized,
       57 buffers; setup: 2 pin swaps (in-session -0.104 to +0.030 ns)
     - 589
     - 0 violations; diode rounds 9 nets (18 diodes), 1 net (1 diode), then none; 1 h 05 min
     - func setup -0.095 ns (4 endpoints), hold -0.158 ns fast (the eco's own hold repair had
       left read_data[30] SCD at -0.185 ns, RSZ-0064); shift recovery -1.174 ns
   * - shift (5_3_eco_shift)
     - repair_design 45 slew and 107 capacitance pins, 2 resized, 1 buffer; size_up_drivers 29
       cells; buffer_drivers 4 buffers; setup: 2 resized (recovery -1.17 to +0.11 ns in session);
       5 hold buffers
     - 109
     - 0 violations; one diode round (4 nets, 8 diodes), then none; 54 min
     - shift setup and recovery +0.123 ns; hold +0.047 ns fast, +0.060 ns slow in every mode;
       func and bist setup -0.549 ns (6 endpoints)

Earlier, on a copy of ``5_3_repair.odb`` in a test session, ``size_up_drivers`` and
``buffer_drivers`` took the flow's slew violators (pads aside) from 32 to none, resized 61 cells,
stepped none back and added 16 buffers. The 13 SRAM ``A_DOUT`` pins over 0.06 pF still read over in
that session after their buffers went in, on the stale extracted parasitics of the driver's net;
whether the buffers clear them showed only after routing and extraction (the sign-off's
electrical check below).

Fill
----

The capped fill (every core tile up to 45% of its area, drawn metal counted, squares shrinking
about their cell centres) was first tried on the fourth pass's func-round GDS, with a drc run of
its own (``--only drc``): no rule marker, and the density deck's report::

   Metal2     Density % = 44.67%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 51.42%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 52.73%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 53.38%  [Min = 35.00%,  Max = 60.00%]

(fourth pass, fill of all free space: Metal4 59.37%, Metal5 63.24%, and 75.3% in the window at
400, 400 um, of which 68% fill).

Sign-off (full run, ``--record``)
---------------------------------

``SIGNOFF OPEN doris (not signed off): 27 passed; open: routing, slack; not applicable: frozen,
rebuilt, levels, faults, record``. drc passed (5,868 s), as did lvs, antenna, electrical (slew,
capacitance and fanout at every corner), clocks, hold in every mode at every corner, power
(46.449 mW), ir, bench, coverage, mutants, gatesim and the rest. The two open checks::

   fail setup/func/slow_1p08V_125C: -0.54929 ns (at least 0), spi_mosi to
     u_core.u_register_port.u_spi_slave.command[0]$_DFFE_PN0P_/D; 6 of 18789 endpoints miss,
     by 1.478 ns in all
   fail setup/bist/slow_1p08V_125C: the same
   fail top_layer: 46 nets above Metal5 (the ports on the bond pads; a tool: row)

The flow's timing of ``5_3_eco_shift`` read the same: -0.549 ns, 1.48 ns in all, 6 endpoints;
hold +0.047 ns.

The worst path carries 7 delay cells and 5 buffers of hold repair from ``pad_spi_mosi``. In scan
shift the tester drives ``spi_mosi`` from the core_clk pad edge (minimum input delay 0) into the
SPI flops, which test mode clocks from core_clk through the SPI clock mux, so shift hold needs the
delay; in func the same input has 5 ns after the falling spi_sclk edge (input delay 45 ns of the
50 ns half period). Each route repair and eco round that ran shift hold repair added delay with
its 0.05 ns margin, and none removes it (``-skip_buffer_removal``). The other three endpoints are
the measurement unit's ``target_index[5]`` and ``target_block[5]`` and the loop update's
``code_freq[31]`` (-0.04 to -0.12 ns), which the func round left at -0.095 ns and the shift
round's sizing moved.

Own checks and netlist tests on this pass's final database
----------------------------------------------------------

- ``make netlist_tests``: BIST passes from the pins in 5,140 cycles on all eight SRAMs and each
  of the eight stuck-bit runs raises bist_fail; the six scan chains (8,980 flops) shift every
  pattern intact.
- Keep-out check: no shape in the keep-out, and it fails on the copy with a Metal3 box.

Layout
------

.. image:: figures/final_eco_pass.png
