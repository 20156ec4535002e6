top-signoff-4: sign-off of top-route-5, all but DRC and the RTL benches
======================================================================

``signoff run signoff/bje_top.toml -j 10 --only ...`` on the final
database, netlist and GDS of top-route-5, with the lane of lane-route-3
(``bje_lane.gds``, signed off in lane-signoff-4). Left out for time: drc
(over 2 h 10 min on this die in top-signoff-3), and bench, coverage and
mutants, whose RTL and benches have not changed since the RTL freeze and
pass in CI. Nothing was recorded in ``runs/signoff.csv``. The run ended::

   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        1 of 3 items passed, 0 s
   SIGNOFF FAIL bje_top (not signed off): 21 passed; failed: goals; open: routing, lvs, slack; not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, drc, record

The FAIL comes from the goals check, which reads the workload figures
that only the bench check measures, and the bench was left out of this
run (``this run measured no figure bench_probes_per_kcycle``). It is a
consequence of the selection, not a finding on the design; a whole run
measures those figures.

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-3 (top-route-4)
     - top-signoff-4 (top-route-5)
   * - slack
     - hold -4.7 ps at FF, 1 endpoint
     - hold -24.1 ps at FF, 12 endpoints, 0.191 ns in all
   * - clocks
     - ``ring_clk`` slew 131.0 ps on 2 pins
     - passes
   * - electrical
     - 6 pins over 320 ps
     - passes
   * - lvs
     - 6 shorts; 6 M2 wires missing from the GDS
     - 37 shorts, all among ``u_merge`` nets; the GDS holds every wire
   * - routing
     - 41,394 markers (patch wires lost)
     - 557 markers, the router's own, all at x 30 to 130 um and y below
       24 um, among ``u_merge`` nets (4,639 s)
   * - levels
     - not reported (lane of lane-route-1)
     - passes: the lane's whole run lane-signoff-4 on the same GDS
   * - ir, VDD and VSS
     - 1.673%, 1.712%
     - 1.67%, 1.71%
   * - equiv, rtl, gatesim, power, macros, grid, sdc and the rest
     - pass
     - pass
   * - drc
     - not finished
     - not run

The misses, from the command's own lines::

   fail hold/func/FF: -0.024076 ns (at least 0), u_lane_7/ring_out_data[7] to u_registers/u_node/byte_data[7]$_DFF_P_/D; 12 of 20720 endpoints miss, by 0.1909 ns in all
   fail shorts: 37 shorts: u_merge/_1265_ to u_merge/_1267_ to u_merge/_1761_ to u_merge/_1775_, u_merge/_2940_ to u_merge/net12930 to u_merge/net13001 to u_merge/net13015, ...

- Hold: nine ``ring_clk`` endpoints where the ring comes back from lane 7
  into the register node, and three port paths of ``s_probe_tdata`` and
  the build fill, as top-route-5 describes.
- LVS: every short joins nets of the merge under its storage, where the
  router left its 557 violations. The shorts at y 311.556 um on M4 are
  gone: they came from the lane's via pad merged into the top's grid stacks
  (review row 22).
- The clock wire split cleared the ``ring_clk`` slew, and no signal pin is
  over its limit.

The project's own measures on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - Skew across the hierarchy, ``clk``, SS and FF
     - 125.5, 86.8 ps
     - 120.3, 76.8 ps
   * - Skew across the hierarchy, ``ring_clk``, SS and FF
     - 281.4, 220.8 ps
     - 215.7, 161.9 ps
   * - Flat setup, func, SS
     - -0.7 ps (``m_result_tready``)
     - -13.3 ps (``m_result_tready`` to ``u_merge/m_result_tdata[248]``)
   * - Flat hold, FF (func and shift)
     - +0.6 ps
     - -27.7 ps (ring return from lane 7)
   * - Flat hold, SS; flat setup, FF; shift setup
     - pass
     - pass
   * - SLVT share, hierarchy
     - 26.2%
     - 26.3%
   * - Scan shift, all 10 chains (``scan-sim-top``)
     - passes
     - passes
   * - No control output unknown after reset (``reset-sim``)
     - passes
     - passes

``make views`` wrote the hand-off views from these final databases; its
timing of the hand-off netlist (``build/views/timing_summary.txt``) gives
setup +22.2 ps at SS and +176.9 ps at FF, hold +13.9 ps at SS and -28.1 ps
at FF, in line with the sign-off's -24.1 ps. ``make timing`` was not run
again on them.

The merge check's own case (the commands of ``make top-merge-cases``, run
by hand on this GDS) gives the lane's layout with its via cells under the
top's names, and the check fails on it as it must::

   gds_merge_check: VIA_VIA45_1_2_58_58 differs from the block's own cell
   gds_merge_check: 188 cells of build/top_flow/cases/lane_vias_unprefixed.gds compared, 9 faults

On the GDS that the final stage wrote it found 0 faults in 195 cells.

A ``make top-merge-cases`` started after the storage position had been
reverted in the checkout began to rebuild the top from its floorplan, since
the target depends on the final stage. It was stopped within four minutes;
it had rewritten the floorplan databases in the build folder, not the
final ones that this run and the measures read.
