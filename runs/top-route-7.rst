top-route-7: the beat decoded per group, its slices held in their columns
=========================================================================

The whole top flow from synthesis at commit ``5bfd90b`` on the lane of
lane-route-3, four threads to placement and eight from the tree on, as the
Makefile sets them. Changes against top-route-6:

- the merge builds its beat in four groups of 16 bits
  (``rtl/bje_merge_beat.sv``, commit ``ef52ee8``), each decoding the lanes'
  take and slot into its own one-hot selects; the bench, coverage and
  mutants pass on it (17 of 17, 3 of 3, 2 of 2; ``signoff run ... --only
  lock,design,bench,coverage,mutants``), and a Yosys equivalence run on
  the old and new ``bje_merge`` proves all 7,531 compared points equal (a
  copy with one select dropped leaves 64 unproven);
- during global placement the beat's skid and output registers stand in
  their bit's column, in eight rows from 6.48 um down to 2.70 um
  (``FLW-0579``), and the 3,283 gates that reach one bit alone are packed
  over half of their column from 7.29 to 14.58 um (``FLW-0580``);
  the floorplan check tests the registers against their pins (worst
  1.371 um).

.. image:: top-route-7.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

Synthesis, placement and global route
-------------------------------------

Synthesis gave 44,035 cells (43,366 in top-route-6). After detailed
placement the band's logic spans the row from x 14 to 134 um. Its densest
5 um bin holds 1,064 instance pins (cell use 0.73) at x 80 to 85 um, y 10
to 15 um, where the select's rank adders (``u_merge/u_select``, 193 cells
and 69 repair buffers between x 75 and 90 um) came down between the four
groups; the rest of the band is lighter than in top-place-14.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7
   * - Setup after detailed placement (ideal clocks)
     - met
     - -44.5 ps, 198 endpoints, ready through the select into ``skid_data``
   * - Setup and hold after the tree's repair (flow's SDC)
     - +0.35 ps, +10.01 ps
     - +0.06 ps, +10.02 ps
   * - Hold buffers at the tree; at global route
     - 1,488; 57
     - 2,216; 76
   * - Global route: overflow; M2, M3, M4 use
     - 0; 7.56%, 7.75%, 5.09%
     - 0; 7.46%, 7.90%, 4.71%
   * - Setup and hold after global route's repair (estimated)
     - +1.5 ps; not read
     - +0.94 ps; +9.64 ps

Detailed routing
----------------

Four iterations, 1 h 17 min, 29.2 GB at the peak, and no violation left::

   [INFO DRT-0199]   Number of violations = 18929.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2768.
   [INFO DRT-0199]   Number of violations = 2356.
   [INFO DRT-0199]   Number of violations = 128.
   [INFO DRT-0199]   Number of violations = 0.

top-route-6 left 1,569 after eight iterations (2 h 44 min). Routed wire
length 618,517 um (630,568); design area 150,879 um2 with the lanes.

ECO and final
-------------

The ECO stage, repair off, against the flow's own SDC mode::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup -11.36 ps (TNS -227.25 ps), hold -11.35 ps
   [INFO FLW-0576] eco: repair is off (ECO_REPAIR), 0 cells changed, 0 nets rerouted

The worst setup path runs from lane 3's FIFO ``ready`` through the select,
group 0's beat and the skid multiplexer into ``u_merge/skid_data[67]``
(arrival 1,591.4 ps against 1,580.1 required at SS). The worst hold path,
-11.35 ps against the flow's 40 ps of ``ring_clk`` uncertainty, is the
ring's return from lane 7 into ``u_registers/u_node/byte_valid``. The final
stage merged the lane's ``bje_lane.gds`` and the check after the merge
compared its 195 cells with the merged GDS: 0 faults.

Sign-off and own measures
-------------------------

Run top-signoff-6 judged this database with every check but DRC (the DRC
deck ran on its own, run top-drc-7):

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-6 (top-signoff-5)
     - top-route-7 (top-signoff-6)
   * - routing (the sign-off's own checker)
     - not run
     - passes
   * - lvs
     - 30 shorts
     - passes
   * - slack
     - passes, setup +0.6 ps SS, hold +3.9 ps FF
     - setup -11.4 ps at SS on 48 endpoints (TNS -0.184 ns), the merge's
       select into ``skid_data``; hold passes, +4.1 ps at FF
   * - electrical
     - 7 slew pins over, worst 0.332 ns
     - 4 slew pins over at SS, worst 0.365 ns on the D pin of
       ``u_route_6/lane_res_credit``, in front of lane 6
   * - ir
     - 1.67% VDD, 1.71% VSS
     - 1.67% VDD, 1.71% VSS
   * - power
     - 546.4 mW
     - 546.7 mW

The project's own measures on this database:

.. list-table::
   :header-rows: 1

   * - Measure
     - top-route-6
     - top-route-7
   * - Flat setup, SS func
     - -33.8 ps
     - -39.4 ps (TNS -1.66 ns), ``m_result_tready`` into
       ``u_merge/m_result_tdata``
   * - Flat setup, FF func
     - +89.6 ps
     - +121.2 ps
   * - Flat hold, SS and FF func
     - +18.6 ps, +0.6 ps
     - +12.4 ps, +1.0 ps
   * - Hierarchy skew, ``clk``, SS and FF
     - 119.7 ps, 73.0 ps
     - 116.0 ps, 69.7 ps
   * - Hierarchy skew, ``ring_clk``, SS and FF
     - 222.9 ps, 160.7 ps
     - 247.5 ps, 186.1 ps
   * - SLVT share, hierarchy
     - 26.0%
     - 25.9%
   * - scan-sim-top
     - passes
     - passes, every chain

Flat timing of the ``shift`` mode was not run on this database. The
hand-off views (``make views``) were not written for it.
