top-signoff-7: whole sign-off of top-route-8
============================================

``make signoff-top`` (``signoff run signoff/bje_top.toml -j 8 --record``)
on the final database, netlist and GDS of top-route-8, with the lane of
lane-route-4, from the checkout at commit ``02797a9`` (later commits change
only records and docs until this one). The lane's run that the ``levels``
check reads is lane-signoff-5, a whole sign-off of lane-route-4 (SIGNOFF
PASS). Every check ran in this one run, alone on the machine but for the
project's own scripts, which ran beside it (flat timing, skew, scan and
reset simulations, ``make views`` and ``make timing``). The run took
1 h 49 min (09:12 to 11:01).

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 80 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  crossings    9 of 9 items passed, 121 s
   PASS  placement    4 of 4 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  parasitics   3 of 3 items passed, 468 s
   OPEN  electrical   9 of 13 items passed, 469 s
   OPEN  slack        35 of 36 items passed, 475 s
   PASS  corners      11 of 11 items passed, 481 s
   PASS  coverage     3 of 3 items passed, 492 s
   PASS  bench        17 of 17 items passed, 493 s
   PASS  grid         7 of 7 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 898 s
   PASS  rtl          6 of 6 items passed, 915 s
   PASS  exceptions   3 of 3 items passed, 1174 s
   PASS  constrained  19 of 19 items passed, 1175 s
   PASS  clocks       22 of 22 items passed, 1175 s
   PASS  sdc          24 of 24 items passed, 1176 s
   PASS  macros       7 of 7 items passed, 1348 s
   PASS  power        5 of 5 items passed, 1361 s
   PASS  lvs          7 of 7 items passed, 1651 s
   PASS  ir           2 of 2 items passed, 2636 s
   PASS  mutants      2 of 2 items passed, 2799 s
   PASS  routing      6 of 6 items passed, 3544 s
   OPEN  drc          3 of 4 items passed, 6523 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not co
   SIGNOFF OPEN bje_top (not signed off): 26 passed; open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN electrical: fail slew/func/SS: 3 pins over; worst place14257/A 0.3584 ns (at most 0.32), u_merge/g_lane[6].u_fifo/place14216/A 0.3387 ns
   OPEN slack: fail setup/func/SS: -0.011823 ns (at least 0), core_rst_n$_DFF_P_/QN to u_route_7/lane_cmd_valid$_SDFF_PN0_/D; 8 of 20731 endpoints miss, by 0.03944 ns in all
   OPEN drc: fail rule/M4.W.3: 47665 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
             note: the deck ran on 794 of the die's 3969 windows; --seed draws others

Against top-signoff-6 (top-route-7, two part runs and DRC on its own):

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-6 (top-route-7)
     - top-signoff-7 (top-route-8)
   * - slack
     - setup -11.4 ps at SS on 48 endpoints (TNS -0.184 ns), merge
       select into ``skid_data[67]``; hold +4.1 ps at FF
     - setup -11.8 ps at SS on 8 endpoints (TNS -0.039 ns),
       ``core_rst_n`` into ``u_route_7/lane_cmd_valid``, then -11.5 ps
       into ``u_merge/skid_data[253]``; hold +2.3 ps at FF
   * - electrical
     - 4 slew pins over at SS, worst 0.365 ns
     - 3 slew pins over at SS (func and shift), worst 0.358 ns on
       ``place14257/A``; 1 at TT (0.321 ns); all on south-strip nets
   * - routing, lvs
     - pass (routing in its own run)
     - pass
   * - ir
     - 1.67% VDD, 1.71% VSS
     - 1.68% VDD, 1.71% VSS
   * - power
     - 546.7 mW
     - 547.3 mW
   * - drc
     - M4.W.3 only, 47,665 markers (top-drc-7)
     - M4.W.3 only, 47,665 markers, all inside the lanes' 80 SRAM
       footprints (``make drc-nested-macros`` passes: 0 outside)

Hand-off views against the sign-off
-----------------------------------

``make views`` wrote the views of both levels from these databases
(``build/views/MANIFEST``), and timed the top's hand-off netlist, SPEF and
SDC flat in sta (``build/views/timing_summary.txt``, func mode)::

   check        SS       FF
   setup     -11.8    175.7
   hold       10.1      1.1

.. list-table::
   :header-rows: 1

   * - Worst slack, func
     - Sign-off (lanes as Liberty views)
     - Hand-off views, flat
   * - setup at SS
     - -11.8 ps
     - -11.8 ps
   * - setup at FF
     - +161.3 ps
     - +175.7 ps
   * - hold at SS
     - +10.1 ps
     - +10.1 ps
   * - hold at FF
     - +2.3 ps
     - +1.1 ps

The worst hold path at FF is the same in both, from
``u_route_4/lane_cmd_data[0]`` to ``u_route_3/lane_bist_run``, between
two route registers in the top; the views read it 1.2 ps thinner. The views' parasitics come from their own extraction
(``scripts/views/extract.tcl``), the sign-off's from its own; the cause of
the 1.2 ps was not traced. ``make timing``
gives the same picture for each level and mode (``runs/top-timing-8.txt``:
its summary, histograms and ten worst paths at SS and FF in func).

Figures of the run (``report.json``): IR 1.68% on VDD and 1.71% on VSS
(limit 1.8); power 547.3 mW (macros 519.3 mW); clock slew 27.2 ps; hold
+2.3 ps at FF; 44,027 synthesized cells, 50,299 placed. The run appended
its 18 figures to ``runs/signoff.csv``. The rows of ``signoff/pending``
that the run read were those of top-signoff-6; they now carry this run's
figures.
