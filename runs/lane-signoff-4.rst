lane-signoff-4: the lane's GDS with its via cells renamed
=========================================================

The layout of lane-route-3, unchanged, handed on as ``bje_lane.gds``: the
flow's ``6_final.gds`` with its 14 via cells renamed from ``VIA_...`` to
``bje_lane_VIA_...`` (``make lane-gds``, ``flow/scripts/gds_prefix_vias.py``).
The renaming keeps the lane's via pads out of the top's via cells of the
same name when the top merges the lane (review row 22). Both sign-off
configurations now name this file, so the top merges the GDS that the
lane's own run judged.

The build folder of this checkout took the lane of lane-route-3 from
another checkout of the same content; the lane's stage summaries name the
sources relative to the checkout, so no stage of the lane ran again.

``make signoff-lane SIGNOFF_CORES=6`` (the whole run, with ``--record``)::

   PASS  lvs          7 of 7 items passed, 105 s
   PASS  drc          3 of 3 items passed, 1150 s
   SIGNOFF PASS bje_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that the run wrote to ``runs/signoff.csv`` are those of
lane-signoff-3 (setup +79.1 ps at SS, virus power 64.87 mW, die area
17,871 um2). The DRC check judged the seed's draw of windows, as in
lane-signoff-3.
