top-route-11: the top with its clock trees balanced across the hierarchy, routed and signed off
================================================================================================

The clock structure of run top-cts-1, routed. Built by ``make top-cts``
and then ``make signoff`` of commit ``472dcc2`` (branch ``clock-balance``)
in a clean clone, on the lane and the placed top that the same clone had
built from commit ``ce57aa2`` just before, whose inputs for those stages
are the same (run release-2). Every stage from the clock tree on was built
here. Excerpts of the logs are in ``runs/top-route-11.txt``.

The branch commits that run top-cts-1 names (``e29d7fe``, ``02b49b8``) were
lost with the build machine before they were merged. The changes were
written again from that run's record as commit ``472dcc2``. Its tree gives
the counts that top-cts-1 recorded (24 of 576 ``ring_clk`` registers on
lane feeds, 14 for lane 0, 1 for lane 1 and 9 for lane 7; 1,401 hold
buffers at the tree; 1,159 and then 17 long-wire buffers and 178 hold
buffers at global route), and its estimated spread after the tree is within
0.2 ps of top-cts-1's (table below).

.. image:: top-route-11.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-11 (this run)
     - top-route-10 (release-1, the flow before)
   * - placement
     - 13 min 30 s with synthesis and floorplan, beside the lane; the same
       ``3_place.odb`` as top-route-10 (sha256 ``00b47e17520e``)
     - 37 min
   * - clock tree
     - 5 min 28 s; 1,401 hold buffers
     - 10 min; 1,941 hold buffers
   * - global route
     - 18 min 21 s; no overflow (M2 7.5%, M3 7.9% used); 1,159 buffers on
       1,009 long nets, then 17 on 15 after legalization; 178 hold buffers
     - 27 min; no overflow; 1,158 buffers on 1,017 nets; 63 hold buffers
   * - detailed route
     - 46 min at eight threads, 28.7 GB; 0 violations
     - 1 h 36 min, 28.8 GB; 0 violations
   * - ECO round 1 (extracted)
     - setup -7.92 to +15.48 ps by 21 threshold swaps, no cell moved, no
       net rerouted; hold -7.26 ps at FF against the flow's wider margins
     - setup -10.53 to +15.59 ps by 8 swaps
   * - ECO round 2
     - not needed (FLW-0573)
     - not needed
   * - final
     - 151,144 um2 with the lanes
     - 151,169 um2

Clock arrivals after the tree
-----------------------------

Estimated at SS with the extracted clock wire values by
``scripts/measure/tree_arrivals.tcl`` on this run's ``4_cts.odb``, the
lanes' registers taken at their pin plus 184 to 254 ps (``clk``) and 67 to
77 ps (``ring_clk``):

.. list-table::
   :header-rows: 1

   * - Estimated after the tree, SS
     - top-route-11
     - top-cts-1 (same structure, same placement)
   * - ``clk`` route feeds, median of each
     - 690.1 to 708.0 ps
     - 690.1 to 708.0 ps
   * - ``clk`` top registers
     - 683.3 to 761.3 ps
     - 683.3 to 761.3 ps
   * - ``clk`` spread with the lanes' registers
     - 90.8 ps
     - 91.0 ps
   * - ``ring_clk`` top registers
     - 594.8 to 615.2 ps
     - 594.8 to 615.2 ps
   * - ``ring_clk`` spread with the lanes' registers
     - 32.9 ps
     - 33.1 ps

Routed and extracted: the project's own measures
------------------------------------------------

Run by ``make signoff`` on the final databases (``build/measure/final``):

