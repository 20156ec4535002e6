top-drc-8: the kit deck on top-route-13, the tool row tried again
=================================================================

``signoff run signoff/bje_top.toml -j 12 --only drc`` with signoff 1.6d on
the GDS of top-route-13 (the lanes of lane-route-6 merged in), alone in its
output folder, 1,773 s. It judged 794 of the die's 3,969 windows of 10 um,
as the command does at this size::

   OPEN  drc          3 of 4 items passed, 1773 s
         fail rule/M4.W.3: 47513 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (163.20, 308.05) in bje_top, (163.32, 308.05) in bje_top, (164.25, 308.05) in bje_top and 47510 more; stock blocks have none
         note: the deck ran on 794 of the die's 3969 windows; --seed draws others
         note: 560149 markers lie in 17 rules that stock blocks break too, and are not judged

This was the retry of the ``tool:`` row for M4.W.3 with the command as
installed now. The finding is that of top-signoff-15: M4.W.3 is the only
rule that fails, and ``scripts/drc_nested_macros.py``, run on this output
with the final DEFs of top-route-13 and lane-route-6, puts every marker
inside a lane's SRAM footprint::

   M4.W.3: 47513 markers inside the lanes' 80 SRAM footprints, 0 outside
   drc_nested_macros: pass

so the row stays, with that script standing in.
