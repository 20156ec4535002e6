top-signoff-8: whole sign-off of the top after the ECO stage
===========================================================

``make signoff-top`` (``signoff run signoff/bje_top.toml -j 8 --record``)
on the final database, netlist and GDS of top-eco-5: top-route-8 (flow and
RTL of commit ``02797a9``, lanes of lane-route-4) after the ECO stage of
commit ``93654c6`` (14 threshold swaps, run top-eco-4; two buffers for the
last slew pin, 4 nets routed, run top-eco-5). The lane's run that the
``levels`` check reads is lane-signoff-5 (SIGNOFF PASS). Every check ran in
this one run; the project's own scripts and a local CI run ran beside it.
The run took 1 h 48 min (14:52 to 16:44).

A first start on the same database (14:36) was stopped at 14:51, because
its verdict could only be FAIL: electrical and slack passed, and the
command failed both on their pending rows, which no longer had anything
under them::

   FAIL  electrical   13 of 14 items passed, 709 s
           fail pending/*: nothing fails under the pending row bje_top:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 717 s
           fail pending/*: nothing fails under the pending row bje_top:slack: remove the row

The two rows were removed from ``signoff/pending`` and the run started
again from the beginning.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 89 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  crossings    9 of 9 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  bench        17 of 17 items passed, 426 s
   PASS  placement    4 of 4 items passed, 436 s
   PASS  parasitics   3 of 3 items passed, 532 s
   PASS  electrical   13 of 13 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 537 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  corners      11 of 11 items passed, 540 s
   PASS  rtl          6 of 6 items passed, 761 s
   PASS  grid         7 of 7 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 1062 s
   PASS  lvs          7 of 7 items passed, 1324 s
   PASS  macros       7 of 7 items passed, 1353 s
   PASS  exceptions   3 of 3 items passed, 1364 s
   PASS  constrained  19 of 19 items passed, 1365 s
   PASS  clocks       22 of 22 items passed, 1366 s
   PASS  sdc          24 of 24 items passed, 1367 s
   PASS  power        5 of 5 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 2930 s
   PASS  mutants      2 of 2 items passed, 3417 s
   PASS  routing      6 of 6 items passed, 3715 s
   OPEN  drc          3 of 4 items passed, 6448 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bje_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN drc: fail rule/M4.W.3: 47665 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
             note: the deck ran on 794 of the die's 3969 windows; --seed draws others

Against top-signoff-7 (top-route-8 before the ECO stage):

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-7 (top-route-8)
     - top-signoff-8 (top-eco-5)
   * - slack
     - setup -11.8 ps at SS on 8 endpoints (TNS -0.039 ns); hold +2.3 ps
       at FF
     - pass: setup +8.7 ps at SS (``core_rst_n`` into
       ``u_route_7/lane_cmd_valid``), +160.5 ps at FF; hold +13.3 ps at
       SS, +8.8 ps at TT, +4.0 ps at FF (``u_route_4/lane_cmd_data[0]``
       into ``u_route_3/lane_bist_run``); hold the same in shift
   * - electrical
     - 3 slew pins over at SS, worst 0.358 ns
     - pass: worst slew 0.304 ns at SS
       (``u_merge/g_lane[6].u_fifo/place14218/A``)
   * - ir
     - 1.68% VDD, 1.71% VSS
     - pass: 1.68% VDD, 1.71% VSS (11.7 and 12.0 mV, both at lane 1)
   * - power
     - 547.3 mW
     - pass: 547.3 mW (macros 519.3 mW)
   * - drc
     - M4.W.3 only, 47,665 markers
     - M4.W.3 only, 47,665 markers on 794 of 3,969 windows, all inside
       the lanes' 80 SRAM footprints (``make drc-nested-macros`` passes:
       0 outside); the ``tool:`` row stays

Hand-off views against the sign-off
-----------------------------------

``make views`` on the same databases, the top's hand-off netlist, SPEF and
SDC timed flat in sta (``build/views/timing_summary.txt``, func mode)::

   check        SS       FF
   setup       8.7    175.0
   hold       13.3      2.8

The views agree with the sign-off at SS; at FF they read hold 1.2 ps
thinner (+2.8 against +4.0 ps) and setup 14.5 ps wider, as in
top-signoff-7 (the views' parasitics come from their own extraction; the
cause was not traced). ``make timing`` gives each level and mode
(``runs/top-timing-9.txt``).

Figures of the run (``report.json``): clock slew 27.2 ps; port skew on
``clk`` 42.8 ps at SS (limit 50); wire 618,431 um; 44,027 synthesized
cells; 39,851 cells by the size check (buffers and ties aside). The run
appended its 18 figures to ``runs/signoff.csv``.

The project's own scripts on the same database (top-eco-5): flat timing
setup -14.6 ps at SS in func (``m_result_tready``, the flat measure's own
port budget; miss), +134.4 ps at FF, hold +13.3 and +4.0 ps, shift passes;
skew across the hierarchy 126.9 ps (``clk``) and 247.9 ps (``ring_clk``)
at SS (miss); SLVT share 21.3% at the top and 25.1% over the hierarchy;
channels, ``scan-sim-top``, ``reset-sim``, ``top-merge-cases`` and
``top-eco-cases`` pass.
