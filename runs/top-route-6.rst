top-route-6: result pins by bit, storage over its pins, wider hold margins in the flow
======================================================================================

The whole top flow from synthesis at commit ``4cd3b40`` on the lane of
lane-route-3, four threads to placement and eight from the tree on, as the
Makefile sets them. Changes against top-route-5:

- the result pins on the south edge are ordered by bit and then by pair
  (``m_result_tdata[b]``, ``[64+b]``, ``[128+b]``, ``[192+b]``), with
  valid, ready and last between bits 31 and 32 (``flow/top/pins.tcl``);
- each of the merge storage's 64 columns is centred over its four pins
  (``flow/top/route.tcl``), from x 14 to 133.5 um, and starts again at
  16.2 um, as in top-route-4;
- the flow's own SDC mode repairs ``ring_clk`` hold against 40 ps of
  uncertainty and the inputs' hold against an arrival 15 ps early (review
  row 25).

.. image:: top-route-6.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

Placement and global route
--------------------------

The floorplan check passes (storage columns at most 1.371 um from the mean
of their pins after detailed placement). In the band under the storage the
beat's logic now stands in its own bit's slice, and the two patches of
top-route-5 (x 45 to 55 and 85 to 95 um) are gone. The densest 5 um bins
of the hub are two new ones, under the storage at x 35 to 40 and 105 to
110 um:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-6
   * - Densest 5 um bin, instance pins (cell use)
     - 1,175 (0.79) at x 50, y 15 (tree stage)
     - 927 (0.65) at x 105, y 10 (placed)
   * - Route guides in the densest 5 um bin, M2 / M3 / M4
     - 1,420 / 968 / 550
     - 1,063 / 806 / 506
   * - Global route: overflow; M2, M3, M4 use
     - 0; 7.60%, 7.75%, 5.10%
     - 0; 7.56%, 7.75%, 5.09%
   * - Hold buffers after the tree; at global route
     - 1,481; 108
     - 1,488; 57
   * - Setup after the global route's repair (estimated, flow's SDC)
     - +1.2 ps
     - +1.5 ps

Detailed routing
----------------

Eight iterations, 2 h 44 min, 29.6 GB at the peak::

   [INFO DRT-0199]   Number of violations = 22234.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 7487.
   [INFO DRT-0199]   Number of violations = 5945.
   [INFO DRT-0199]   Number of violations = 3172.
   [INFO DRT-0199]   Number of violations = 2492.
   [INFO DRT-0199]   Number of violations = 2253.
   [INFO DRT-0199]   Number of violations = 2096.
   [INFO DRT-0199]   Number of violations = 1939.
   [INFO DRT-0199]   Number of violations = 1569.   (iteration 8)

All 1,569 lie at y 12 to 16 um, just under the storage, 1,049 of them at
x 100 to 120 um and 379 at x 30 to 40 um: the two dense bins of the
placement. The nets are the buffered select lines of the beat
(``u_merge/net*``, 1,605 mentions), the heads (951) and the beat's AND-OR
nets (508). The select lines are the 32 one-hot choices of lane and pair;
every bit's slice reads all 32, so each fans out to 64 gates along the
whole row. The placer's buffer trees for them gather their first
buffers near the middle of each half of the row, at x 35 and 105 um, with
the AND-OR gates they feed, and the router cannot reach every pin there.

Ordering the pins removed the crossing of top-route-5 but not the select
lines' crowding, which now binds: the count rose from 557 to 1,569. Moving
the storage up again does not help (run top-place-11). The next attempt
spreads the select lines' buffers along the row instead of at the trees'
centres.

ECO and final
-------------

The ECO stage, repair off::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup 1.10 ps (TNS 0.00 ps), hold -27.06 ps
   [INFO FLW-0576] eco: repair is off (ECO_REPAIR), 0 cells changed, 0 nets rerouted

These figures are against the flow's own SDC mode, whose hold margins are
wider than sign-off's (review row 25).

The final stage merged the lane's ``bje_lane.gds``, and the check after
the merge compared its 195 cells with the merged GDS: 0 faults. Routed
wire length 630,568 um (629,623 in top-route-5); design area 150,834 um2
with the lanes.

Sign-off and own measures
-------------------------

Run top-signoff-5 judged this database: slack passes at every corner in
both modes (setup +0.6 ps at SS, hold +3.9 ps at FF), so the ring return's
-24.1 ps and the three port paths of top-signoff-4 are closed by the wider
margins of the flow's SDC mode. The own measures on this database:

.. list-table::
   :header-rows: 1

   * - Measure
     - top-route-5
     - top-route-6
   * - Flat setup, SS func
     - -13.3 ps
     - -33.8 ps (TNS -1.79 ns), ``m_result_tready``
   * - Flat hold, FF func and shift
     - -27.7 ps
     - +0.6 ps
   * - Skew across the hierarchy, ``clk`` SS / FF
     - 120.3 / 76.8 ps
     - 119.7 / 73.0 ps
   * - Skew across the hierarchy, ``ring_clk`` SS / FF
     - 215.7 / 161.9 ps
     - 222.9 / 160.7 ps
   * - SLVT share of the hierarchy
     - 26.3%
     - 26.0%

The flat setup miss is the ready's enable tree into the 256 output
registers: its second buffer (``place15093``, BUFx3) drives 14 loads
through 168 ps of wire in the router's patch at x 100 to 120 um, and the
capturing register's clock arrives 115 ps before the mean arrival that the
flat script's port budget counts from.
