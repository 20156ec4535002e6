release-2: release 1.0 built again with ``make signoff`` from a clean checkout
==============================================================================

``git clone`` into a new folder, ``build/`` a link to an empty folder, an
empty home. The build went in three steps in that one clone, each by the
project's own make targets; every stage was built in it, none copied in:

1. At commit ``ce57aa2`` (13:06 to 13:55): ``make lane-abstract-placed``,
   then ``make top-place`` beside ``make lane-abstract lane-gds``, in the
   order ``make signoff`` gives them. The commits after ``ce57aa2`` change
   none of these stages' inputs.
2. At commit ``472dcc2`` (14:00 to 16:13): ``make top-cts``, then
   ``make signoff``, which found the lane and the placed top up to date
   and built the clock tree on (run top-route-11), then ran every
   sign-off step; it ended failed on ``flat-timing-slow-func`` alone.
3. At commit ``82dc66b`` (16:16 to 17:12): ``make signoff`` again, which
   rebuilt the ECO and final stages (run top-eco-6) and ran every step.
   A trial of the same ECO change at commit ``6f355c7`` by ``make
   top-eco`` (15:53 to 15:58) chose the same 29 swaps; ``82dc66b`` only
   moves its reader into a file of its own with its bad-input cases.

The commits after ``82dc66b`` change records and documents, and one
comment in ``flow/top/lane_clock.tcl`` (``f65376a``), an input of the
clock tree: ``make signoff`` from them builds the tree and every later
stage of the top again, which was not done.

The steps and their verdicts are in ``build/signoff/steps.log`` of that
build; excerpts in ``runs/release-2.txt`` and ``runs/top-route-11.txt``.

Verdict
-------

Release 1.0 is not signed off. The lane gives SIGNOFF PASS. The top gives
SIGNOFF OPEN: 28 checks passed, and the one open item is the DRC rule
M4.W.3, a ``tool:`` row of ``signoff/pending`` for which
``drc-nested-macros`` stands in and passes. Every one of the project's
own scripts passes. ``signoff run --release`` gives SIGNOFF PASS for the
lane (lane-signoff-9); it was not run at the top, where the open row
fails it.

The lane (lane-signoff-7, lane-signoff-8)
-----------------------------------------

Every stage of the lane was built from the sources. Its routed and final
databases are the same byte for byte as lane-route-4's (``5_route.odb``
sha256 ``8596d1e81e65``, ``6_final.odb`` ``f80b87b9f5b2``). Both of its
sign-off runs give SIGNOFF PASS with the figures of lane-signoff-5 (setup
+71.4 ps SS, hold +7.6 ps FF, 64.9 mW): lane-signoff-7 in step 2 with 27
checks passed and the lock check not applicable (the command found no
limits to compare in that folder then), lane-signoff-8 in step 3 with 28 passed,
the lock among them. ``scan-sim-lane`` and ``measure-lane`` pass (skew
47.2 ps at SS, 35.7 ps at FF, against 80).

``signoff run signoff/bje_lane.toml --release -j 12`` on the same build
after it (lane-signoff-9, 17:26 to 17:33, its own ``--out``): SIGNOFF PASS
with 29 checks passed, the record among them; not applicable: frozen,
antenna, rebuilt, levels, faults. At the release bars the lane's mutants
count the top's bench alone, and one control mutant of
``u_output.res_done`` (``rtl/bje_lane_output.sv`` line 66) survives it,
as the README lists; the check passes on its share.

The top
-------

Placed in 13 min 30 s beside the lane's tree and routing; its
``3_place.odb`` is the same as release-1's (sha256 ``00b47e17520e``).
The tree, global and detailed route and the first ECO stage are run
top-route-11 (``runs/top-route-11.rst``): 0 router violations after 46
minutes, no overflow, skew across the hierarchy 85.7 ps on ``clk`` and
48.7 ps on ``ring_clk`` at SS, sign-off OPEN on M4.W.3 alone
(top-signoff-12), and flat setup -9.4 ps at SS from ``m_result_tready``.

top-eco-6: the ECO stage with the input margin
----------------------------------------------

The ECO stage again on the same routed database, with every ``clk``
input's max delay raised by 27 ps while the swaps are chosen
(``ECO_VT_INPUT_MARGIN``, review row 30):

.. list-table::
   :header-rows: 1

   * - ECO round 1
     - top-eco-6
     - top-route-11's
   * - setup from ``m_result_tready`` with the margin (SS)
     - +15.76 ps, with the margin -11.24 ps
     - not raised
   * - swaps chosen
     - 29 (setup +5.01 ps with the margin, estimated on their nets)
     - 21
   * - extracted after the swaps, worst over the corners
     - setup +15.50 ps, hold -7.26 ps against the flow's margins
     - setup +15.48 ps, hold -7.26 ps
   * - round 2
     - not needed (FLW-0573)
     - not needed

