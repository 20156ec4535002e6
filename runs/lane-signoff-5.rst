lane-signoff-5: whole sign-off of lane-route-4
=============================================

``make signoff-lane SIGNOFF_CORES=4`` (the whole run, with ``--record``) on
the lane of lane-route-4 and the GDS it hands on (``bje_lane.gds``), in
1,505 s. Every check passed::

   PASS  slack        36 of 36 items passed, 674 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1331 s
   PASS  mutants      2 of 2 items passed, 1505 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bje_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (written to ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-4
     - lane-signoff-5
   * - Setup, SS func
     - +79.1 ps
     - +71.4 ps
   * - Hold, FF func
     - +3.7 ps
     - +7.6 ps
   * - Clock skew
     - not in this table before
     - 44.3 ps
   * - IR drop
     - not in this table before
     - 0.385% (2.70 mV)
   * - Power
     - 64.87 mW
     - 64.92 mW
   * - Router violations; DRC markers (41 of 203 windows)
     - 0; 0
     - 0; 0

The bench of this run already includes the merge's grouped beat
(``rtl/bje_merge_beat.sv``), which the lane does not contain.
