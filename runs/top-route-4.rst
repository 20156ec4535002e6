top-route-4: the top of top-place-10 routed in detail
====================================================

The placement and tree of top-place-10 (pins clear of the grid, the ring
chain spliced behind lane 7, the TAP's data register held in the hub, the
merge's storage bit-sliced from 16.2 um, repairs aiming 20% below the slew
limit) taken through global and detailed routing, the new ECO stage and the
final stage. The lanes are those of lane-route-1: their views were not
changed while this run went on. Eight threads from the tree on.

.. image:: top-route-4.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

Global route
------------

No overflow. Use stayed at the trial's figures: M2 7.5%, M3 7.6%, M4 5.1%,
M5 2.1%, M6 1.2% of the die. Repair after global route added 27 buffers for
hold (WNS -6.3 to -0.8 ps on the estimates in its log, ending met).

Detailed routing
----------------

Eight iterations, 2 h 04 min, 29.5 GB at the peak::

   [INFO DRT-0199]   Number of violations = 20505.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 4054.
   [INFO DRT-0199]   Number of violations = 3323.
   [INFO DRT-0199]   Number of violations = 725.
   [INFO DRT-0199]   Number of violations = 333.
   [INFO DRT-0199]   Number of violations = 182.
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 34.   (iteration 8)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Router violations left
     - 1,376
     - 34
   * - Wire length
     - 718,883 um at global route (top-place-10)
     - 622,671 um routed
   * - Time to the last iteration
     - 3 h 30 min
     - 2 h 04 min

All 34 lie in the band under the merge's storage, at y 11 to 14 um between
x 40 and 105 um: 13 shorts, 12 end-of-line keep-outs, 4 end-of-line
spacings, 3 metal spacings, one cut short and one cut spacing, between the
lanes' head nets (``u_merge/head[...]``) and the select logic's nets, on M2
to M4 and one on M6. The patch over the storage itself, where top-route-3
left 865 violations, has none, nor do the west-edge pins.

ECO stage and final
-------------------

The ECO stage (``make top-eco``) read the routed database extracted in its
own session::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup 31.97 ps (TNS 0.00 ps), hold -3.62 ps

A first form of the stage extracted and repaired in one session. It
changed 14 cells and stripped the 34 nets they touch, and the router's
first iteration then stood at 1,197,137 violations half-way, so it was
stopped. The same stage on the routed lane showed the cause: after an
extraction in the same session the router lays every net again on top of
its wires (221,709 violations at 30% of its first iteration, against 15
without the extraction, run lane-eco-1). The stage now extracts in a
separate session, and its repair is off on the top (``ECO_REPAIR = 0`` in
``flow/top/eco.mk``) until it has run there.

This run's database went through the stage's first form with repair off:
it extracted, then wrote ``5_2_route.odb`` from the same session. The
extraction drops the router's patch wires, so the database that reached
the final stage had lost them, which the sign-off run top-signoff-3 found
(36,285 minimum-area and 5,054 corner-spacing markers). The stage as now
committed writes the database from a session without extraction. The
final stage has not yet been run again from the router's own database
(``5_2_route_routed.odb``, kept).

The flow's final report, on the extracted database at SS: setup +31.97 ps,
TNS 0, one hold violation; six pins over the 320 ps slew limit, worst
``u_mbist_control/lane_fail_taken[11]$_DFF_P_/D`` at 347.97 ps, then
332.49, 324.55, 321.15, 320.60 and 320.16 ps (290 pins in top-route-3).
Its own IR figure (3.12% on VDD) uses the flow's sources, not the bumps of
the sign-off, and is not a sign-off figure.
