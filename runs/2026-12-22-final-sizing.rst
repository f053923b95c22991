Final sizing rounds on the release database
===========================================

The release 1.0 run (record "Release 1.0: make signoff from a clean checkout of commit b7a6546")
missed func and bist setup, shift recovery, one clock pin's slew and one pad input's slew. The
flow of commit cf515cf adds two last route repair rounds that size cells alone, and two fixes to
the rounds before them. They were tried on a copy of the release's ``5_3_eco_shift.odb`` in a
build folder of its own, with the scripts of that commit (the first round with a setup margin of
0.03 ns, before the margin was raised to 0.1 ns for both last rounds), then fill, final views and
GDS, and ``signoff run signoff/doris.toml --only slack,electrical,clocks,antenna,routing``. This
is a trial and not a release: drc, lvs and the other checks were not run on it.

Changes
-------

- ``repair_design`` in the route repair and eco rounds no longer sees a net whose loads pass the
  fanout limit of 8 only with its antenna diodes counted (``set_dont_touch`` for the call).
  Sign-off counts diodes as capacitance and not as fanout; the release's eco buffered such a net.
- ``size_up_drivers`` takes up the ``c2p`` pin of a pad cell, whose driver is a core cell, and
  still leaves the pads' own pins alone.
- ``5_3_eco_size`` (func) and ``5_3_eco_size_shift`` (shift) run ``flow/route_repair.tcl`` with
  ``REPAIR_FINAL=1``: no ``repair_design`` and no clock twins, driver sizing on the extracted
  parasitics, a larger driver for each clock net whose register pins pass 200 ps at the slow
  corner, setup repair by sizing and pin swaps, hold repair as before, and the reroute of the
  touched nets with the diode rounds.

Runs
----

The func round::

   size_up_drivers: wire19227 sg13g2_buf_8 -> sg13g2_buf_16 for pad_scan_out_0/c2p
   size_clock_drivers: clkbuf_3_5_0_u_core.g_lane[1].u_lane.lane_clk_regs sg13g2_buf_8 -> sg13g2_buf_16
   repair_timing: 7 endpoints, 2 instances resized, WNS 0.071 ns in the session
   route repair, 5_3_eco_size (func): 6 nets to route again

The shift round: 44 endpoints inside the 0.1 ns margin, 4 instances resized, WNS 0.142 ns in the
session, 8 nets routed again, one diode round.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 sign-off
     - after the func round
     - after both rounds
   * - func and bist setup (slow)
     - -0.821 ns, 7 endpoints
     - +0.070 ns (flow)
     - +0.078 ns (sign-off), +0.042 ns (flow)
   * - shift recovery (slow)
     - -0.036 ns, 17 endpoints
     - -0.015 ns, 8 endpoints (sign-off)
     - +0.141 ns (sign-off)
   * - hold, every mode
     - +0.051 ns
     - +0.052 ns (flow)
     - +0.053 ns (sign-off)
   * - clock-pin slew (typical)
     - 150.62 ps
     - passes
     - 132.97 ps
   * - pad_scan_out_0/c2p slew (slow)
     - 2.64 ns
     - electrical passes
     - electrical passes
   * - port skew in shift
     - 1.073 ns
     - passes
     - 1.073 ns

The partial sign-off after both rounds::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  slack        60 of 61 items passed
         fail pending/*: nothing fails under the pending row doris:slack: remove the row
   FAIL  clocks       21 of 22 items passed
         fail pending/*: nothing fails under the pending row doris:clocks: remove the row
   OPEN  routing      5 of 6 items passed (top_layer, the tool: row)

The two failures are the pending rows of the release run, which the trial's copy of the project
still listed; every timing, slew and clock item passed. The rows stay in ``signoff/pending``
because they describe the release, and go once a full run from a clean checkout shows the same.

Not done
--------

drc, lvs, power, IR, the bench checks, the own checks and the netlist tests were not run on the
trial's database, and no clean-checkout run of commit cf515cf was made in this session. The two
rounds cost about 55 minutes (extraction, two sessions and their reroutes).
