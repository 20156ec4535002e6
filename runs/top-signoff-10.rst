top-signoff-10: whole sign-off of top-route-9
=============================================

``signoff run signoff/bje_top.toml -j 12 --record`` on the final database,
netlist and GDS of top-route-9 (flow of commit ``d1873ba`` from the tree of
top-route-8, lanes of lane-route-4, 12 threshold swaps in the ECO stage,
no second round). The lane's run that the ``levels`` check reads is
lane-signoff-5 (SIGNOFF PASS). Every check ran in this one run, with
``make views``, ``make timing`` and a local CI run beside it. It took
71 minutes (21:55 to 23:07); DRC ends last, 14 minutes after routing.

The run was started directly rather than by ``make signoff-top``,
because the checkout's placement hook had changed since top-route-9 was
placed (run top-place-15) and make would have placed the top again.

A first whole run on the same layout, in the trial's own build
(top-signoff-9, -j 10, 78 minutes), gave the same slack, slew and DRC, but
SIGNOFF FAIL on ``levels`` alone: that build held no run of the lane, so
the check had none to read, and its power figure (28.4 mW) left out the
lanes. Its IR drop (0.89% and 1.13%) is low for the same reason.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  crossings    9 of 9 items passed, 108 s
   PASS  bench        17 of 17 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  parasitics   3 of 3 items passed, 476 s
   PASS  electrical   13 of 13 items passed, 476 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  corners      11 of 11 items passed, 495 s
   PASS  placement    4 of 4 items passed, 511 s
   PASS  grid         7 of 7 items passed, 552 s
   PASS  macros       7 of 7 items passed, 597 s
   PASS  rtl          6 of 6 items passed, 638 s
   PASS  power        5 of 5 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  exceptions   3 of 3 items passed, 894 s
   PASS  clocks       22 of 22 items passed, 895 s
   PASS  constrained  19 of 19 items passed, 895 s
   PASS  sdc          24 of 24 items passed, 896 s
   PASS  lvs          7 of 7 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 2127 s
   PASS  routing      6 of 6 items passed, 3427 s
   OPEN  drc          3 of 4 items passed, 4278 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bje_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-8 (top-eco-5)
     - top-signoff-10 (top-route-9)
   * - Setup at SS
     - +8.7 ps, ``core_rst_n`` into lane 7's route registers
     - +15.2 ps, ``u_merge/g_lane[6].u_fifo/ready`` to
       ``u_merge/skid_data[253]``
   * - Hold at FF; at SS
     - +4.0 ps; +13.3 ps
     - +3.8 ps; +13.8 ps
   * - Worst signal slew at SS
     - 0.304 ns
     - 0.264 ns (``u_dispatch/_08184_/A2``)
   * - IR drop, VDD and VSS
     - 1.676%, 1.715%
     - 1.677%, 1.715%
   * - Power on the workload at TT
     - 547.3 mW
     - 547.7 mW
   * - DRC on 794 of 3,969 windows
     - M4.W.3 only, 47,665
     - M4.W.3 only, 47,665
   * - Time, cores
     - 1 h 48 min, 8
     - 1 h 11 min, 12

``make drc-nested-macros`` on this run's markers: 47,665 inside the lanes'
80 SRAM footprints, 0 outside. The project's own scripts on top-route-9,
run beside top-signoff-9: scan-sim-top, reset-sim, top-merge-cases,
top-eco-cases and flat timing in shift pass; flat setup misses at SS in
func by 3.6 ps (``m_result_tready``), and the skew across the hierarchy
misses (119.8 ps on ``clk``, 243.8 ps on ``ring_clk`` at SS). ``make
views`` times the hand-off netlist at setup +15.2 ps SS and +173.5 ps FF,
hold +13.8 ps SS and +2.7 ps FF.
