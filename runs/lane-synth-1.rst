lane-synth-1: the lane synthesized with ABC's area script
==========================================================

The lane of RTL ``12ce7a9`` with the flow's settings of lane-route-6 and
``ABC_AREA=1`` on make's command line (``make lane-place LANE_VARIANT=area
ABC_AREA=1``, commit ``4b7e190``), to see whether a different mapping brings
the utilization at the floorplan to 54% within one point inside the frozen
outline. It was stopped during global placement once the floorplan stage had
given its figure; its build was not kept.

.. code-block:: text

   Using ABC area script.
   Chip area for top module '\bje_lane': 9634.582820
   lane cells 2433.8 um2, scan twins +181.2 um2, macros 7350.1 um2
   lane die 62.208 x 287.280 um, core 60.480 x 285.120 um, utilization 57.8%

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-6 (ABC's speed script, the flow's default)
     - lane-synth-1 (area script)
   * - Synthesized area
     - 9,347.3 um2
     - 9,634.6 um2
   * - Cells at the floorplan, before the tie cells
     - 2,146.5 um2
     - 2,433.8 um2
   * - Utilization in the floorplan log
     - 56.1%
     - 57.8%

On this lane the area script gives 287 um2 more synthesized area than the
speed script, not less, so it cannot bring the start to 54%. The floorplan check
was not run on this build; it counts the tie cells too and reads 56.2% on
lane-route-6.
