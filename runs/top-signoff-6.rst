top-signoff-6: sign-off of top-route-7, all but DRC
===================================================

``signoff run signoff/bje_top.toml`` on the final database, netlist and GDS
of top-route-7, with the lane of lane-route-3, from a checkout whose
sources are those of commit ``5bfd90b``. The lane's own run that the
``levels`` check reads is a whole sign-off of lane-route-3 with that
commit's design files (``signoff run signoff/bje_lane.toml -j 4``, SIGNOFF
PASS, 29 passed), since the design files list the new merge module. DRC ran
on its own (run top-drc-7), and so did the routing check (``--only
routing -j 2``, 3,341 s). Nothing was recorded in ``runs/signoff.csv``.

The first run (``-j 7``, every check but drc and routing) was ended by the
kernel's out-of-memory killer after 12 checks had passed (19 GB in its
process, with an ECO router of 28 GB started beside it, run top-eco-2).
The checks that had not finished ran again in a second run (``-j 6``). The
two runs together::

   PASS  lock, size, structure, crossings, equiv, design, placement, grid,
         coverage, macros, bench, rtl                    (first run)
   PASS  parasitics, corners, exceptions, constrained, clocks, sdc, power,
         gatesim, mutants, ir, levels                    (second run)
   PASS  routing      6 of 7 items passed, 3341 s        (own run)
   FAIL  lvs          7 of 8 items passed, 704 s
         fail pending/*: nothing fails under the pending row bje_top:lvs: remove the row
   FAIL  slack        35 of 36 items passed, 394 s
         fail setup/func/SS: -0.011361 ns (at least 0), u_merge/g_lane[3].u_fifo/ready$_SDFF_PN0_/QN to u_merge/skid_data[67]$_DFF_P_/D; 48 of 20731 endpoints miss, by 0.184 ns in all
   OPEN  electrical   7 of 13 items passed, 392 s
         fail slew/func/SS: 4 pins over; worst u_route_6/lane_res_credit$_SDFF_PN0_/D 0.3646 ns (at most 0.32), place15527/A 0.3408 ns (at most 0.32)

The routing check's only failing item is likewise the stale pending row.
Both rows (``bje_top:lvs``, ``bje_top:routing``) are removed, and
``bje_top:slack`` is added with this figure. IR: 1.6749% on VDD and
1.7136% on VSS (at most 1.8), worst at lane 1's pins. Power 546.7 mW; hold
at FF +4.1 ps; clock slew 27.2 ps. The goals check was not in either run
(it needs the bench figures of the same run); the bench passed in the
first.