.. list-table::
   :header-rows: 1

   * - Measure
     - top-route-11
     - top-route-10
     - Limit
   * - skew across the hierarchy, ``clk``, SS
     - 85.7 ps (672.7 to 758.4 ps)
     - 115.3 ps
     - 100 ps
   * - skew across the hierarchy, ``ring_clk``, SS
     - 48.7 ps (587.1 to 635.7 ps)
     - 337.8 ps
     - 100 ps
   * - skew, ``clk`` / ``ring_clk``, FF
     - 70.0 / 44.3 ps
     - 70.9 / 234.7 ps
     - 100 ps
   * - SLVT share, top / hierarchy / lane
     - 21.0 / 25.0 / 26.5%
     - 20.9 / 25.0 / 26.5%
     - 35%
   * - flat setup, func, SS
     - -9.39 ps (TNS -19.93 ps, 10 endpoints)
     - -1.98 ps
     - 0
   * - flat hold, func, SS / FF
     - +21.23 / +4.75 ps
     - +20.4 / +5.2 ps
     - 0
   * - flat setup, func, FF
     - +117.86 ps
     - +139.4 ps
     - 0
   * - flat, shift, SS and FF
     - pass
     - pass
     - 0

Every other step of ``make signoff`` passed: scan-sim-lane, measure-lane,
scan-sim-top, reset-sim, top-merge-cases, top-eco-cases, drc-nested-macros
(45,195 M4.W.3 markers inside the lanes' 80 SRAM footprints, 0 outside)
and drc-nested-macros-cases.

The skew across the hierarchy meets its limit on both clocks at both
corners for the first time. The latest ``clk`` register is
``u_lane_3/u_input/command_row[28]``, the earliest
``u_mbist_control/lane_fail_taken[44]``.

The flat setup miss
-------------------

All ten failing endpoints run from ``m_result_tready`` into the merge's
result registers (``u_merge/m_result_tdata[*]``), worst ``[253]``:

- The port budget counts from the mean clock arrival at the registers.
  Flat, that mean takes in the lanes' own registers and lies at 723.5 ps;
  the command's run on the top, with the lanes as their views, puts it at
  697.0 ps for the same path (``timing/func/SS/setup.rpt`` of
  top-signoff-12). The lanes' pins lie 200 ps before the registers beside
  them and the lanes add 184 to 254 ps of their own, so their registers
  sit on the whole later than the top's, and the block's mean moved
  26.5 ps later than the top's own. The same path reads +17.1 ps in the
  top alone and -9.4 ps flat.
- The capture register is clocked at 613.9 ps (the early arrival, with the
  derate of 0.95); the path takes 300.9 ps from the port through two hold
  buffers (``hold19401``, ``hold18358``, 56 ps together), an OR2x6,
  two buffers and a 79-load net into each bit's AO21.

The ECO stage times the top alone and so did not see it. Run top-eco-6
(in release-2) chooses the threshold swaps with every ``clk`` input's
max delay raised by 27 ps.

The sign-off (top-signoff-12)
-----------------------------

``signoff run signoff/bje_top.toml -j 12 --record`` by ``make signoff``,
beside the project's own scripts (15:32 to 16:13, 41 minutes):
SIGNOFF OPEN, 28 checks passed; open: drc (the M4.W.3 'tool:' row of
``signoff/pending``, 45,195 markers on the deck's 794 windows, which the
command draws at random); not applicable: frozen, antenna, rebuilt,
faults, record.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +15.5 / +101.2 / +139.6
     - +21.2 / +10.9 / +4.7
   * - shift
     - +654.4 / +742.5 / +783.4
     - +21.2 / +10.9 / +4.7

Worst signal slew 274.4 ps at SS (``place14271/A``, limit 320). IR drop
1.677% on VDD and 1.715% on VSS (limit 1.8%). 547.8 mW on the workload at
TT. Routing: 0 opens, 0 shorts, 0 violations on 51,899 nets. Levels:
the lane's run in the same build (lane-signoff-7) says PASS. Lock: the
project's limits match the specification's.

Not done
--------

- The lane pin offset on ``clk`` (200 ps) puts the lanes' registers later
  than the top's on the whole; an offset nearer the lanes' mean insertion
  would move the block's mean toward the top's and take the flat
  correction out of the ECO stage. Not tried: it needs the tree and the
  routing again.
