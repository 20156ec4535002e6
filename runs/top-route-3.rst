top-route-3: the hub's tree alone, strip and channel on the trunk
=================================================================

The placement of top-place-7, taken again from the clock tree with the
strip and channel registers fed from the lane clock trunk
(``flow/top/lane_clock.tcl``; the specification, section Top clock trees),
then through global and detailed routing. The tree stage ran with four
threads (``TOP_LATE_CORES=4``), routing with eight.

Cause
-----

In top-place-7 the tree builder's ``clk`` tree still reached the route
registers in the strip and the channel, and 159 other ``clk`` registers
that placement had put beside the lanes (158 of them BIST fail and done
flags of ``u_mbist_control``, placed next to the lane each one samples).
Its sinks spanned the die from the hub to lane 7, so the builder made an
H-tree of depth 10 to 11 over all of it::

   [INFO CTS-0099]  Sinks 9188
   [INFO CTS-0101]  Average sink wire length 709.37 um
   [INFO CTS-0102]  Path depth 10 - 11

and two storage flip-flops of one FIFO, side by side in the hub, were
reached at 471 and 799 ps. The scan links between neighbours then missed
hold by up to 206.8 ps, and repair stopped (RSZ-0064) at -161.6 ps.

Change
------

- Before the tree, the ``clk`` pins of the 1,664 route registers and of the
  159 other ``clk`` registers outside the hub come off the clock net, as
  the lane pins already did::

     [INFO FLW-0546] lane clock: 1823 registers taken off the clk net for the lane feeds, 159 of them outside the hub and not route registers

- After the tree, each lane's tap on the ``clk`` trunk gets a route driver
  and one leaf buffer (``BUFx8``) for each run of at most 16 neighbouring
  registers along x: 14 or 15 leaves a lane.
- A first trial on a copy, with only the route registers taken off, left
  the tree at 7,529 sinks and 646 um of wire to the average sink, depth
  10 to 11: the 159 others alone stretched it over the die. The second
  trial took those off too; its tree fell to 263.7 um and depth 6 to 7, but
  the trunk then reached lane 7's registers at 604 ps against 369 ps in
  the hub, and pads can only delay a feed.
- So the hub's tree is now delayed behind its root buffer until no feed is
  late: 15 ``BUFx12`` on ``clk`` and 12 on ``ring_clk``, which puts the
  hub's ``clk`` median at 725.4 ps (slow corner, estimated). The feeds are
  then padded to their targets as before, in six rounds.

Tree
----

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-7
     - top-route-3
   * - ``clk`` sinks of the tree builder
     - 9,188
     - 7,376
   * - Average wire to a sink
     - 709.4 um
     - 263.7 um
   * - Buffers on a path
     - 10 to 11
     - 6 to 7
   * - Hub ``clk`` registers, slow corner, 5th / 50th / 95th percentile
     - not read (471 and 799 ps seen at two neighbours)
     - 717.5 / 725.3 / 731.1 ps
   * - Hub ``clk`` registers, earliest and latest
     - not read
     - 695.4 and 836.0 ps
   * - Route-feed registers, earliest and latest
     - on the tree
     - 715.7 and 747.1 ps
   * - Hold before the tree's repair
     - -206.8 ps, 5,656 endpoints
     - -166.9 ps, 982 endpoints
   * - Hold after the tree's repair
     - -161.6 ps, repair stopped (RSZ-0064)
     - +10.01 ps with 1,864 hold buffers
   * - Setup after the tree's repair
     - -4.7 ps
     - +0.69 ps
   * - Tree stage run time
     - 31 min (eight threads)
     - 10 min 9 s (four threads)

The percentiles come from a script run on the tree's database with
placement parasitics at the slow corner (not committed; the project's
skew scripts read the routed database). The worst hold endpoint before
repair moved to ``ring_link_data[4]``, a ``ring_clk`` flip-flop, and the
scan links inside the hub no longer lead the list.

Every feed ends within 13 ps of its target (pads at about 26 ps each):

