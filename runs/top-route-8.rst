top-route-8: repair at global route with margins, on the lane of lane-route-4
=============================================================================

The top flow at commit ``02797a9`` on the lane of lane-route-4 (hold margin
16 ps), eight threads from the tree on. Synthesis and placement are those
of top-route-7: their inputs did not change (the top is synthesized and
placed against the placed lane, which lane-route-4 left as it was), so the
run starts at the clock tree, which reads the routed lane's Liberty.
Changes against top-route-7, all at global route (``flow/top/routing.mk``,
``flow/top/pre_global_route.tcl``):

- setup is repaired to a margin of 20 ps (0 before): top-route-7 ended
  global route at +0.94 ps and the routed, extracted top at -11.4 ps;
- slew is repaired to 30% below the limit (20% before): three of
  top-route-7's four slew misses were on nets that the repair at 20% had
  passed;
- the setup repair keeps every buffer (``-skip_buffer_removal``): in
  top-route-7 it removed ``place14039``, half-way along the net into
  ``u_route_6/lane_res_credit``, which then ran 210 um from one BUFx4f and
  gave the worst slew miss (0.365 ns against 0.32).

.. image:: top-route-8.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
   * - Setup and hold after the tree's repair (flow's SDC)
     - +0.06 ps, +10.02 ps
     - +0.06 ps, +10.03 ps
   * - Hold buffers at the tree; at global route
     - 2,216; 76
     - 2,205; 66
   * - Slew repair at global route
     - 90 buffers on 74 nets (margin 20%)
     - 291 buffers on 218 nets (margin 30%)
   * - Setup repair at global route
     - 503 endpoints; 123 resized, 9 buffers, 2 removed
     - 632 endpoints; 226 resized (40 up, 186 in threshold voltage),
       9 buffers, 7 clones, 6 pin swaps, none removed; 328 s
   * - Global route: overflow; M2, M3, M4 use
     - 0; 7.46%, 7.90%, 4.71%
     - 0; 7.43%, 7.89%, 4.74%
   * - Setup and hold after global route's repair (estimated)
     - +0.94 ps; +9.64 ps
     - +20.03 ps; +9.61 ps

Detailed routing
----------------

Eight iterations, 1 h 15 min, 28.0 GB at the peak, and no violation left::

   [INFO DRT-0199]   Number of violations = 19399.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2810.
   [INFO DRT-0199]   Number of violations = 2216.
   [INFO DRT-0199]   Number of violations = 96.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Routed wire length 618,447 um (618,517 in top-route-7); 64,937
instances, design area 150,927 um2 with the lanes.

ECO and final
-------------

The ECO stage, repair off, against the flow's own SDC mode::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup -11.82 ps (TNS -39.44 ps), hold -8.43 ps
   [INFO FLW-0576] eco: repair is off (ECO_REPAIR), 0 cells changed, 0 nets rerouted

The margin moved the setup miss rather than closing it. The skid paths of
top-route-7 are gone from the worst list, and the total fell from -227 to
-39 ps over 8 endpoints (the flow's count), but the worst path is now the
synchronous reset into the route registers of lane 7::

   core_rst_n$_DFF_P_/CLK   663.2 ps (on the route feed of lane 1)
   hold20025, hold17951, hold20026 (hold buffers)      +98.6 ps
   _47_ (INVx8), place15914, place15913, u_route_7/_425_ (AND2),
   place14038 to place14035 (BUFx3, slews up to 243 ps)  +678.3 ps
   u_route_7/lane_cmd_valid$_SDFF_PN0_/D   1,511.3 ps
   capture clock at u_route_7/lane_cmd_valid            545.7 ps
   slack                                                -11.82 ps

Two causes add up here. The register that drives ``core_rst_n`` is clocked
from lane 1's route feed at 663 ps, while lane 7's route registers, lined
up with the lane's own port registers, are clocked at 546 ps: 118 ps of
the cycle go to skew. And the three hold buffers that the repair put at
the register's output, for its short paths in the hub, sit in series with
the long branch to lane 7 (99 ps). That branch leaves the register at
(118, 314) um, comes down the hub to the route's gate ``u_route_7/_425_``
at (87, 36) and runs east along the south strip through four BUFx3 to the
register at (494, 13): about 720 um between the cells' origins. Global
route's estimate read every path at +20 ps or more, so on this one it was
at least 32 ps short of the extraction. The final stage merged the lane's ``bje_lane.gds``; the
merge check compared 195 cells: 0 faults.

Estimate against extraction
---------------------------

``scripts/measure/rc_compare.tcl`` lays the global route of this run again
(with the stage's own layer adjustments), estimates the wires as the
repair at global route does, and compares each net's wire capacitance with
the sign-off's SS extraction of the routed top (top-signoff-7), on every
17th signal net and on the nets of the paths above:

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Nets
     - Extracted over estimated (sum)
     - Median of the nets' ratios
   * - under 2 fF
     - 2,434
     - 0.776
     - 0.703
   * - 2 to 5 fF
     - 159
     - 0.921
     - 0.932
   * - 5 to 10 fF
     - 101
     - 0.898
     - 0.936
   * - 10 to 20 fF
     - 165
     - 0.844
     - 0.866
   * - 20 fF and over
     - 63
     - 0.981
     - 1.032
   * - all
     - 2,922
     - 0.874
     -

On the whole the estimate reads more capacitance than the extraction. The
long nets along the south strip read less: ``net14229`` (the input of the
worst slew pin, 148 um on a BUFx3) 30.97 fF estimated and 42.37 fF
extracted (+37%), and ``net14008`` on the reset branch to lane 7
(``place14037`` to ``place14036``, 151 um) 30.31 and 40.71 fF (+34%).
The strip carries every wire from the hub to lanes 3 to 7, side by side,
and the estimate has no coupling to neighbours. All three slew misses of
top-signoff-7 are on such nets, each 140 to 150 um long from a BUFx3 or
an INVx3 at y 16 to 21 um.
