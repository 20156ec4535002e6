top-route-12: the top on the lane of 12ce7a9
============================================

The top from synthesis to GDS with ``make signoff`` on the lane of
lane-route-6, eight threads from the tree on. The top's RTL changes only
in the ring's input register and the BIST busy register; the lane's outline
and pins are those of the lane before, so the floorplan and the clock
structure are those of top-route-11, with the ``clk`` lane pin offset still
at 200 ps.

.. image:: top-route-12.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-11
     - top-route-12
   * - Detailed placement, WNS (estimated)
     - -25.8 ps
     - -10.7 ps
   * - Tree: setup, hold (estimated); hold buffers
     - +1.9 ps, +10.0 ps; 1,401
     - +2.7 ps, +10.0 ps; 2,182
   * - Global route: overflow; setup with its 20 ps margin (estimated)
     - none
     - none; +20.2 ps
   * - Detailed route
     - 0 violations, 46 min, 28.7 GB
     - 0 violations, 39 min, 28.7 GB
   * - Extracted before the ECO stage: setup, hold (flow margins)
     - -7.9 ps
     - +4.5 ps, -9.3 ps
   * - ECO stage
     - 29 threshold swaps
     - 14 threshold swaps, setup +14.7 ps extracted
   * - Sign-off (top-signoff-13, top-signoff-14): setup SS, hold FF
     - +15.5 ps, +4.7 ps
     - +14.2 ps, +4.3 ps
   * - Skew across the hierarchy, ``clk`` at SS (``measure-top``)
     - 85.7 ps
     - 133.0 ps
   * - Flat setup at SS (``flat-timing``)
     - +6.9 ps
     - -33.5 ps

The ECO stage failed on its first pass. ``repair_timing`` with the
threshold-swap move gave three cells already at SL a larger drive, and the
stage's own check rejected the list:

.. code-block:: text

   input152 BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
   [ERROR FLW-0595] eco vt apply: BUFx2_ASAP7_75t_SL and BUFx6f_ASAP7_75t_SL differ in outline

Cells already at SL are now kept out of the choice (``set_dont_touch``,
FLW-0609, 10,656 cells), and the stage passed with 14 swaps. With the
27 ps input margin the worst setup stays at -12.3 ps, because the cells of
the ``m_result_tready`` path are already at SL.

Skew and flat timing
--------------------

.. code-block:: text

   sink hierarchy_skew_clk_func_slow_ps earliest 672.6 u_merge/g_lane[6].u_fifo/storage[23]$_DFFE_PP_/CLK
   sink hierarchy_skew_clk_func_slow_ps latest 805.6 u_lane_3/u_input/command_row[20]$_DFF_P_/CLK
   figure hierarchy_skew_clk_func_slow_ps 133.0 limit 100 FAIL
   figure setup_wns_func_slow_ps -33.52 limit 0 FAIL

The lane of 12ce7a9 clocks its registers later than the lane before: 284
to 353 ps from its pin at SS against 259 to 306 ps (``measure-lane``), and
its Liberty gives 204 to 303 ps of insertion against 184 to 254 ps. The
lane feeds still place each pin 200 ps before the median of its top
registers, so the lanes' latest registers came 47 ps later against the
top's than in top-route-11, and the block's mean arrival, from which the
port budgets count, moved with them. The flat setup miss is the
``m_result_tready`` input into the merge, as in review row 30, now about
48 ps after the top alone. The next run takes a ``clk`` offset of 245 ps
(commit ``49ddbce``).

These steps of ``make signoff`` passed on this build: the whole sign-off
(top-signoff-14, SIGNOFF OPEN on the M4.W.3 tool row alone, 47,665
markers), ``drc-nested-macros`` and its cases (0 markers outside the
SRAMs), the scan and reset simulations, and flat timing in ``func`` at FF.
The last four steps were not judged. Commit ``49ddbce`` changed the clock
script in the checkout while the run went on, so make rebuilt the top from
the tree for ``flat-timing-slow-shift``; that rebuild's router was killed
for lack of memory beside the next run's router, and the run was stopped
before ``flat-timing-fast-shift``, ``top-merge-cases`` and
``top-eco-cases``. The databases of this run were overwritten from the
tree on.
