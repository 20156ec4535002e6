top-route-1: the top through its clock tree and a first global route
====================================================================

``bje_top`` on the frozen RTL, synthesized and placed against the placed
lane's views (lane-route-1's floorplan, so the LEF is the same), then with
the routed lane's views from the clock tree on. Placement and the tree ran
on four and eight threads.

A first placement of this RTL reached global routing and stopped::

   [WARNING GRT-0036] Pin ring_out_data[6] is outside die area.
   [ERROR GRT-0209] Pin ring_out_data[6] is completely outside the die area and cannot bet routed.

The pin script found each port's place in its side's list with ``lsearch``,
whose glob matching reads ``[6]`` as a character class, so every bus bit
got position -1 and the pin placer spread 240 of them beyond the die's
corner. Earlier placements had the same fault, unseen because nothing was
routed and the floorplan check only looked at the side a pin touched. The
script now counts positions, and the floorplan check rejects a pin outside
the die or on another pin; it fails on the faulty placement with
``port m_result_tdata[100] lies outside the die``.

Clock tree. Each lane's ``clk`` pin is a sink whose Liberty carries the
lane's own insertion delay (231 ps rise, 244 ps fall at SS), so the tree
reaches the lane pins that much ahead of the top's registers::

   Clock clk
    654.34 source latency u_route_2/lane_bist_run$_SDFF_PN0_/CLK ^
   -304.31 target latency u_lane_2/clk ^
   worst slack max 0.48
   worst slack min 10.00

Repair after the tree took setup from -103.0 ps (471 endpoints, worst
``u_broadcast/cmd_valid[7]``) to +0.48 ps and inserted 3,082 hold buffers.

Global routing overflowed::

   M2             3798790        298345            7.85%             3 /  0 / 1304
   M4             3667740        213397            5.82%             4 /  0 / 708
   M6             2277290         55991            2.46%             3 /  0 / 697
   Total         20309150       1159123            5.71%            11 /  2 / 2748
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 2,035 congested gcells in the report, 1,065 lie in the 50 um square
east of the hub at the south edge, and most of the rest in the next squares
north and east. 1,453 of them have capacity 0 and usage 1, where nets turn
into the lanes' M5 pins just inside the abstract's blockage; the rest are
one track over in gcells of about 20 tracks. The next run lets
global routing end with that congestion, so that the detailed router makes
those turns on the pins. A lower layer derating was tried in the same run
and had no effect: the platform's global-route script sets its own
adjustment of 0.25 on every layer, so ``ROUTING_LAYER_ADJUSTMENT`` never
reached the router, and the setting was taken out again.