.. list-table::
   :header-rows: 1

   * - Feed
     - Target (ps)
     - Arrival (ps)
     - Pads
   * - route feeds, lanes 0 to 7
     - 725.4
     - 713.6 to 738.1
     - 15 down to 5
   * - ``clk`` pins, lanes 0 to 7
     - 553.6 to 578.1
     - 557.9 to 589.6
     - 10 down to 1
   * - ``ring_clk`` pins, lanes 0 to 7
     - 679.9 to 710.3
     - 670.0 to 709.2
     - 5 to 12

The ``ring_clk`` pins of lanes 5 to 7, which were 95 to 155 ps late in
top-place-7, are within 11 ps now that the ring's tree waits for its trunk.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-7
     - top-route-3
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 832,450 um
     - 805,553 um
   * - M2 use
     - 7.47%
     - 7.37%
   * - Setup before and after repair
     - -87.9 ps, then +0.08 ps
     - -15.7 ps (51 endpoints), then +1.41 ps
   * - Hold before and after repair
     - -182.3 ps (1,683 endpoints), repair stopped at -133.5 ps
     - -4.9 ps (139 endpoints), then +10.02 ps with 138 buffers
   * - Stage run time
     - stopped
     - 15 min 57 s

The hold repair at global route is now bounded to two passes
(``flow/top/pre_global_route.tcl``); a first bound on iterations did not
reach the hold repair, which ran past its 60 iterations in a trial on
top-place-7's database and was stopped. This run needed one pass.

Detailed route
--------------

Eight iterations allowed (``DETAILED_ROUTE_END_ITERATION``), eight
threads; 3 h 29 min for the stage, up to 30.2 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 27,108
     - 8,522
     - 7,997
     - 2,960
     - 2,244
     - 1,966
     - 1,528
     - 1,376
   * - Minutes
     - 39.3
     - 43.9
     - 25.0
     - 23.4
     - 16.0
     - 13.9
     - 13.5
     - about 13

The router's last report (``5_route_drc.rpt``, 960 markers, which joins
some of the 1,376) puts them in two places, read with a short script over
its boxes:

- 865 in one 35 x 35 um patch of the hub, x 60 to 95 um, y 10 to 45 um,
  on M2 to M5 (end-of-line keep-out, shorts, end-of-line spacing, cut
  spacing). The nets named there are the merge's (``u_merge/head[...]`` and
  its select logic). The likely cause is the density of the merge's cells
  there, which the placement limits no more than any others'; the cell
  density of that patch was not read in this run.
- 91 on the west edge, x below 1 um: the stream inputs ``s_build_tdata``
  and ``s_probe_tdata`` are M4 pins spaced evenly along the edge
  (``flow/top/pins.tcl``), and some of them fall on the grid's M4 supply
  shapes there (shorts with VDD and VSS).
- 4 elsewhere, in the strip.

The strip, the channel and the lanes' edges, where the first floorplan's
violations were, have none left. The antenna check after routing finds 0
net and 0 pin violations.

Final stage and GDS
-------------------

.. image:: top-route-3.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50; the M6 to M9 grid hides the rest).

The flow's final report stopped twice, and each stop was fixed in the
final stage's own settings (``flow/top/final.mk``):

- It deletes every obstruction before it writes the DEF, and the database
  refused (``[ERROR ODB-1111] You cannot delete a system created
  obstruction``). The 30 it refused are the die's cut-out corner, one a
  layer from 311.58 to 623.16 um in x and y, which the L-shaped die holds
  as system-reserved obstructions. ``flow/top/final_report.tcl`` makes the
  deletion pass them over; ``6_final.odb`` is written before it.
- The GDS merge stopped on the lanes' register-file macros, which have no
  layout in the kit (``LEF Cell 'fakeregfile_64x64' has no matching
  GDS/OAS cell``). ``GDS_ALLOW_EMPTY = fake.*``, as in the lane, lets them
  stand as empty cells; only the merge was run again.

The flow's own final report (extracted parasitics, every corner read with
one SPEF, so not the sign-off figure)::

   finish__timing__setup__ws -20.7222     (3 endpoints)
   finish__timing__hold__ws -84.4309      (31 endpoints)
   finish__timing__hold__tns -1507.91
   finish__design__instance__count__stdcell 62201

