top-signoff-5: sign-off of top-route-6 without routing, DRC and the benches
==========================================================================

``signoff run signoff/bje_top.toml -j 12 --only`` with every check except
``routing``, ``drc``, ``bench``, ``coverage``, ``mutants`` and ``goals``,
on the database, netlist and GDS of top-route-6 and the lane of
lane-route-3. Routing was left out because its checker took 77 minutes on
top-route-5 and the router's own report already counts 1,569 violations;
DRC because it took 92 minutes on top-route-5 (run top-drc-5); the benches
because the RTL is unchanged since their last whole run and CI runs them.
The selection makes the run no sign-off, and it was not recorded with
``--record``. It took 1,582 s, most of it IR::

   SIGNOFF FAIL bje_top (not signed off): 20 passed; failed: slack, electrical; open: lvs; not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, routing, drc, goals, record

``slack`` failed only on its pending row, which no longer covered a miss,
and ``electrical`` on slew misses that had no row yet; both rows are now
as the table says.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, placement, parasitics, corners, rtl, gatesim, power, grid, macros, exceptions, constrained, clocks, sdc, levels
     - pass
   * - ir
     - 1.6747% on VDD and 1.7134% on VSS against 1.8%, at ``u_lane_1``
       (105.4, 465.6) um
   * - slack
     - every timing item passes: setup +0.569 ps at SS (``m_result_tready``
       to ``u_merge/m_result_tdata[48]``), hold +3.9 ps at FF
       (``u_mbist_control``); the one failing item is the pending row
       ``bje_top:slack``, under which nothing fails any more, so the row
       is removed
   * - electrical
     - signal slew: 0.3323 ns at SS on ``place14545/A`` (a strip buffer at
       (219.2, 12.4) um), 0.3223 ns at FF on six ``u_merge`` pins at x 117 um
       behind the ready's enable tree, limit 0.32 ns
   * - lvs
     - 30 shorts in the patch under the merge's storage, one of them
       joining VDD and VSS with two signal nets; 0 opens of 50,083 nets;
       wells, devices and ports pass
   * - power
     - 546.4 mW on the workload at TT
   * - antenna, frozen, rebuilt, faults
     - not applicable

Hand-off views
--------------

``make views`` on the same databases wrote the views of both levels, and
its flat timing of the hand-off netlist (``build/views/timing_summary.txt``,
``bje_top_func.sdc``) gives setup +0.7 ps at SS and +135.0 ps at FF, hold
+18.6 ps at SS and -0.4 ps at FF. The hold miss lies inside ``u_lane_2``,
from ``u_probe_path/g_fifo[0].u_fifo/write_pointer[5]`` to its SRAM's
``waddr_in[5]``. The lane alone has +3.7 ps of hold at FF
(lane-signoff-4), so 4.1 ps are lost when the lane is clocked from the
top's trunk instead of its own SDC's driver; the lane needs that much more
hold margin. The flat measure of ``flat-timing``, whose port budgets count
from the whole hierarchy's mean clock arrival, reads +0.6 ps there.
