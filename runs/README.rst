Runs
====

One row for each run that decided something. Slack is at SS with the
sign-off derates and uncertainty; hold before the clock tree is with ideal
clocks. Area is the placed cell, tap and macro area of the level.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane-place-1
     - detailed placement
     - +1.1
     - 0
     - not judged
     - not routed
     - not run
     - 9,385
   * - lane-place-2
     - detailed placement
     - +103.1
     - 0
     - -2.0 (ideal clocks)
     - not routed
     - not run
     - 9,385
   * - top-place-1
     - detailed placement
     - -101.0
     - -4.7
     - not judged
     - not routed
     - not run
     - see record
   * - top-place-2
     - detailed placement
     - -36.8
     - -0.037
     - not judged
     - not routed
     - not run
     - 150,565 with the lanes
   * - top-place-3
     - detailed placement
     - -255.8
     - see record
     - not judged
     - not routed
     - not run
     - 150,571 with the lanes
   * - top-place-4
     - detailed placement
     - +15.2
     - 0
     - not judged
     - not routed
     - not run
     - 150,588 with the lanes
   * - lane-cts-1
     - clock tree trials
     - +96.5
     - 0
     - +10.0 (repair margin)
     - not routed
     - not run
     - 9,385
   * - lane-route-1
     - GDS
     - +102.9 (extracted)
     - 0
     - +2.7 (FF)
     - 0 at global route
     - 2 router markers
     - 9,498
   * - lane-signoff-1
     - whole sign-off, SIGNOFF OPEN
     - +102.9
     - 0
     - +2.7 (FF)
     - 0
     - 0 (kit deck)
     - 9,498
   * - top-route-1
     - global route, overflow
     - +0.48 (after the tree)
     - 0
     - +10.0 (repair margin)
     - 2,748
     - not run
     - 150,788 with the lanes
   * - top-route-2
     - detailed routing, stopped at its 9th iteration
     - -485.0 (global route)
     - -318.7
     - -389.7 (global route)
     - 0 (246 router violations left)
     - not run
     - 151,013 with the lanes
   * - top-place-5
     - global route, stopped at its 15th iteration
     - +4.62 (after the tree)
     - 0
     - +10.0 (repair margin)
     - 0 outside lanes, 14 nets across them
     - not run
     - see record
   * - top-place-6
     - detailed routing, stopped in its 2nd iteration (30,810 violations after the 1st pass)
     - +0.53 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - not run
     - 151,235 with the lanes
   * - top-place-7
     - global route; its hold repair stopped
     - +0.08 (global route)
     - 0
     - -133.5 (global route, repair stopped)
     - 0
     - not run
     - 150,461 with the lanes, before repair
   * - top-route-3
     - GDS (top-place-7's placement, tree redone)
     - -20.7 (flow's final report)
     - -0.04
     - -84.4 (flow's final report)
     - 0
     - 1,376 router violations left after 8 iterations
     - 150,634 with the lanes
   * - top-signoff-1
     - whole sign-off on top-route-3, SIGNOFF FAIL (a stale pending row for ir, which passes)
     - -20.7
     - -0.04
     - -79.8 (FF), -31.8 (TT)
     - 0
     - 1,087 router markers; 12 deck rules fail on 794 of 3,969 windows; 37 LVS shorts
     - 150,634 with the lanes
   * - top-place-8
     - global route (pins, ring chain, TAP, blockage)
     - +1.64 (global route)
     - 0
     - +10.01 (global route)
     - 0
     - not run
     - 150,630 with the lanes
   * - top-place-9
     - global route (storage bit-sliced)
     - +2.90 (global route)
     - 0
     - +10.04 (global route)
     - 0
     - not run
     - 150,660 with the lanes
   * - top-signoff-2
     - whole sign-off on top-route-3, recorded, SIGNOFF OPEN
     - -20.7
     - -0.04
     - -79.8 (FF), -31.8 (TT)
     - 0
     - as top-signoff-1
     - 150,634 with the lanes
   * - top-place-10
     - global route (storage moved up 5.4 um)
     - +0.87 (global route)
     - 0
     - +10.01 (global route)
     - 0
     - not run
     - 150,654 with the lanes
   * - lane-route-2
     - GDS (grid, macro gaps, scan buffers, SRAM clock target)
     - +49.6 (lane-signoff-2)
     - 0
     - +3.0 (FF)
     - 0 at global route
     - 0 router markers; deck: V2.M2.EN.1 96, V3.M4.EN.2 47 on 41 of 203 windows
     - 9,423 cells and macros
   * - lane-signoff-2
     - whole sign-off on lane-route-2, SIGNOFF FAIL (drc; routing, ir and electrical pass under stale pending rows)
     - +49.6
     - 0
     - +3.0 (FF)
     - 0
     - as lane-route-2
     - as lane-route-2
   * - lane-eco-1
     - ECO stage on lane-route-1's database (1 cell resized, 5 nets rerouted)
     - +104.0 to +118.9 (extracted)
     - 0
     - +5.3 (SS)
     - not run
     - 53 router markers after three incremental iterations
     - 9,498
   * - top-route-4
     - GDS (top-place-10's placement; ECO stage with repair off)
     - +31.97 (extracted, flow's final report)
     - 0
     - -3.62 (extracted, one endpoint)
     - 0
     - 34 router violations left after 8 iterations
     - 150,654 with the lanes
   * - lane-route-3
     - GDS (M3 straps clear of the row ends, three-cut V3)
     - +79.1 (lane-signoff-3)
     - 0
     - +3.7 (FF)
     - 0 at global route
     - 0 router markers
     - 9,423 cells and macros
   * - lane-signoff-3
     - whole sign-off on lane-route-3, recorded, SIGNOFF PASS
     - +79.1
     - 0
     - +3.7 (FF)
     - 0
     - deck clean on 41 of 203 windows
     - 9,423 cells and macros
   * - top-signoff-3
     - whole sign-off on top-route-4, no verdict (DRC still running at landing)
     - met
     - 0
     - -4.7 (FF), -0.6 (TT), one endpoint
     - 0
     - 41,394 routing markers (patch wires lost); 6 LVS shorts; DRC not finished
     - 150,654 with the lanes
   * - top-eco-1
     - ECO stage with repair on top-route-4's routed database, stopped after the router's first iteration
     - +32.0 before repair (extracted)
     - 0
     - -3.6 before repair; 6 hold buffers placed
     - not run
     - 362 after the first incremental iteration (34 before)
     - 150,654 with the lanes
   * - lane-signoff-4
     - whole sign-off on lane-route-3 with the GDS it hands on (via cells renamed), recorded, SIGNOFF PASS
     - +79.1
     - 0
     - +3.7 (FF)
     - 0
     - deck clean on 41 of 203 windows
     - 9,423 cells and macros
   * - top-route-5
     - GDS (the top rebuilt on lane-route-3; clock wires split; storage at 21.6 um)
     - +23.61 (extracted, flow's final report)
     - 0
     - -20.45 (extracted, FF)
     - 0
     - 557 router violations left after 8 iterations
     - 150,621 with the lanes
   * - top-signoff-4
     - sign-off on top-route-5 without drc and the RTL benches, SIGNOFF FAIL on goals (bench figures not measured in this selection); levels passes
     - met
     - 0
     - -24.1 (FF), 12 endpoints
     - 0
     - 557 routing markers and 37 LVS shorts under the merge's storage; DRC not run
     - 150,621 with the lanes
   * - top-drc-5
     - the kit deck on top-route-5 (794 of 3,969 windows)
     - not judged
     - not judged
     - not judged
     - 0
     - 4 rules fail: 37 markers of 3 rules in the merge's patch; M4.W.3, 47,989 markers, all on the lanes' grid vias over their empty SRAM cells
     - 150,621 with the lanes
   * - top-place-11
     - detailed placement (storage at 21.6 um with the result pins by bit)
     - not judged
     - not judged
     - not judged
     - not routed
     - not run; densest 5 um bin 1,032 pins against 927 in top-route-6
     - not read
   * - top-route-6
     - GDS (result pins by bit, storage columns over their pins, wider hold margins in the flow's SDC)
     - +1.10 (extracted, flow's ECO report)
     - 0
     - -27.06 (extracted, against the flow's wider margins)
     - 0
     - 1,569 router violations left after 8 iterations, in two patches under the merge's storage
     - 150,834 with the lanes
   * - top-signoff-5
     - sign-off on top-route-6 without routing, drc and the benches; slack, clocks, IR, equiv, rtl, gatesim pass
     - +0.6
     - 0
     - +3.9 (FF)
     - 0
     - 30 LVS shorts under the merge's storage; routing and DRC not run
     - 150,834 with the lanes
   * - lane-route-4
     - GDS (hold margin 16 ps)
     - +71.4 (lane-signoff-5)
     - 0
     - +7.6 (FF)
     - 0 at global route
     - 0 router markers
     - 9,480 cells and macros
   * - lane-signoff-5
     - whole sign-off on lane-route-4, recorded, SIGNOFF PASS
     - +71.4
     - 0
     - +7.6 (FF)
     - 0
     - deck clean on 41 of 203 windows
     - 9,480 cells and macros
   * - top-place-12
     - clock tree, stopped (skid and output registers held under their columns)
     - -32.3 after detailed placement
     - not read
     - not judged
     - not routed
     - not run; densest 5 um bin 1,055 pins (927 in top-route-6), band logic still at x 25 to 120 um
     - not read
   * - top-place-13
     - clock tree, stopped (the beat's gates held in their columns too)
     - -77.5 after detailed placement
     - not read
     - not judged
     - not routed
     - not run; densest 5 um bin 991 pins, in the middle where the select lines' trees start
     - not read
   * - top-place-14
     - detailed route, stopped halfway through the first iteration (beat decoded for each group of 16 bits)
     - +0.19 after the tree (flow)
     - 0
     - -57.2 at global route (flow's SDC, ring input)
     - 0
     - 7,410 violations halfway through the first iteration (9,147 in top-route-6)
     - not read
   * - top-route-7
     - GDS (beat decoded per group of 16 bits; each bit's registers and gates held in its column)
     - -11.36 (extracted, flow's ECO report)
     - -0.23
     - -11.35 (extracted, against the flow's wider margins)
     - 0
     - 0 router violations after 4 iterations (1 h 17 min)
     - 150,879 with the lanes
   * - top-eco-2
     - ECO stage with repair on top-route-7 (130 cells changed, 233 nets to the router), ended by the machine's memory in the router's first iteration
     - +8.9 on the estimate after repair
     - 0 on the estimate
     - +5.0 on the estimate
     - not run
     - not finished
     - not read
   * - top-eco-3
     - ECO stage with repair on top-route-7, alone (same 130 cells and 233 nets as top-eco-2); stopped in the router's second iteration, about 20 minutes an iteration at 29.7 GB
     - +8.9 on the estimate after repair
     - 0 on the estimate
     - +5.0 on the estimate
     - not run
     - 1,829 markers after the first iteration; not finished
     - not read
   * - top-signoff-6
     - sign-off on top-route-7 without drc (two runs, the first ended by the machine's memory); routing and LVS pass
     - -11.4
     - -0.184
     - +4.1 (FF)
     - 0
     - router and LVS clean; 4 slew pins over
     - 150,879 with the lanes
   * - top-drc-7
     - the kit deck on top-route-7 (794 of 3,969 windows)
     - not judged
     - not judged
     - not judged
     - 0
     - M4.W.3 only, 47,665 markers, all over the lanes' empty SRAM cells (drc-nested-macros passes)
     - 150,879 with the lanes
   * - top-route-8
     - GDS (from the tree on the lane of lane-route-4; repair at global route to 20 ps of setup and 30% of slew, buffers kept)
     - -11.82 (extracted, flow's ECO report)
     - -0.039
     - -8.43 (extracted, against the flow's wider margins)
     - 0
     - 0 router violations after 8 iterations (1 h 15 min)
     - 150,927 with the lanes
   * - top-signoff-7
     - whole sign-off on top-route-8 (every check); routing, LVS, IR and power pass
     - -11.8
     - -0.039
     - +2.3 (FF)
     - 0
     - router and LVS clean; 3 slew pins over; deck on 794 windows: M4.W.3 only, 47,665 markers over the lanes' SRAMs
     - 150,927 with the lanes
   * - top-eco-4
     - ECO round 1 on top-route-8: 14 threshold swaps (11 for setup to a 15 ps margin, 3 slew drivers), made in a bare session; 0 cells moved, 0 nets rerouted, 51,220 nets keep their wires
     - +15.86 (extracted)
     - 0
     - -8.43 (extracted, against the flow's wider margins; unchanged)
     - 0
     - not routed again; 1 slew pin left (place14257/A, 341.9 ps)
     - 150,927 with the lanes
   * - top-eco-5
     - ECO round 2 on top-eco-4: 2 buffers for the last slew pin, 4 nets routed, the rest kept; 45 minutes of router at up to 33.5 GB
     - +8.71 (extracted)
     - 0
     - -8.37 (extracted, against the flow's wider margins)
     - 0
     - 0 router violations after 4 iterations; 0 slew pins
     - 150,928 with the lanes (64,939 instances)
   * - top-signoff-8
     - whole sign-off on top-eco-5 (every check); SIGNOFF OPEN with only the M4.W.3 tool row open; slack, electrical, routing, LVS, IR and power pass
     - +8.7
     - 0
     - +4.0 (FF)
     - 0
     - router and LVS clean; no slew pin over; deck on 794 windows: M4.W.3 only, 47,665 markers over the lanes' SRAMs
     - 150,928 with the lanes
   * - top-place-15
     - global placement of the top, four runs from one database after the beat-column hook was made to order by database id; the same database at one and four threads (two runs before the fix differed in 32,651 cells)
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - not read
   * - top-route-9
     - GDS (from the tree of top-route-8; global route's repair splits wires over 120 um: 1,093 buffers on 963 nets); ECO round 1 swapped 12 cells, round 2 not needed (no slew pin)
     - +15.15 (extracted, after the swaps; -27.67 before them)
     - 0
     - -11.87 (extracted, against the flow's wider margins)
     - 0
     - 0 router violations after 8 iterations (1 h 16 min); least slew slack +55.6 ps
     - 151,140 with the lanes (65,742 instances)
   * - top-signoff-9
     - whole sign-off on top-route-9 in the trial's own build, which held no run of the lane: SIGNOFF FAIL on levels alone (no lane run beside it), drc open on the M4.W.3 tool row, 27 checks pass; its power figure leaves out the lanes
     - +15.2
     - 0
     - +3.8 (FF)
     - 0
     - router and LVS clean; no slew pin over; deck on 794 windows: M4.W.3 only, 47,665 markers over the lanes' SRAMs (drc-nested-macros: 0 outside)
     - 151,140 with the lanes
   * - top-signoff-10
     - whole sign-off on top-route-9 (every check, lane-signoff-5 beside it for levels); SIGNOFF OPEN with only the M4.W.3 tool row open; slack, electrical, routing, LVS, IR, power and levels pass; 71 minutes at 12 cores
     - +15.2
     - 0
     - +3.8 (FF)
     - 0
     - router and LVS clean; no slew pin over (worst 0.264 ns); deck on 794 windows: M4.W.3 only, 47,665 markers over the lanes' SRAMs (drc-nested-macros: 0 outside)
     - 151,140 with the lanes
   * - top-cts-1
     - global route of a clock-structure trial (branch ``clock-balance``, commit ``e29d7fe``) on the release build's placement: lane pins at the lane's own insertion, far ``ring_clk`` registers on lane feeds, extracted clock wire values; spread with the lanes' registers 91.0 ps on ``clk`` and 33.1 ps on ``ring_clk`` estimated after the tree (128.6 and 308.3 ps with the flow before); not routed
     - +20.3 (estimate at global route)
     - 0
     - no violation after repair (estimate)
     - 0
     - not routed; 2 slew pins on ``ring_rst_n`` at global route, none after the long-wire repair ran again on the legalized placement (commit ``02b49b8``)
     - not read
   * - top-place-16
     - the top's database, floorplan and pin placement on the lane's floorplan views: the same databases byte for byte as on the placed views; a second build of the placed top equals the release build's (``3_place.odb`` sha256 ``00b47e17520e``)
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - not read
   * - lane-signoff-6
     - whole sign-off of the lane in the release build (release-1), whose databases are lane-route-4's byte for byte; SIGNOFF PASS, 28 checks passed
     - +71.4
     - 0
     - +7.6 (FF)
     - 0
     - router clean, deck clean, LVS clean
     - 17,871 (die)
   * - top-route-10
     - GDS of the release build (release-1): the top placed afresh on the placement hook of top-place-15; clock tree, global route (no overflow, 1,158 buffers on 1,017 nets), detailed route, ECO round 1 (8 threshold swaps), round 2 not needed
     - +15.59 (extracted, after the swaps; -10.53 before them)
     - 0
     - -9.36 (extracted, against the flow's wider margins)
     - 0
     - 0 router violations after 7 iterations (1 h 36 min, 28.8 GB); least slew slack +45.2 ps
     - 151,169 with the lanes
   * - top-signoff-11
     - whole sign-off on top-route-10 in the release build (release-1): 23 checks passed, none failed; routing, DRC, IR, exceptions, goals and levels had not reported when the run was stopped at 06:15: no verdict
     - +15.6
     - 0
     - +5.2 (FF)
     - 0
     - LVS clean; no slew pin over (worst 0.275 ns); routing check and DRC not finished (DRC 184 of 794 windows)
     - 151,169 with the lanes
   * - release-1
     - ``make signoff`` of commit ``ac30c50`` from a clean checkout: lane SIGNOFF PASS; top no verdict (its sign-off did not finish); measure-top (skew) and flat-timing-slow-func fail; release 1.0 not signed off
     - +15.6 (top)
     - 0
     - +5.2 (top, FF)
     - 0
     - see top-signoff-11
     - 151,169 with the lanes
   * - lane-signoff-7
     - whole sign-off of the lane in the release build (release-2, step 2), whose databases are lane-route-4's byte for byte; SIGNOFF PASS, 27 checks passed, the lock not compared (no specification beside the clone's folder then)
     - +71.4
     - 0
     - +7.6 (FF)
     - 0
     - router clean, deck clean, LVS clean
     - 17,871 (die)
   * - top-route-11
     - GDS of the release build (release-2, step 2) with the clock structure of top-cts-1 (commit ``472dcc2``) on release-1's placement: clock tree (1,401 hold buffers), global route (no overflow), detailed route in 46 min, ECO round 1 (21 threshold swaps); skew across the hierarchy 85.7 / 48.7 ps at SS (70.0 / 44.3 at FF); flat setup -9.4 ps at SS on ``m_result_tready``
     - +15.48 (extracted, after the swaps; -7.92 before them)
     - 0
     - -7.26 (extracted, against the flow's wider margins)
     - 0
     - 0 router violations (46 min, 28.7 GB)
     - 151,144 with the lanes
   * - top-signoff-12
     - whole sign-off on top-route-11 (release-2, step 2), beside the project's scripts; SIGNOFF OPEN, 28 checks passed, only the M4.W.3 tool row open; 41 minutes at 12 cores
     - +15.5
     - 0
     - +4.7 (FF)
     - 0
     - router and LVS clean; no slew pin over (worst 0.274 ns); deck on 794 windows: M4.W.3 only, 45,195 markers over the lanes' SRAMs (drc-nested-macros: 0 outside)
     - 151,144 with the lanes
   * - top-eco-6
     - ECO round 1 again on top-route-11's routed database (release-2, step 3, commit ``82dc66b``), the swaps chosen with every ``clk`` input's max delay 27 ps later: 29 threshold swaps; flat setup +6.9 ps at SS (-9.4 ps before); every step of ``make signoff`` passes
     - +15.50 (extracted, after the swaps)
     - 0
     - -7.26 (extracted, against the flow's wider margins)
     - 0
     - no cell moved, every net keeps its wires
     - 151,144 with the lanes
   * - lane-signoff-8
     - whole sign-off of the lane in the release build (release-2, step 3); SIGNOFF PASS, 28 checks passed
     - +71.4
     - 0
     - +7.6 (FF)
     - 0
     - router clean, deck clean, LVS clean
     - 17,871 (die)
   * - top-signoff-13
     - whole sign-off on top-eco-6 (release-2, step 3), beside the project's scripts; SIGNOFF OPEN, 28 checks passed, only the M4.W.3 tool row open; 38 minutes at 12 cores
     - +15.5
     - 0
     - +4.7 (FF)
     - 0
     - router and LVS clean; no slew pin over (worst 0.274 ns); deck on 794 windows: M4.W.3 only, 45,195 markers over the lanes' SRAMs (drc-nested-macros: 0 outside)
     - 151,144 with the lanes
   * - release-2
     - ``make signoff`` of release 1.0 (commit ``82dc66b``) from a clean clone, built in three steps in that clone (``runs/release-2.rst``): lane SIGNOFF PASS; top SIGNOFF OPEN on the M4.W.3 tool row alone; every project step passes; not signed off
     - +15.5 (top)
     - 0
     - +4.7 (top, FF)
     - 0
     - see top-signoff-13
     - 151,144 with the lanes
   * - lane-signoff-9
     - ``signoff run --release`` of the lane on the release-2 build; SIGNOFF PASS, 29 checks passed (one control mutant of ``res_done`` survives the top's bench alone, within the bar)
     - +71.4
     - 0
     - +7.6 (FF)
     - 0
     - router clean, deck clean, LVS clean
     - 17,871 (die)
   * - bench-1
     - the grouped workload and the ring frames across a ring reset, on the RTL before and after ``12ce7a9`` (``runs/bench-1.rst``): both fail before (912 probes and 3,160 pairs per 1,000 cycles; fragments and a stray APPLY), both pass after (1,000 and 4,000)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not laid out
   * - lane-route-5
     - the lane of ``12ce7a9`` to GDS, sized again from synthesis at 54%: 64.8 um wide (``runs/lane-route-5.rst``)
     - +38.8
     - 0
     - +9.7 (FF)
     - 0
     - 0 router violations
     - 18,616 (die)
   * - lane-signoff-10
     - whole sign-off of lane-route-5; SIGNOFF FAIL on the die-area goal alone (18,616 against 17,900 um2), 27 checks passed
     - +38.8
     - 0
     - +9.7 (FF)
     - 0
     - router clean, deck clean, LVS clean
     - 18,616 (die)
   * - lane-route-6
     - the lane of ``12ce7a9`` to GDS in the frozen outline, 62.208 um wide, 56.2% at the floorplan by the floorplan check, a miss against 54% within one point (``runs/lane-route-6.rst``)
     - +39.5 (global route, estimated)
     - 0
     - +16.0 (flow, estimated)
     - 0
     - 0 router violations
     - 17,871 (die)
   * - lane-signoff-11
     - whole sign-off of lane-route-6 in ``make signoff``; SIGNOFF PASS, 28 checks passed
     - +34.3
     - 0
     - +6.2 (FF)
     - 0
     - router clean, deck clean, LVS clean
     - 17,871 (die)
   * - top-route-12
     - the top of ``12ce7a9`` on the lane of lane-route-6, to GDS in ``make signoff``, the ``clk`` lane pin offset still at 200 ps; ECO stage 14 threshold swaps after its first pass was rejected (``runs/top-route-12.rst``): skew across the hierarchy 133.0 ps and flat setup -33.5 ps at SS miss
     - +14.7 (extracted, after the swaps)
     - 0
     - -9.3 (extracted, against the flow's wider margins)
     - 0
     - 0 router violations
     - 150,703 with the lanes
   * - top-signoff-14
     - whole sign-off of top-route-12 in ``make signoff``; SIGNOFF OPEN, 28 checks passed, only the M4.W.3 tool row open
     - +14.2
     - 0
     - +4.3 (FF)
     - 0
     - router and LVS clean; worst slew 0.296 ns; deck: M4.W.3 only, 47,665 markers over the lanes' SRAMs (drc-nested-macros: 0 outside)
     - 150,703 with the lanes
   * - top-route-13
     - the top of top-route-12 from its tree on, the ``clk`` lane pin offset at 245 ps (commit ``49ddbce``), in ``make signoff`` (``runs/top-route-13.rst``): skew across the hierarchy 81.8 ps and flat setup +15.9 ps at SS; every project step passes
     - +15.9 (extracted, before and after the 21 swaps)
     - 0
     - -10.5 (extracted, against the flow's wider margins)
     - 0
     - 0 router violations
     - 150,707 with the lanes
   * - lane-signoff-12
     - whole sign-off of lane-route-6 again, in top-route-13's ``make signoff``; SIGNOFF PASS
     - +34.3
     - 0
     - +6.2 (FF)
     - 0
     - router clean, deck clean, LVS clean
     - 17,871 (die)
   * - top-signoff-15
     - whole sign-off of top-route-13 in ``make signoff``; SIGNOFF OPEN, 28 checks passed, only the M4.W.3 tool row open
     - +15.9
     - 0
     - +3.9 (FF)
     - 0
     - router and LVS clean; worst slew 0.262 ns; deck: M4.W.3 only, 47,513 markers over the lanes' SRAMs (drc-nested-macros: 0 outside)
     - 150,707 with the lanes
   * - lane-synth-1
     - the lane of ``12ce7a9`` synthesized with ABC's area script, to the floorplan: 57.8% in the floorplan log (56.1% there with the speed script), so no help towards 54% (``runs/lane-synth-1.rst``)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 9,635 (synthesized)
   * - top-drc-8
     - the kit deck on top-route-13 (794 of 3,969 windows), the M4.W.3 tool row tried again with signoff 1.6d (``runs/top-drc-8.rst``)
     - not judged
     - not judged
     - not judged
     - 0
     - M4.W.3 only, 47,513 markers, all over the lanes' empty SRAM cells (drc-nested-macros passes)
     - 150,707 with the lanes
