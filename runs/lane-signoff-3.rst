lane-signoff-3: the lane of lane-route-3 signed off
===================================================

lane-route-3 is lane-route-2 with the core M3 straps moved so that none
lies across a row's end (offset 0.253 um, so every strap sits at least
0.1 um from x 0.864, 11.394, 19.764 um and their mirrors) and with V3
arrays of three cuts. A geometric check of every supply via cut against
the rail or strap it lands on, run on the grid alone, found::

   grid of lane-route-2:  V2 314 of 12,381 short of enclosure, V3 168 of 1,234
   grid of lane-route-3:  V2 0 of 12,423, V3 0 of 1,238
   grid of lane-route-1:  V2 0 of 3,066, V3 0 of 156

The router ended with no violation (4 after its fourth iteration, 0 after
the fifth). ``signoff run signoff/bje_lane.toml --record`` on it::

   SIGNOFF PASS bje_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1 (lane-route-1)
     - lane-signoff-3 (lane-route-3)
   * - Static drop, VDD and VSS
     - 1.054%, 1.042%
     - 0.372%, 0.369%
   * - Worst spot
     - ``u_queue/u_low`` macro
     - VDD: port flip-flops at y 3.5 um; VSS: ``u_queue/u_low``
   * - Setup at SS, hold at FF (both modes)
     - +102.9, +2.7 ps
     - +79.1, +3.7 ps
   * - Router markers
     - 2
     - 0
   * - Electrical
     - ``scan_out`` unbuffered
     - passes
   * - Clock skew on ``clk``, SS and FF (``measure-lane``)
     - 82.5, 44.3 ps
     - 48.8, 34.5 ps
   * - Clock slew at TT (sign-off)
     - 48.3 ps
     - 37.0 ps
   * - Virus power
     - 64.8 mW
     - 64.9 mW
   * - Placed cells, utilization
     - 16,266, 55.1%
     - 16,211, 55.1%
   * - Global-route resource M2 / M3 / M4 / M5 / M6 (tracks x gcells)
     - 279,445 / 357,385 / 273,070 / 346,766 / 288,538
     - 279,493 / 303,189 / 259,784 / 309,891 / 288,538
   * - Global-route use M3, M5
     - 37.4%, 17.6%
     - 39.2%, 25.1%
   * - Wire on M3, M5, M6
     - 77,758, 34,128, 64 um
     - 68,865, 43,983, 308 um
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20 (with the lane bench)

The grid costs 15% of M3's tracks and 11% of M5's, where the macro pairs
run. Setup lost 24 ps because the SRAM clocks arrive later (see
lane-route-2); hold at FF stayed positive by 3.7 ps.

The scan shift simulation of this netlist passes on both chains (1,948
flip-flops on ``clk``, 137 on ``ring_clk``, Icarus). The maps below share
one scale per pair, 1.06% of the supply at red, and show the drop before
(lane-signoff-1) and after:

.. image:: lane-ir-vdd-1.png
.. image:: lane-ir-vdd-2.png
.. image:: lane-ir-vss-1.png
.. image:: lane-ir-vss-2.png

Drop at virus power and at 1.25 times, with the top's run top-signoff-3:

.. list-table::
   :header-rows: 1

   * - Rail
     - Lane
     - Top
     - Stack
     - Stack at 1.25 times
   * - VDD
     - 0.372%
     - 1.673%
     - 2.045%
     - 2.56%
   * - VSS
     - 0.369%
     - 1.712%
     - 2.081%
     - 2.60%

Both rails stay within the requirement's 3%. The two levels' worst spots
do not lie over each other, so the stack figures are bounds.

Not checked: the DRC deck ran on 41 of the lane's 203 windows, as the
command does at this size. Two further draws of 41 windows each
(``signoff run --only drc --seed 2`` and ``--seed 3``) also passed; the
windows that none of the three drew were not checked. The grid generator also removed
50 V4 arrays (PDN-0195) where the macro grids of stacked macros overlap in
their halos; each rail keeps the vias of its own macro's grid.
