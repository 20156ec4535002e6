top-drc-7: the kit deck on top-route-7
======================================

``signoff run signoff/bje_top.toml -j 6 --only drc`` on the GDS of
top-route-7 (the lanes of lane-route-3 merged in), alone in its output
folder, 6,559 s. It judged 794 of the die's 3,969 windows of 10 um, as the
command does at this size::

   OPEN  drc          3 of 4 items passed, 6559 s
         fail rule/M4.W.3: 47665 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (163.20, 308.05) in bje_top, (163.32, 308.05) in bje_top, (164.25, 308.05) in bje_top and 47662 more; stock blocks have none
         note: the deck ran on 794 of the die's 3969 windows; --seed draws others
         note: 555904 markers lie in 17 rules that stock blocks break too, and are not judged

The GDS holds the database (``gds/wires`` and ``gds/cells`` pass), and
M4.W.3 is the only rule that fails. The 37 markers of M4.S.2, M5.S.2 and
V4.S.1-2-3 that top-route-5 had in the merge's router patch (run
top-drc-5) are gone with the patch.

This was the retry of the ``tool:`` row for M4.W.3. The finding is the
same as in top-drc-5: ``make drc-nested-macros``, run on this output, puts
every marker inside a lane's SRAM footprint::

   M4.W.3: 47665 markers inside the lanes' 80 SRAM footprints, 0 outside
   drc_nested_macros: pass

so the row stays, with that script standing in. The stale ``bje_top:drc``
row of the 37 markers is removed.
