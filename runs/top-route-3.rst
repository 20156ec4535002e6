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
