lane-route-4: the lane's hold margin raised from 10 to 16 ps
===========================================================

The lane from its clock tree on, on the placement of lane-route-3, with
``HOLD_SLACK_MARGIN`` raised from 10 to 16 ps in ``flow/lane/route.mk``.
The reason: with 10 ps the routed lane kept +3.7 ps of hold at FF alone
(lane-signoff-4), and the flat timing of the top's hand-off views read
-0.4 ps inside lane 2 on a FIFO write address into its SRAM (top-signoff-5),
so routing, extraction and the top's own loading together took about 14 ps
of the margin. Four threads throughout.

.. image:: lane-route-4.png

The routed lane on M1 to M9 (``scripts/gds_picture.py``, width 150).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-3 (margin 10 ps)
     - lane-route-4 (margin 16 ps)
   * - Hold buffers at the tree; at global route
     - 1,407; 54
     - 2,143; 59
   * - Hold after the tree (flow, estimated)
     - +10.01 ps
     - +16.01 ps
   * - Detailed route
     - 0 violations
     - 0 violations, 38 min
   * - Setup at SS (sign-off)
     - +79.1 ps
     - +71.4 ps
   * - Hold at FF (sign-off)
     - +3.7 ps
     - +7.6 ps
   * - Cell area
     - 2,075.5 um2
     - 2,129.5 um2

Sign-off run lane-signoff-5 judged it: SIGNOFF PASS. The extra 736 hold
buffers bought 3.9 ps at FF, since the margin is repaired against estimated
wires and the routed lane loses most of it again. The top of this session
(top-route-7) was built on the lane of lane-route-3, since it started
before this lane was routed; the top's next run takes this lane, and its
hand-off flat timing is not yet measured with it.