The worst setup path runs from ``u_merge/g_lane[6].u_fifo/ready`` to
``u_merge/skid_data[82]`` (-20.7 ps). The worst hold paths are in the TAP
(``u_tap/state[12]`` to ``u_tap/data_shift[51]``, -84.4 ps), whose ``tck``
tree the tree builder made with no leaf buffers and 743.7 um of wire to
the average sink, and on ``ring_clk`` from lane 7 to the register ring
(``u_registers/u_node/byte_valid``, -22.9 ps). Hold had ended at
+10.0 ps over every clock after the tree and again at global route; these
misses come with the extracted parasitics, and no repair after routing
(an ECO stage) was run in this pass.

The project's scripts on the routed levels
------------------------------------------

Run on ``6_final`` of both levels with each lane's SPEF by instance
(``make flat-timing``, ``make measure-top``). Each prints its figures; the
lines below are copied from their logs.

Flat timing, ``func`` mode::

   figure setup_wns_func_slow_ps -24.08 limit 0 FAIL
   figure setup_tns_func_slow_ps -1471.29 limit 0 FAIL
   figure setup_into_lanes_wns_func_slow_ps 104.1 limit 0 PASS
   figure setup_out_of_lanes_wns_func_slow_ps 229.8 limit 0 PASS
   figure hold_wns_func_slow_ps 13.02 limit 0 PASS
   figure hold_into_lanes_wns_func_slow_ps 45.9 limit 0 PASS
   figure hold_out_of_lanes_wns_func_slow_ps 64.3 limit 0 PASS
   figure setup_wns_func_fast_ps 142.16 limit 0 PASS
   figure hold_wns_func_fast_ps -79.81 limit 0 FAIL
   figure hold_tns_func_fast_ps -1455.26 limit 0 FAIL
   figure hold_into_lanes_wns_func_fast_ps -0.3 limit 0 FAIL
   figure hold_out_of_lanes_wns_func_fast_ps -28.6 limit 0 FAIL

- Setup at SS: ``m_result_tready`` to the enables of the merge's
  ``m_result_tdata`` flip-flops (-24.1 ps at ``m_result_tdata[53]``), a port
  path that fans out to the 256 data bits.
- Hold at FF: inside the TAP, ``u_tap/state[12]`` to ``u_tap/data_shift[51]``
  (-79.8 ps); into lane 1 from ``u_route_1/lane_cmd_data[38]`` (-0.3 ps);
  out of lane 7's ring node into ``u_registers/u_node`` on ``ring_clk``
  (-28.6 ps).

Skew across the hierarchy, measured as the late arrival at every sink::

   figure hierarchy_skew_clk_func_slow_ps 143.2 limit 100 FAIL
   figure hierarchy_skew_ring_clk_func_slow_ps 201.8 limit 100 FAIL
   figure hierarchy_skew_clk_func_fast_ps 90.9 limit 100 PASS
   figure hierarchy_skew_ring_clk_func_fast_ps 156.4 limit 100 FAIL

