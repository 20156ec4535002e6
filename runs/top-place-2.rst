top-place-2: top placement after the merge and status fixes
===========================================================

The same flow as top-place-1 on the RTL of commit "Take the lanes' status
into the hub and settle FIFO fill ahead of pop". Outline, lane positions and
pins are unchanged. The top placed as 43,313 cells, 23.7% of them SLVT,
filling 5.7% of the 133,823 um2 beside the lanes.

.. image:: top-place-2.png
   :width: 240

Worst paths at SS::

   global placement
   -114.8  69  11   5  u_mbist_control/lane_done_taken[2] -> u_mbist_control/fail[9]
    -32.4   2  19  13  u_merge/g_lane[3].u_fifo/ready -> u_merge/g_lane[7].u_fifo/ready
   detailed placement
    -36.8   1  16  11  u_merge/g_lane[7].u_fifo/ready -> u_merge/g_lane[1].u_fifo/ready
   tns max -36.77

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - Global placement
     - -114.8
     - not recorded
   * - Detailed placement
     - -36.8
     - -0.037

The merge loop moved from -101 to -37 ps, within the -50 ps allowed at
placement. The registered lane status raised a new path at global
placement: the all-done compare of the eight lanes enabled the 80 fail
flip-flops in the same cycle. Resizing cleared it by detailed placement,
but the capture now waits one cycle on a registered enable, because the
lanes hold their fail bits until the next run (run top-place-3).

The floorplan check passed: outline, quarter, lanes, channels, pins,
layers, utilization, route registers, and chains (9,147 flip-flops on chain
8, 576 on chain 9 ahead of the eight lane links). Not run: clock tree,
routing, DRC, IR.
