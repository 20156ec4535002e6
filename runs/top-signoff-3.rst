top-signoff-3: whole sign-off run of top-route-4
================================================

``signoff run signoff/bje_top.toml -j 8 --record`` on the routed database,
netlist and GDS of top-route-4. The lanes in it are those of lane-route-1
(views in ``build/lane``), not the signed-off lane of lane-route-3.

The run gave no verdict before the working session had to land: after
2 h 10 min its DRC check was still running, on about 356 windows done, and
every other check but levels had reported. Nothing was recorded in
``runs/signoff.csv``, which the command writes at the end. The figures
below are the checks' own lines from its log.

Before the run, the pending rows for ``clocks``, ``equiv`` and ``rtl`` were
taken out, since top-route-4 was built to clear them. ``equiv`` and ``rtl``
pass: the ring chain spliced behind lane 7 keeps ``u_lane_0/scan_in[1]`` on
the RTL's driver. ``clocks`` still fails, on another clock, with no pending
row, so the verdict would have been SIGNOFF FAIL; the row is back.

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-2 (top-route-3)
     - top-signoff-3 (top-route-4)
   * - slack
     - setup -20.7 ps SS; hold -31.8 ps TT, -79.8 ps FF (TAP)
     - setup met; hold -0.6 ps TT, -4.7 ps FF, one endpoint
   * - clocks
     - ``tck`` slew 305.4 ps at TT
     - ``tck`` passes; ``ring_clk`` slew 131.0 ps on 2 pins
   * - electrical
     - 290 pins over 320 ps at SS, worst 388 ps
     - 6 pins at SS, worst 348 ps
   * - routing
     - 1,087 markers
     - 41,394 markers: 36,285 minimum area, 5,054 corner spacing, 55 others
   * - drc
     - 12 rules on 794 of 3,969 windows
     - not finished
   * - lvs
     - 37 shorts
     - 6 shorts; 6 wires missing from the GDS
   * - equiv, rtl
     - fail at ``u_lane_0/scan_in[1]``
     - pass
   * - ir, VDD and VSS
     - 1.673%, 1.712%
     - 1.673%, 1.712%
   * - levels
     - lane OPEN
     - not reported; the lane in ``build/lane`` is lane-route-1's (OPEN)

The remaining misses, from the command's own lines::

   fail hold/func/FF: -0.004735 ns (at least 0), s_probe_tdata[125] to u_dispatch/skid_row[125]$_DFFE_PP_/D; 1 of 20720 endpoints miss
   fail slew/func/TT: 130.99 ps (at most 60), ring_node_rst_n$_DFF_P_/CLK; 2 of 9839 pins over
   fail slew/func/SS: 6 pins over; worst u_mbist_control/lane_fail_taken[11]$_DFF_P_/D 0.348 ns (at most 0.32)
   fail shorts: 6 shorts: VDD to VSS to bist_fail[68] to bist_grant (the database has no metal on M4 at 65.292 311.556 um), u_merge/head[260] to u_merge/head[390] to ...

- Hold: one input port path, ``s_probe_tdata[125]`` into dispatch's skid
  register, misses its zero-delay hold budget by 4.7 ps at FF. The ECO
  stage would fix it with one delay cell; its repair is off on the top.
- Clock slew: the two ``ring_clk`` pins of the ring node's reset
  synchronizer at the top, which the tree left on a long net.
- Signal slew: two of the TAP's BIST fail flip-flops at SS, and four
  buffers by 0.2 to 4.6 ps at FF.
- Routing: the database that reached the final stage had lost the router's
  patch wires, because the ECO stage's first form extracted before it wrote
  the database (see top-route-4). Minimum-area and corner-spacing markers
  are what patches clear; the 55 others match the router's own 34
  violations under the merge's storage and a few on M3 at (47.8, 94.6) um.
- LVS: five shorts among the merge's head and select nets in the band under
  its storage (x 40 to 105 um, y 11 to 14 um), where the router left its
  34 violations; one at the inner corner of the L (y 311.556 um, M4) where
  the database has no metal, as in top-signoff-1 at x 81.492 um. Six M2
  wires of the database are missing from the GDS.

The project's own measures on the same database: skew across the hierarchy
125.5 ps on ``clk`` and 281.4 ps on ``ring_clk`` at SS (86.8 and 220.8 ps at
FF) against 100 ps; flat timing -0.7 ps setup at SS from ``m_result_tready``
(one endpoint), +167.2 ps at FF, hold +14.1 ps at SS and +0.6 ps at FF; the
scan shift simulation passes on all ten chains; SLVT 26.2% over the
hierarchy; gaps 11.664 um and channel 11.88 um.

The IR maps share one scale per pair (1.72% at red), before (top-signoff-2)
and after:

.. image:: top-ir-vdd-1.png
   :width: 300
.. image:: top-ir-vdd-2.png
   :width: 300
.. image:: top-ir-vss-1.png
   :width: 300
.. image:: top-ir-vss-2.png
   :width: 300

Virus power was not read: the command reports it at the end of the run.
The top's grid did not change, and neither did its drop. Its worst points
are the pins of lanes 0 and 1 in the north-west quarter (VDD) and of lane 3
(VSS), at the far end of the M7 straps from the bumps, not the hub.
