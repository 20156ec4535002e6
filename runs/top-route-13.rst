top-route-13: the top of 12ce7a9 with the lane pins 245 ps before their registers
=================================================================================

The top from its clock tree on, on the placement of top-route-12, with the
``clk`` lane pin offset of the clock structure raised from 200 to 245 ps
(``flow/top/lane_clock.tcl``, commit ``49ddbce``). It ran as ``make
signoff`` in a clone at that commit whose build was a copy of
top-route-12's, so the lane (lane-route-6) and the top's placement were
taken as they were, their inputs being the same. Four threads for the
tree, eight from global routing on.

.. image:: top-route-13.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

The lane feeds could not bring the pins 45 ps earlier, since lanes 5 to 7
have only one to four pads left, so the clock script delayed the top's
own tree instead, as it is written to:

.. code-block:: text

   [INFO FLW-0565] lane clock: clk tree median 741.0, latest feed -22.4 ps late, 0 tree pads added
   [INFO FLW-0563] lane clock: clk u_lane_6 registers 753.6 target 508.6 now 510.1 pads 3

The tree's median at the top's registers moved from 693.8 to 741.0 ps at
SS, with the lane pins where they were, so the lanes' registers now land
about 47 ps earlier against the top's.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12 (offset 200 ps)
     - top-route-13 (offset 245 ps)
   * - Tree: setup, hold (estimated); hold buffers
     - +2.7 ps, +10.0 ps; 2,182
     - +2.3 ps, +10.0 ps; 1,854
   * - Global route: overflow; setup with its 20 ps margin (estimated)
     - none; +20.2 ps
     - none; +28.1 ps
   * - Detailed route
     - 0 violations, 39 min, 28.7 GB
     - 0 violations, 39 min, 28.5 GB
   * - Extracted before the ECO stage: setup, hold (flow margins)
     - +4.5 ps, -9.3 ps
     - +15.9 ps, -10.5 ps
   * - ``m_result_tready`` into the merge, with the 27 ps input margin
     - -12.3 ps, 14 swaps
     - +1.3 ps, 21 swaps (+14.8 ps estimated after them)
   * - Skew across the hierarchy, ``clk``, SS and FF
     - 133.0 ps, not measured
     - 81.8 ps, 74.3 ps
   * - Skew across the hierarchy, ``ring_clk``, SS and FF
     - 82.2 ps, not measured
     - 79.0 ps, 61.3 ps
   * - Flat setup (``func``), SS and FF
     - -33.5 ps, +95.0 ps
     - +15.9 ps, +134.4 ps
   * - Flat hold (``func``), SS and FF
     - +19.0 ps, +4.3 ps
     - +18.9 ps, +3.9 ps
   * - Flat hold out of the lanes, SS and FF
     - +74.1 ps, +39.5 ps
     - +22.6 ps, +15.6 ps
   * - SLVT share: lane, top, hierarchy
     - not measured
     - 26.9%, 21.1%, 25.6%

As expected, moving the lanes' registers earlier against the top's took
hold margin from the paths out of the lanes (+15.6 ps at FF, from +39.5)
and gave it to the paths into them. The block's worst flat hold stays in
the top, +3.9 ps at FF.

The whole ``make signoff`` of this build passed every one of its 19 steps. Its whole
sign-off of the top, top-signoff-15, gives SIGNOFF OPEN with the
M4.W.3 tool row alone open (47,513 markers, ``drc-nested-macros`` 0
outside the SRAMs): setup +15.9 ps at SS and hold +3.9 ps at FF. The
lane's sign-off ran again in the same ``make signoff`` (lane-signoff-12,
SIGNOFF PASS). ``make views`` and ``make timing`` were not run on this
build.
