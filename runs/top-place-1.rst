top-place-1: first top placement on the L outline
=================================================

The top was synthesized hierarchically with the eight lanes as blocks from
the abstract of lane-place-2, then taken through floorplan, lane placement,
grid, pins, scan swap and stitch, global placement, resizing and detailed
placement at 1.0 ns. The first synthesis of the full top RTL gave 51,261
cells including the eight lane instances; the RTL of commit fb36eee gave
42,756 and placed as 43,686 cells, 18.6% of them SLVT.

The L was derived from the lane abstract (62.208 x 287.28 um) rather than
the planned 78 x 284 um: S is 607.5 um, set by two lane heights, a 16.2 um
south strip and an 11.88 um channel. Lanes 3 to 7 stand east of a 150 um
hub with gaps of 11.664 um, which leaves an empty column of about 88 um
east of lane 7. Nothing lies in the north-east quarter, which is cut out of
the die.

.. image:: top-place-1.png
   :width: 240

Worst paths at SS after detailed placement (slack, endpoints, cells, logic
levels)::

   -101.0   4  17  11  u_merge/g_lane[7].u_fifo/ready -> u_merge/g_lane[1].u_fifo/ready
    -82.8   2  15   9  u_route_2/top_res_valid -> u_broadcast/cmd_valid[0]
    -76.7  64  19  12  u_merge/g_lane[7].u_fifo/ready -> u_merge/m_result_tdata[82]
    -18.0   6  13   5  u_route_2/top_bist_done -> u_mbist_control/fail[62]

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - Global placement
     - -87
     - -1.7
   * - Detailed placement
     - -101
     - -4.7

Cause and fix: the merge FIFOs' fill and ready waited for the lane choice,
which is itself a function of every FIFO's ready, so the loop ran through
the choice twice; ``merge_empty`` was built from the route registers'
``res_valid`` at the far lanes and went straight into the sequencer; the
lanes' BIST status went from the route registers into the status register.
The FIFO now computes both fills before the choice arrives, and the other
two are registered in the hub (run top-place-2).

The gate passed and rejected an SDC naming a missing port; the floorplan
check passed and rejected a damaged copy with six failures. ``signoff run
--early`` on the placed top gave SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passing in both modes. Not run: clock tree,
routing, DRC, IR.