The 29 swaps are all to the SL flavour: 25 gates of the merge (15 at its
own level, 8 in its beat groups, 2 in its select), the merge FIFO ready
register of lane 3, the port buffer of ``m_result_tready``
(``input149``), one of its hold buffers (``u_merge/hold19401``) and a
repair buffer (``u_merge/place14799``). No cell moved and every one of
the 51,899 nets kept its wires. The SLVT share stays 21.0% at the top and
25.0% across the hierarchy.

The project's own scripts on top-eco-6
--------------------------------------

Every step of ``make signoff`` in step 3 passed:

- ``scan-sim-top``: every chain shifted at 100 MHz; ``reset-sim``: no
  control output unknown after reset.
- ``measure-top``: skew across the hierarchy 85.7 ps (``clk``) and
  48.7 ps (``ring_clk``) at SS, 70.0 and 44.3 ps at FF, against 100;
  SLVT 21.0 / 25.0 / 26.5%; channels and gaps 11.664 to 11.880 um against
  12.
- ``flat-timing``: func setup +6.86 ps at SS (``m_result_tready`` into
  ``u_merge/m_result_tdata[253]``, -9.39 ps on top-route-11), +122.89 ps
  at FF; hold +21.23 ps at SS, +4.75 ps at FF; into and out of the lanes
  setup +116.7 / +193.4 ps and hold +84.7 / +43.1 ps at SS, hold +23.0 /
  +24.7 ps at FF; shift passes at both corners.
- ``top-merge-cases``, ``top-eco-cases`` (now with the input-margin
  reader's two bad SDCs, rejected with FLW-0605 and FLW-0606),
  ``drc-nested-macros`` and ``drc-nested-macros-cases`` pass.

The top's sign-off (top-signoff-13)
-----------------------------------

``signoff run signoff/bje_top.toml -j 12 --record`` by ``make signoff``,
beside the project's own scripts (16:33 to 17:11, 38 minutes): SIGNOFF
OPEN, 28 checks passed; open: drc; not applicable: frozen, antenna,
rebuilt, faults, record. The open item is rule M4.W.3 with 45,195
markers on the deck's 794 windows, the same draw and count as
top-signoff-12; ``drc-nested-macros`` finds all of them inside the
lanes' 80 SRAM footprints and none outside.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +15.5 / +110.1 / +144.7
     - +21.2 / +10.9 / +4.7
   * - shift
     - +654.4 / +742.5 / +783.4
     - +21.2 / +10.9 / +4.7

Worst signal slew 274.4 ps at SS (``place14271/A``, limit 320); clock slew
25.3 ps. IR drop 1.677% on VDD and 1.715% on VSS (limit 1.8%). 547.8 mW
on the workload at TT, leakage 0.17 mW. Routing: 0 opens, 0 shorts, 0
violations on 51,899 nets. Levels: lane-signoff-8 says PASS. Lock: the
project's limits match the specification's. ``make signoff`` ended with
"every step passed" (19 steps).

Hand-off views and timing
-------------------------

``make views`` (16:52 to 17:02, beside the command's run on the top)
wrote every view from the final databases of this build into
``build/views`` with its manifest; the flat timing of the hand-off
netlist with its own SDC (``build/views/timing_summary.txt``) gives setup
+15.5 ps at SS and +163.5 ps at FF, hold +21.2 ps at SS and +3.5 ps at FF.
``make timing`` (17:02 to 17:15) wrote the worst paths and slack
histograms of the lane alone, the top with the lanes as Liberty views
and the hierarchy flat, at SS and FF in both modes (excerpt
``runs/top-timing-11.txt``): no failing endpoint anywhere; worst setup
+6.9 ps flat at SS in func, worst hold +4.7 ps at FF for the top and
flat.

The test command
----------------

A local run of ``.ci/run`` from a clean clone of ``472dcc2`` (empty home,
``CI_CORES=6``, beside the top's detailed router) passed 13 of 13 steps
in 33 minutes. Its longest chain was the two levels' source checks one
after the other (837 s for the lane, 1,151 s for the top); the flow's
chain, from the lane's floorplan to the top's checks, took about
14 minutes. The test command now runs the two source checks side by side.
A second local run, from a clean clone of ``1046d2b`` (the records of this
run, the two source checks side by side; empty home, ``CI_CORES=12``,
beside ``make timing`` for its first minute) passed 13 of 13 steps in
11 min 10 s: the source checks took 321 s (lane) and 346 s (top) side by
side, and the flow's chain, ending with the top's placement (379 s) and
its checks, was the longest. That meets the aim of 20 minutes on this
machine; the CI server's own time is not known here.

Not done
--------

- ``signoff run --release``: not run at the top, whose open tool row fails
  it.
- The lane pin offset that would bring the block's mean clock arrival to
  the top's (review row 30): not tried, since it needs the tree and the
  routing again.
