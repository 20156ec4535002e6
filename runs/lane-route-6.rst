lane-route-6: the lane with the compaction's pair buffer in its frozen outline
=============================================================================

The lane of RTL ``12ce7a9`` from the floorplan to GDS with ``make signoff``
(commit ``dde9741``), four threads, with the width taken from the frozen
outline (``LANE_DIE_WIDTH`` = 62.208 um) instead of being sized again from
synthesis at 54% as in lane-route-5. The placement, tree and routing
settings are those of lane-route-4.

.. image:: lane-route-6.png

The routed lane on M1 to M9 (``scripts/gds_picture.py``, width 150).

.. code-block:: text

   lane cells 2146.5 um2, scan twins +181.2 um2, macros 7350.1 um2
   lane die 62.208 x 287.280 um, core 60.480 x 285.120 um, utilization 56.1%
   SIGNOFF PASS bje_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole sign-off of this layout is lane-signoff-11.

The utilization at the floorplan above is the flow's floorplan log, taken
before the floorplan stage adds 258 tie cells. The floorplan check counts
them and reads 56.2%, a miss against the start of 54% within one point
(``signoff/pending``, row ``bje_lane_start_utilization``).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-4 (RTL before)
     - lane-route-5 (64.8 um)
     - lane-route-6
   * - Die
     - 17,871 um2
     - 18,616 um2
     - 17,871 um2
   * - Utilization at the floorplan, placed, final (``measure-lane``, core)
     - 53.7%, 54.1%, 55.4% (release-2)
     - 53.8%
     - 56.1%, 56.5%, 58.2%
   * - Setup after the tree (flow, estimated)
     - +88.7 ps
     - +73.9 ps
     - +17.6 ps, +39.5 ps after the repair at global route
   * - Hold buffers at the tree; at global route
     - 2,143; 59
     - 2,703; not read
     - 2,883; 228
   * - Detailed route
     - 0 violations, 38 min
     - 0 violations, 29 min
     - 0 violations, 27 min
   * - Setup at SS, hold at FF (sign-off)
     - +71.4 ps, +7.6 ps
     - +38.8 ps, +9.7 ps
     - +34.3 ps, +6.2 ps
   * - Static IR drop
     - 0.385%
     - not read
     - 0.369%
   * - Virus power (the workload at TT)
     - 64.9 mW
     - 64.4 mW
     - 64.5 mW
   * - Skew within the lane at SS and FF (``measure-lane``)
     - 47.2 and 35.7 ps
     - 71.1 and 57.3 ps
     - 69.4 and 54.5 ps

The worst setup path at SS runs from the BIST's step register through the
streamer's bank address select back to a BIST fail bit, as before; the
buffer's own paths are not among the worst. The skew within the lane is up
by 22 ps at SS: the buffer's 384 flip-flops sit behind six clock gates and
take the earliest clock (279 ps at SS on lane-route-5), while the latest
registers, the width copies in the command input, arrive about 45 ps later
than the latest registers of lane-route-4. The cause of that later arrival
was not traced, and the 69.4 ps stays within the 80 ps limit. Hold at FF is
+6.2 ps against +7.6 ps before.
