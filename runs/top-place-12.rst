top-place-12: the skid and output registers held under their columns
====================================================================

Placement only, from the floorplan of top-route-6 (same synthesis), with one
change in ``flow/top/route.tcl``: the beat's 256 skid and 256 output
flip-flops are held during global placement under the storage column of
their bit, in eight rows from 9.18 um down to 5.40 um, skid registers above
output registers (``FLW-0579``). The question: does a band whose both ends
are held spread the beat's logic over the whole row?

It does not. The flip-flops stand where they were put, but the beat's gates
between them and the storage still stand between x 25 and 120 um, under
columns from 14 to 134 um. Cell use of the placed top in 5 by 2.7 um bins
(percent), rows y 10.8 and 13.5 um, x from 0 to 155 um::

   y 13.5   0  1  0  0  0  1 43 57 49 40 24 43 34 48 61 40 47 39 36 39 42 59 43  1  0 ...
   y 10.8   0  1  1  0  2  1 58 73 49 32 36 55 49 42 45 48 62 67 48 42 61 80 67  3  2 ...

The densest 5 um bin of the hub grew from 927 instance pins (top-route-6)
to 1,055 (cell use 0.71), at the same place, x 105 to 110 um and y 10 to
15 um. Setup after detailed placement missed by 32.3 ps on 48 endpoints,
from a lane FIFO's ready through the select into ``skid_data``, since the
held flip-flops at the row's ends now wait for gates that stand 15 to 20 um
inwards.

The cause lies in how the placer models a net: each of the beat's select
lines is one net over all 64 slices, and only its outermost pins feel the
pull of its length, so every line draws the gates at both ends of the row
inwards. Holding the ends of each slice does not hold its middle. The run
was stopped at the clock tree, and the next one (top-place-13) holds the
beat's own gates in their columns as well.