On ``clk`` at SS the earliest sink is ``core_rst_n`` (629.3 ps) and the
latest a register of lane 1's input (772.6 ps); on ``ring_clk``
``u_registers/u_node/out_valid`` (623.4 ps) and ``byte_data[0]``
(825.2 ps). SLVT share: lane 27.7%, top 22.1%, hierarchy 26.1%, against
35%. The ``shift`` mode flat timing, the channel measurement, the scan
shift ran as well: ``shift`` mode at SS passes (setup +480.7 ps, hold
+13.0 ps), the gaps between lanes are 11.664 um and the channel 11.880 um
(limit 12), and the scan shift simulation passes every chain on the final
netlists (ten chains; 9,148 flip-flops on the top's ``clk`` chain, 1,948 in
each lane's, 1,672 on ``ring_clk``). The ``shift`` mode at FF finds the same hold misses as
``func`` (-79.8 ps in the TAP, -0.3 ps into lane 1, -28.6 ps out of lane
7). The four-state reset simulation of the top with its lanes passes (no
control output unknown after reset).

Whole sign-off run
------------------

``signoff run signoff/bje_top.toml -j 12`` on this database was started
after the GDS and stopped at the working session's end, 35 minutes in,
before routing, ir, drc and lvs had reported, so it has no verdict and
nothing was recorded in ``runs/signoff.csv``. Its drc had cut the GDS into
794 windows and finished 19 of them in their first 7 minutes, about four
to five hours for all of them at that rate. Its lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   FAIL  antenna      0 of 1 items passed, 100 s
           fail pending/*: nothing fails under the pending row bje_top:antenna: remove the row
   PASS  design       14 of 14 items passed, 120 s
   FAIL  structure    6 of 7 items passed, 150 s
           fail pending/*: nothing fails under the pending row bje_top:structure: remove the row
   FAIL  crossings    9 of 10 items passed, 223 s
           fail pending/*: nothing fails under the pending row bje_top:crossings: remove the row
   FAIL  placement    4 of 5 items passed, 260 s
           fail pending/*: nothing fails under the pending row bje_top:placement: remove the row
   PASS  bench        17 of 17 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 391 s
   OPEN  equiv        5 of 6 items passed, 718 s
           fail macros: 1 of 1208 macro inputs differ from the synthesised netlist: u_lane_0/scan_in[1]
   FAIL  gatesim      24 of 25 items passed, 870 s
           fail pending/*: nothing fails under the pending row bje_top:gatesim: remove the row

Later lines, with their first detail lines (``[open: ...]`` reasons,
which quote the old pending rows, cut)::

   FAIL  parasitics   3 of 4 items passed, 926 s
   OPEN  electrical   7 of 13 items passed, 927 s
           fail slew/func/SS: 290 pins over; worst u_merge/g_lane[4].u_fifo/_2676_/B 0.388 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 943 s
           fail setup/func/SS: -0.020722 ns (at least 0), u_merge/g_lane[6].u_fifo/ready$_SDFF_PN0_/QN to u_merge/skid_data[82]$_DFF_P_/D; 3 of 20731 endpoints miss
           fail hold/func/TT: -0.031788 ns (at least 0), u_tap/state[12]$_DFF_PN0_/QN to u_tap/data_shift[33]$_DFFE_PN0P_/D; 14 of 20720 endpoints miss
           fail hold/func/FF: -0.079814 ns (at least 0), u_tap/state[12]$_DFF_PN0_/QN to u_tap/data_shift[51]$_DFFE_PN0P_/D; 31 of 20720 endpoints miss
   FAIL  corners      11 of 12 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 1026 s
   FAIL  power        5 of 6 items passed, 1105 s
   FAIL  grid         7 of 8 items passed, 1239 s
   FAIL  macros       7 of 8 items passed, 1255 s
   OPEN  rtl          5 of 6 items passed, 1534 s
           fail macros: 1 of 1208 macro inputs differ from the RTL: u_lane_0/scan_in[1]
   FAIL  exceptions   3 of 4 items passed, 1714 s
   OPEN  clocks       20 of 22 items passed, 1715 s
           fail slew/func/TT: 305.4 ps (at most 60), u_tap/state[9]$_DFF_PN0_/CLK; 40 of 9839 pins over
   FAIL  constrained  19 of 20 items passed, 1715 s
   FAIL  sdc          24 of 25 items passed, 1716 s

Exceptions, constrained, sdc, parasitics, corners, power, grid and macros, like antenna, structure,
crossings, placement and gatesim, pass on the routed top; they fail here only because ``signoff/pending`` still listed them,
and their rows are now removed. The equivalence miss is the ``ring_clk``
scan chain, which the layout stitches through the top's ring flip-flops
ahead of lane 0's ``scan_in[1]``.

Next
----

- An ECO stage on the routed database for the setup and hold misses above,
  and a designed ``tck`` tree.
- Room for the merge's patch of the hub, and the west-edge stream pins
  moved off the grid's M4 supply shapes, before routing again.
- The ``ring_clk`` skew: the ring's registers in the hub spread from 623 to
  825 ps at SS.
