lane-place-2: lane placement with registered reset pins
=======================================================

The same flow as lane-place-1 on the RTL with the reset pin registers. The
floorplan is unchanged: die 62.208 x 287.28 um, 54.0% utilization at the
floorplan and 54.4% placed (9,385 um2 of cells, taps and macros), 30.0%
SLVT cells after placement. Scan chains: 1,948 flip-flops on ``clk`` and 213
on ``ring_clk``, neither ending on a synchronizer's first stage.

.. image:: lane-place-2.png
   :width: 180

Worst setup slack at SS with 5% derates, the 10% macro derate, 30 ps
uncertainty, scan flops and clock gates, ideal clocks::

   report: 3_5_place_dp.odb at slow
   worst slack max 103.12
   tns max 0.00
   worst slack min -2.04
   103.1  15 u_mbist   u_mbist/element[1] -> u_mbist/fail[6]
   156.1  15 u_compare u_streamer/group_engine -> u_compare/compared_match[0]
   175.6  13 u_streamer u_streamer/group_engine -> g_bank[0].u_bank/u_macro/addr_in[7]

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
   * - Global placement
     - +107.4
     - 0
     - -1.2
   * - Detailed placement
     - +103.1
     - 0
     - -2.0

The gate after global placement passed. It rejected an SDC that names a
missing port (``STA-0366 port 'res_ready' not found``) and a copy of the
lane with one east bank mirrored; the floorplan check rejected the same
copy with three failures (orientation, pin side, distance from the edge).
``signoff run --early`` on the placed lane gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing.

Hold is not judged before the clock tree. Not run: clock tree, routing,
DRC, IR.
