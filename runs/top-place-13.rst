top-place-13: the beat's gates held in their bit's column
=========================================================

Placement only, on the floorplan and synthesis of top-place-12, with the
beat's own gates held as well (``flow/top/route.tcl``, ``FLW-0580``): a gate
belongs to bit b when, within five levels of logic, it reaches the skid and
output flip-flops of bit b alone. 2,703 gates qualified, about 42 a bit;
they were packed in their column's rows from 9.72 um upwards over seven
tenths of its width, and reached 14.85 um. The select lines' buffers and
decoders reach many bits and stayed free.

The band's logic now spans the whole row, x 14 to 134 um. Cell use of the
placed top in 5 by 2.7 um bins (percent), row y 10.8 um, x from 0 to 155
um::

   y 10.8   0  0 11 63 56 61 63 52 56 62 57 65 61 69 71 80 80 86 54 63 58 57 55 70 54 68 31  0 ...

Two things got worse:

- The densest 5 um bin moved to the middle of the row, x 75 to 80 um and
  y 10 to 15 um, with 991 instance pins (cell use 0.77; 927 in
  top-route-6). Between x 70 and 90 um at that height stand 436 of the
  merge's gates and 172 of the placer's repair buffers: the trees of the 32
  decoded select lines, all of them driven from one decode in the middle of
  the row, now reach out to both ends.
- Setup after detailed placement missed by 77.5 ps at SS, from a lane
  FIFO's ready through the select and the FIFO's pop into another lane's
  fill count, and by 74.3 ps into ``m_result_tdata``: the choice's wires now
  run the full width of the row and load the take and slot signals that
  the FIFOs' pop also reads.

Both point at the same cause as top-route-6: one decode of the choice
feeding all 64 bit slices through 32 select lines. The run was stopped in
the clock tree. The next runs (top-place-14, top-route-7) decode the choice
once for each group of 16 bits, in the RTL.
