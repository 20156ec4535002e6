top-place-7: lane clock trunk, FIFO storage spread out
=====================================================

The top placed again with the lane FIFOs' storage on every third row, and
its tree built with the lanes' clock pins on a trunk of their own
(``flow/top/lane_clock.tcl``; the specification, section Top clock trees).
The global-route derating is now 0.30 on M2 and 0.20 on M3. Taken through
the tree and global routing; not routed in detail in this run.

.. image:: top-place-7.png

Placement
---------

The storage of the eight lane FIFOs (4,096 flip-flops, six columns a lane)
now stands on every third row, 70 um tall instead of 46 um, and the merge
FIFO control flip-flops are held just above it (y = 82 um). Cell area in
the busiest 10 x 10 um bins of the hub, against the row area there:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-6
     - top-place-7
   * - Bins at 60% or more
     - 56
     - 20
   * - Bins at 50% or more
     - 85
     - 51
   * - Busiest bin
     - 77%
     - 68%

The top-place-6 figures were read on its global-route database, with the
tree and 7,517 hold buffers; the top-place-7 figures on the placed database,
before the tree. So the two columns are not like for like; the storage bins
alone fell from about 70% to about 50%.

Setup slack after detailed placement (ideal clocks) is -31.2 ps, one
endpoint: the port path ``m_result_tready`` to
``u_sequencer/end_pending`` (+22.5 ps in top-place-6). The floorplan check
passes, and ``signoff --early`` passes lock, placement, sdc, constrained and
exceptions on the placed database.

Lane clock trunk
----------------

Each clock's trunk has 12 buffers from the root buffer at (155.4, 161.9) um,
then a driver and 0 to 4 pads in front of each lane pin. The pads were
set in five rounds. Arrivals at the slow corner, estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Clock, lane
     - Registers' median (ps)
     - Target (ps)
     - Pin (ps)
     - Pads
   * - clk, u_lane_0
     - 535.5
     - 375.5
     - 371.4
     - 0
   * - clk, u_lane_1
     - 516.1
     - 356.1
     - 360.1
     - 1
   * - clk, u_lane_2
     - 520.8
     - 360.8
     - 371.7
     - 2
   * - clk, u_lane_3
     - 588.9
     - 428.9
     - 435.7
     - 4
   * - clk, u_lane_4
     - 586.4
     - 426.4
     - 434.4
     - 2
   * - clk, u_lane_5
     - 599.0
     - 439.0
     - 432.4
     - 0
   * - clk, u_lane_6
     - 678.7
     - 518.7
     - 510.2
     - 1
   * - clk, u_lane_7
     - 698.9
     - 538.9
     - 549.5
     - 1
   * - ring_clk, u_lane_0 to 4
     - 555.6 to 555.9
     - 395.6 to 395.9
     - 388.1 to 439.2
     - 0 or 1
   * - ring_clk, u_lane_5, 6, 7
     - 555.9, 555.9, 586.8
     - 395.9, 395.9, 426.8
     - 490.4, 541.5, 581.3
     - 0

Every ``clk`` pin lies within 11 ps of its target. The ``ring_clk`` pins of
lanes 5 to 7 come 95 to 155 ps after theirs with no pads at all: that trunk
is slower than the ``clk`` one on the same path, which was not explained in
this run, and pads can only delay. The ring clock's period is 5 ns, so this
costs hold margin on the ring inputs of those lanes, not setup. Only one
``ring_clk`` register stands beside each of lanes 0 to 6 (ten beside lane 7),
so those targets rest on one arrival.

A first trial on the top-place-6 placement (a copy of the build, not
recorded separately) matched the registers by name and found only 4 of the
about 209 beside each lane, because the database escapes the brackets in
instance names and the timer does not; with trunk buffers 60 um apart,
lane 7's pin came 109 ps after its target. Both were fixed before this run.

Tree and repair
---------------

Setup after the tree's repair: -4.7 ps, one endpoint
(``u_sequencer/end_pending``, the port path above). Hold: 5,656 endpoints
missed before repair, worst -206.8 ps at
``u_build_fill/first_key[203]$_SDFFE_PN0P_/SI``, a scan path between two
registers of the hub. The lanes' inputs are no longer among the worst.

The cause is the top's own tree. In the trial copy, the two ``u_build_fill``
registers of that path were clocked at 272 and 492 ps (fast corner): the
tree builder's H-tree spans the hub, the strip to lane 7 and the channel,
and on one branch single segments cost 56, 77 and 76 ps where its buffers
could not stand where the tree planned them. ORFS reports a setup skew of
338.6 ps on ``clk`` in the trial. The next step is to take the route registers of the
strip and the channel off the tree as well and clock them from the lane
trunk's taps, so that the tree builder covers the hub alone.

Hold repair then ran for 11 minutes and stopped with the misses in place
(``RSZ-0064``): 14 hold buffers, worst hold -161.6 ps, hold TNS -17.0 ns at
the end of the stage. ORFS's setup skew on ``clk`` is 341.0 ps here, from
``u_merge/g_lane[1].u_fifo/storage[97]`` at 799.4 ps to ``storage[24]`` at
471.3 ps, two registers of the same storage block in the hub. The stage
took 31 minutes.

Global route
------------

With M2 derated 0.30 and M3 0.20 (0.15 on both before), global routing
ends with no overflow in 2 min 5 s (after 6 minutes of pin access):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-6
     - top-place-7
   * - Overflow
     - 0
     - 0
   * - Wire length (um)
     - 785,416
     - 832,450
   * - M2 usage
     - 6.10%
     - 7.47%
   * - M3 usage
     - 7.54%
     - 8.39%
   * - Setup slack before repair
     - -44.3 ps, 177 endpoints
     - -87.9 ps, 564 endpoints

Excerpt of the congestion report::

   M2             3994982        298541            7.47%             0 /  0 /  0
   M3             5436882        456380            8.39%             0 /  0 /  0
   M4             4572612        257060            5.62%             0 /  0 /  0
   M5             4392207        156905            3.57%             0 /  0 /  0
   M6             3267427         65858            2.02%             0 /  0 /  0
   M7             3245111         21211            0.65%             0 /  0 /  0

The worst setup path at global route ends at
``u_dispatch/credit_available[3]``. Whether the spread storage and the
heavier M2 derating lower the detailed router's load was not measured:
detailed routing was not started, since the hold misses above must be
mended first and would bring their own buffers.

Setup repair at global route reached +0.08 ps (38 buffers, 125 resized
cells). Hold repair then found 1,683 endpoints missing, and after 140 of
its iterations stood at -133.5 ps, hold TNS -16.6 ns, again at
``u_build_fill/first_key[203]``. It was stopped there, at the working
session's end, so no global-route database of this run was written. The
tree's database (4_cts) is kept in the build folder.
