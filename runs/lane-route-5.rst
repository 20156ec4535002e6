lane-route-5: the lane with the compaction's pair buffer, sized again at 54%
===========================================================================

The lane of RTL ``12ce7a9`` from synthesis to GDS with ``make signoff``
in an empty build, four threads. The compaction's six-pair buffer added
3,536 cells at synthesis (17,799 against 14,263) and 415 um2 of cells and
scan twins. The floorplan then still sized the lane's width from the
synthesized area at 54% utilization, so the lane grew by six sites.

.. image:: lane-route-5.png

The routed lane on M1 to M9 (``scripts/gds_picture.py``, width 150).

.. code-block:: text

   lane cells 2146.5 um2, scan twins +181.2 um2, macros 7350.1 um2
   lane die 64.800 x 287.280 um, core 63.072 x 285.120 um, utilization 53.8%

The whole lane sign-off of this layout, lane-signoff-10, failed on the
outline alone:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 18616 (at most 17900)
   SIGNOFF FAIL bje_lane (not signed off): 27 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-4 (RTL before)
     - lane-route-5
   * - Die
     - 62.208 x 287.28 um, 17,871 um2
     - 64.800 x 287.28 um, 18,616 um2
   * - Cells at synthesis
     - 14,263
     - 17,799
   * - Setup at SS, hold at FF (sign-off)
     - +71.4 ps, +7.6 ps
     - +38.8 ps, +9.7 ps
   * - Detailed route
     - 0 violations, 38 min
     - 0 violations, 29 min
   * - Virus power
     - 64.9 mW
     - 64.4 mW
   * - Skew within the lane at SS and FF (``measure-lane``)
     - 47.2 and 35.7 ps
     - 71.1 and 57.3 ps

The lane's outline is frozen with the RTL, and the top's lane origins
follow from it. The next run takes the frozen width of 62.208 um as a
flow setting and lets the utilization at the floorplan rise to 56.1%
(lane-route-6). The top run started on this lane was stopped at detailed
routing. The skew within the lane rose from 47.2 to 71.1 ps at SS, the
earliest sinks being the buffer's flops (``u_compact/g_entry[0]``) behind
their clock gates; that was not looked into on this layout.
