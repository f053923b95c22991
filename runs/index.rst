Runs
====

Each row is one run of the flow, with its record beside this file. Timing is at the slow corner
with placement parasitics, 5% derates and 250 ps of setup uncertainty. "core_clk" is the worst
slack in that clock's group; "overall" includes the ``spi_cs_n`` crossing (review table, L1).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS core_clk / overall (ns)
     - TNS overall (ns)
     - hold
     - overflow
     - DRC
     - core area (mm2)
     - record
   * - first RTL, 1,512 um core
     - detailed placement
     - -2.07 / -2.79
     - -50.2
     - not run
     - not run
     - not run
     - 2.29
     - place-1512
   * - lane carry chains cut, 1,512 um core
     - detailed placement
     - -0.89 / -38.51
     - -40.2
     - not run
     - not run
     - not run
     - 2.29
     - place-1512
   * - 1,784.16 um core
     - detailed placement
     - -0.33 / -38.57
     - -38.9
     - not run
     - not run
     - not run
     - 3.18
     - place-1754
   * - 1,753.92 um core
     - detailed placement
     - -0.09 / -38.58
     - -39.1
     - not run
     - not run
     - not run
     - 3.08
     - place-1754
   * - SPI frame-start flag in the SPI domain, 1,753.92 um core
     - detailed placement
     - -0.30 / -0.30
     - -0.3
     - not run
     - not run
     - not run
     - 3.08
     - place-1754
   * - clock trees and spares, global-route trial
     - global route (overflow, stopped)
     - +0.011 func / -1.94 shift
     - -6.4 shift
     - +0.037 fast
     - 6,688 to 17,485
     - not run
     - 3.08
     - backend-trial

Other records: trial synthesis and the lane count (trial-synthesis), and the bench, mutants and
coverage on the RTL (function-checks).
