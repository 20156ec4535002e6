top-place-3: the merge loop spread over the hub
===============================================

The same flow on the RTL with the BIST fail bits captured on a registered
enable. The BIST path was gone, but the merge loop came back far worse than
in top-place-2, with no change to its logic::

   global placement
   -206.2   1  21  13  u_merge/g_lane[1].u_fifo/ready -> u_merge/g_lane[7].u_fifo/ready
   -167.7   1  21  13  u_merge/g_lane[1].u_fifo/ready -> u_merge/g_lane[7].u_fifo/read_slot[0]
   detailed placement
   -255.8   5  18  12  u_merge/g_lane[4].u_fifo/ready -> u_merge/g_lane[7].u_fifo/ready
   -209.8   3  18  12  u_merge/g_lane[4].u_fifo/ready -> u_merge/g_lane[7].u_fifo/read_slot[0]

.. image:: top-place-3.png
   :width: 240

The eight FIFOs' ready flip-flops had been placed across the hub, from
(91, 68) to (136, 27) and (114, 149) um, each next to its own storage. The
loop from every FIFO's ready through the lane choice back to every FIFO's
ready, fill and read pointer then carries up to 120 um of wire on top of
twelve logic levels, and whether it closes depends on where the placer
happens to put the storage. The slack of top-place-2 was therefore luck.

Fix: the 104 control flip-flops of the eight FIFOs (ready, fill, read
pointer) are held together in the hub during global placement and released
to the legalizer afterwards, in the same way as the route registers (run
top-place-4).

43,492 cells, 23.0% SLVT. The floorplan check passed. Not run: clock tree,
routing, DRC, IR.
