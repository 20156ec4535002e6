lane-route-2: the lane's grid, macro stacks, scan outputs and SRAM clocks
=======================================================================

The second full pass of ``bje_lane``, from floorplan to GDS, after the
whole run lane-signoff-1 left IR, routing and electrical open and the
project's skew measure missed. Four threads throughout. Its own sign-off
run is lane-signoff-2 below; the grid it used was changed once more in
lane-route-3.

Static IR drop
--------------

The drop was read from the sign-off run's own ``VDD.current.csv`` and
``VDD.voltage.csv`` (lane-signoff-1) and then from the same solver set up
the same way on the lane's global-routed database, with the grid laid
again for each candidate and every layer's resistance in turn set near
zero to see where the drop lies. The figures below are those trials.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop, VDD (mV)
     - Where
   * - As built (lane-signoff-1)
     - 7.38 (1.054%)
     - ``u_queue/u_low``, both queue halves
   * - M5 pairs every 1.08 um over the macros
     - 6.57
     - clock buffers and rows beside the macros
   * - and M3 and M4 every 5.4 um
     - 5.05
     - rows beside the macros (5.05), pin rows (3.98)
   * - and an M3 pair at each macro column's row ends
     - 3.97
     - pin rows at y 3 um
   * - M3 every 2.7 um instead
     - 2.81
     - the queue macros again

The SRAM macros draw 4 to 7 mW each through their M4 rails, and in the
first grid a macro 8.36 um wide met only one or two M5 straps, so its
current left through a few V4 and V5 arrays of two cuts each (the largest
V5 current 1.18 mA). The rows beside the macro columns were fed from one
end only, with up to 4.7 um of 18 nm M1 and M2 rail to the first M3 strap
(setting M2 near zero removed 4.2 of those 5.05 mV). The dense rows of
input flip-flops and hold buffers at the pins behaved the same way. The
218 vias left out (PDN-0110) came from one core M5 strap that overlapped
the banks' rails by 40 nm.

The grid now has M5 pairs every 1.056 um over each macro, offset so that no
pair straddles a macro's rail ends, with V5 to every M6 strap that crosses;
M3 pairs every 2.7 um and M4 every 5.4 um in the core. PDN-0110 is gone.
M3 use at global route rose from 37.4% to 39.2% of a smaller resource and
M5 from 17.6% to 25.1%; there was no overflow.

Other changes
-------------

- The macro stacks leave 0.288 um between macros. The two M4 markers of
  lane-route-1 sat where a bank's lowest read-data pin, 48 nm above its
  south edge, left the bank abutting below (``flow/lane/macros.tcl``).
- Each scan output gets a ``BUFx2_ASAP7_75t_L`` before its port once the
  chain is stitched (``flow/lane/post_global_place.tcl``). The log line
  prints the master's handle rather than its name.
- The SRAM clock feeds aim 25 ps past the registers' latest estimated
  arrival instead of their mean, with a tolerance of 10 ps, and a relay
  buffer now also serves an SRAM that is early from every net
  (``flow/scripts/macro_clocks.tcl``, ``flow/lane/route.mk``). The log line
  names the target "latest"; it includes the 25 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1
     - lane-route-2
   * - Router markers
     - 2 (M4)
     - 0
   * - Static drop, VDD and VSS (sign-off)
     - 1.054%, 1.042%
     - 0.369%, 0.369%
   * - Skew on ``clk``, SS and FF (``measure-lane``)
     - 82.5, 44.3 ps
     - 60.1, 47.5 ps
   * - Setup at SS, hold at FF (sign-off)
     - +102.9, +2.7 ps
     - +49.6, +3.0 ps
   * - Placed cells
     - 16,266
     - 16,212

Setup fell by 53 ps because the SRAM clocks now arrive later: the worst
paths leave an SRAM. Hold at FF stays positive by 3 ps.

The sign-off run lane-signoff-2 on this database::

   SIGNOFF FAIL bje_lane (not signed off): 24 passed; failed: routing, ir, drc, electrical

Routing, IR and electrical passed their checks and failed only because
their pending rows were still in place. DRC failed on two rules of the
new grid, in the 41 of 203 windows it ran::

   fail rule/V2.M2.EN.1: 96 of 'Min. enclosure of V2 by M2 on at least two opposite sides : 5nm' at (19.76, 117.18) ...
   fail rule/V3.M4.EN.2: 47 of 'Min. enclosure of V3 by M4 on at least two opposite sides : 11nm' at (19.66, 117.18) ...

An M3 strap lay across the rows' west end at x 19.764 um, so the rails
ended inside the via, and the grid trims an M4 strap flush with its last
M3 strap, which leaves the outer cut of a five-cut V3 at the metal's end.
A geometric check of every V2 and V3 cut against its rail or strap found
314 and 168 such vias in this grid and none in the first. The fix is
lane-route-3.
