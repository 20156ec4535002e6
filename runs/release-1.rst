release-1: the whole ``make signoff`` of release 1.0 from a clean checkout
=========================================================================

``git clone`` of commit ``ac30c50`` into a new folder, ``build/`` a link to
an empty folder, an empty home, then ``make signoff`` (started 00:22;
stopped unfinished at 06:15, its state read at 06:10). Every stage of both levels was built afresh. The steps and
their verdicts are in ``build/signoff/steps.log`` of that build; excerpt in
``runs/release-1.txt``.

Verdict
-------

No verdict at the top level, and release 1.0 is not signed off. The lane
gives SIGNOFF PASS. The top was built to GDS and routed clean, and the
command's run on it passed 23 checks and failed none, but had not
finished routing, DRC, IR, exceptions, goals and levels when it was
stopped at 06:15. Two of the project's own
scripts fail: ``measure-top`` (skew across the hierarchy) and
``flat-timing-slow-func`` (setup -2.0 ps). ``signoff run --release`` was
not run.

The lane (lane-signoff-6)
-------------------------

Every stage of the lane was built from the sources. Its routed and final
databases and its netlist are the same byte for byte as lane-route-4's
(``5_route.odb`` sha256 ``8596d1e81e65``, ``6_final.odb`` ``f80b87b9f5b2``);
its SPEF differs only in the date line. The command gives SIGNOFF PASS
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record do
not apply), with the figures of lane-signoff-5: setup +71.4 ps at SS, hold
+7.6 ps at FF, 64.9 mW, 14,253 cells synthesized, 17,871 um2. The
project's ``scan-sim-lane`` and ``measure-lane`` pass (skew 47.2 ps at SS,
35.7 ps at FF, against 80).

The top (top-route-10)
----------------------

The top was placed afresh beside the lane's tree and routing, on the
placement hook that orders its work by database id (top-place-15), so its
placement is not that of top-route-9. A second build of the placed top
gave the same database (top-place-16).

.. image:: top-route-10.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-10 (this run)
     - top-route-9
   * - placement
     - 37 min from the start, beside the lane
     - placement of top-route-7
   * - clock tree
     - 10 min; 1,941 hold buffers; worst setup +2.15 ps (estimate)
     - from top-route-8's tree
   * - global route
     - 27 min; no overflow; 1,158 buffers on 1,017 long nets, 63 hold
       buffers; worst setup +20.9 ps (estimate), no slew pin over
     - 24 min; no overflow; 1,093 buffers on 963 nets
   * - detailed route
     - 1 h 36 min at eight threads (slowed by trial runs beside it),
       28.8 GB; 0 violations after 7 iterations
     - 1 h 16 min, 29.1 GB; 0 violations after 8 iterations
   * - ECO round 1 (extracted)
     - setup -10.53 ps to +15.59 ps by 8 threshold swaps in the merge, no
       cell moved, no net rerouted; hold -9.36 ps at FF against the flow's
       wider margins; 0 slew pins
     - setup -27.67 to +15.15 ps by 12 swaps
   * - ECO round 2
     - not needed (FLW-0573)
     - not needed
   * - final
     - 151,169 um2 with the lanes; least slew slack +45.2 ps
     - 151,140 um2; +55.6 ps

The top's sign-off (top-signoff-11)
-----------------------------------

``signoff run signoff/bje_top.toml -j 12`` from 05:04, beside the
project's own scripts. Passed: lock, size, structure, design, crossings,
placement, equiv, bench, coverage, parasitics, electrical, slack, corners,
rtl, gatesim, grid, power, mutants, macros, clocks, constrained, sdc and
lvs (23); none failed. Not applicable: frozen, rebuilt, antenna.

Slack from its timing runs (``timing/*/*/sta.tsv`` of the run):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +15.6 / +135.2 / +165.6
     - +20.4 / +14.1 / +5.2
   * - shift
     - +663.7 / +750.6 / +790.5
     - +20.4 / +14.1 / +5.2

Worst signal slew 274.8 ps at SS (``place15641/A``, limit 320).

Not reported when the run was stopped at 06:15: routing, drc (184 of its
794 windows judged; about 5 a minute, against 14 in top-signoff-10), ir,
exceptions, goals and levels. So this run gives no verdict and no IR,
DRC or routing figures; those of top-signoff-10 on top-route-9 stand in
the README, named as such.

The project's own scripts on top-route-10
-----------------------------------------

Run by ``make signoff`` beside the command's run on the top, in this order
(figures from ``build/measure/final`` of the build):

- ``scan-sim-top``: passes, every chain shifted at 100 MHz.
- ``reset-sim``: passes, no control output unknown after reset.
- ``measure-top``: fails. Its first part, the skew across the hierarchy at
  SS, gives 115.3 ps on ``clk`` (``u_route_7/top_res_pair[11]`` at
  630.4 ps to ``u_lane_3/u_input/command_row[28]`` at 745.8 ps) and
  337.8 ps on ``ring_clk`` (``u_lane_6/ring_node_rst_n`` at 629.2 ps to
  ``u_registers/u_node/byte_data[0]`` at 967.0 ps), against 100. Make
  stopped the target there, so its other parts were run afterwards on the
  same build (``make -k measure-top-skew-fast measure-slvt
  measure-top-channels``): skew at FF 70.9 ps on ``clk`` (passes) and
  234.7 ps on ``ring_clk`` (fails); SLVT share 20.9% top, 25.0% hierarchy,
  26.5% lane; channels and gaps 11.664 to 11.880 um against 12 (pass).
- ``flat-timing-slow-func``: fails, setup -1.98 ps (TNS -2.66 ps) from
  ``m_result_tready`` into ``u_merge/m_result_tdata[2]``: launch at
  700.9 ps (the mean clock arrival, which flat takes in the lanes'
  registers), capture at 594.3 ps. Hold +20.4 ps.
- ``flat-timing-fast-func``: passes, setup +139.4 ps, hold +5.2 ps.
- ``flat-timing-slow-shift``: passes, setup +663.8 ps, hold +20.4 ps.
- ``flat-timing-fast-shift``, ``top-merge-cases``, ``top-eco-cases``:
  pass.

The skew is the cause run top-cts-1 reads on top-route-9, here larger on
``ring_clk`` because the ring's return registers beside lane 7 hang on a
longer branch of the tree (967.0 against 870.2 ps). The estimate after
the tree on this very placement gave 308.3 ps on ``ring_clk`` with this
flow and 33.1 ps with the clock structure of top-cts-1.

Against the README and the run table
------------------------------------

The README's figures before this run came from top-route-9 and
top-signoff-10: the same flow on the placement of top-route-7. The lane is
unchanged. On the top, setup +15.6 against +15.2 ps; hold at FF +5.2
against +3.8 ps; least slew slack +45.2 against +55.6 ps; 8 threshold
swaps against 12, and ECO round 2 again not needed; flat setup -2.0
against -3.6 ps; skew 115.3 against 119.8 ps on ``clk`` and 337.8 against
243.8 ps on ``ring_clk``; SLVT share the same. The README, the run table
and ``signoff/pending`` now take the figures of this run.
