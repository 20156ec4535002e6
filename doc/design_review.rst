Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design itself. Each row below is a fault shown by a failing
case, with the change made to the plan and the test or run that covers it.
Tests are runs of the testbench ``bje_tb``. A run marked planned has not been
made yet. A later change to the architecture is checked the same way and
added here. Rows 10 to 13 come from a second reading of the plan against
the design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All macros have their signal pins on the west edge. With the
       east-edge macros mirrored, as first planned, all 80 macros turn their
       pins to the lane boundary and about 1,000 pins a lane cannot be
       reached.
     - serious
     - West-edge macros are mirrored (MY) and east-edge macros stay R0, so
       the pins face the middle of the lane.
     - Floorplan check in CI (macro orientation against pin side), which
       rejects a lane with one east bank mirrored. Runs lane-place-2 and
       top-place-1.
   * - 2
     - A long edge of the lane stacks 2 x 84 + 42 + 28 + 33.6 = 271.6 um of
       macros, about 284 um with halos, in a lane planned 261 um tall.
     - serious
     - The lane becomes about 78 x 284 um at the same area, and ``S`` about
       600 um. Both are redone from the first synthesis: the lane is 62.2 x
       287.3 um and ``S`` is 607.5 um, and 623.16 um once the strip was
       widened after the top's first global routes (top-route-2).
     - Floorplan check in CI. Runs lane-place-1 and top-place-1.
   * - 3
     - A band whose low end equals the first key of a group starts one
       group early under the first-group rule. With distinct keys about one
       probe in four streams a group without a match first, and its first
       pair leaves at cycle 33 (34 at ``ROWS_PER_CYCLE`` 2).
     - serious
     - The last first-group address select drives the bank address, the
       first-group search runs one cycle ahead, and the latency table counts
       the extra group. ``ROWS_PER_CYCLE`` is 4, since a lower value does
       not close the table at 32.
     - ``+test=review``: 32-cycle assertion on every lane, with a band that
       starts on a group's first key in the lanes at both tips of the L.
   * - 4
     - Under the same rule a 32-row band streams nine groups, so a lane
       takes a probe every nine cycles and the block sustains 0.89 probe a
       cycle.
     - serious
     - The sustained rate is stated for probes that stream at most eight
       groups (28 band rows at the worst alignment). The power virus uses
       probes that stream eight groups with four pairs each.
     - ``+test=workload``: ``probes_per_kcycle`` and
       ``result_pairs_per_kcycle`` against their goals.
   * - 5
     - A last probe (``s_probe_tlast``) that matches nothing leaves no pair
       to carry ``m_result_tlast``, so the result packet does not end. A
       last probe that matches in an idle lane ends the packet while a busy
       lane still holds pairs of earlier probes.
     - serious
     - ``m_result_tlast`` ends the whole result packet. An end marker
       follows the last probe to each non-empty lane, and the last beat,
       possibly with ``m_result_tkeep`` all zero, leaves when all lanes are
       done and the merge is empty. Probes are held off until then.
     - ``+test=review``: last probe with no match, last probe in an idle lane
       behind a busy one, last probe across two lanes.
   * - 6
     - A build of 4,000 rows after one of 8,192 leaves stale fence keys in
       groups 232 to 255 of lane 3, so the search can end on a stale group
       and miss true matches. A group that the build fills in part compares
       stale rows. Dispatch also reads a stale first key for the lane after
       the last non-empty one.
     - serious
     - Each lane counts its rows. Groups at or past the count read as
       2^32-1 in the search and rows past it never match. The upper bound
       of the last non-empty lane is 2^32-1, and empty lanes are not
       touched.
     - ``+test=review``: a full build, then a shorter one, with probes near
       the end of the last, partly filled lane.
   * - 7
     - The band widths and operators were copied in the top and in each lane
       and changed at different times. A probe dispatched under the new
       width was compared under the old one and returned neither result.
     - serious
     - Ring writes land in shadow registers. A write to ``APPLY`` holds off
       probes until the engine is idle and then loads all working copies in
       one core cycle.
     - ``+test=review``: widths changed through the ring during traffic, with
       each probe checked against the model under one of the two
       configurations.
   * - 8
     - BIST started with probes and pairs queued overwrites them while the
       pointers still count them, or, if it clears the pointers, leaks the
       top's credits until probes to that lane stall. ``trst_n`` in mid-run
       leaves half-written banks that later probes match against. A new
       build during probing writes banks that the search is reading.
     - serious
     - BIST and a new build start only when the engine is idle. BIST, an
       aborted BIST and a new build clear the row counts, so probes wait for
       a new build. BIST ends by resetting the queue and FIFO pointers and
       the top's credits.
     - ``+test=review``: BIST requested under result backpressure,
       ``trst_n`` in mid-run followed by a build and probes, a build started
       while probes are queued.
   * - 9
     - A bump of one rail feeds about 5,000 um2 at an estimated 1.4 W/mm2,
       which puts the drop from the bumps to the lane pins at 2.3 to 2.6%
       against the 1.6% first given to the top.
     - minor
     - The split becomes 0.6% in the lane and 1.8% at the top (2.4% at
       virus power, 3% at 1.25 times), and the top grid is sized to 1.8%.
       A lane share of 0.4% was not taken, because the macro heat in the
       lane and the tracks that its straps cost need the margin.
     - IR runs of the lane and the top, planned.
   * - 10
     - Probes P0 to P9 of a join are taken and the source pauses before
       P10, which carries ``s_probe_tlast``, with the next build's first row
       waiting. With no probe or pair left inside, the engine counts as idle,
       the build is taken and clears every row count, and P10 is matched
       against the next join's rows. A BIST start in a gap between build
       rows destroys the rows already loaded in the same way.
     - serious
     - Already in the design. A probe packet stays open from its first
       probe until its result ``tlast`` is taken, and a build is taken only
       when no probe packet is open. A BIST start waits for the build
       packet's last row and then clears the whole build.
     - ``+test=second_review`` (part ``open_join``): builds offered at 0 to
       150 cycles into the pause, with and without backpressure, and a BIST
       request inside a build packet.
   * - 11
     - The last probe matches in the last group that it streams. Its pair
       is still in the bank data register, the comparator and the
       compaction when the end marker has passed the streamer and the result
       FIFOs are empty, so done reaches the merge first and
       ``m_result_tlast`` leaves ahead of the pair.
     - serious
     - Already in the design. Done waits until no probe or pair remains
       anywhere in the lane, output register included, and returns through
       the same route register as the pairs, behind the last one.
     - ``+test=second_review`` (part ``done_order``): last probes that match
       only in their last group, under three kinds of backpressure.
   * - 12
     - An apply waits for the engine to drain while the host writes the
       next width. The core samples the ring-clock shadows while they
       change, and the top and the lanes, which each kept their own shadows,
       load different values, so matches are silently wrong.
     - serious
     - Fixed. The shadows exist only in the top, at the end of the ring.
       They hold, and writes to them are dropped, from the ``APPLY`` write
       until the core has loaded them. The apply command carries their
       values to every lane, so all copies load one stable word in one
       cycle.
     - ``+test=second_review`` (part ``apply_race``): a width write swept
       over the first 120 cycles of the drain, failing before the fix.
   * - 13
     - The end marker follows the last probe when every probe-queue entry
       and credit of a lane is taken. If it took an entry it would overwrite
       a probe, and if it took a credit that was never returned, each join
       would lose one and the lane would stall after 64 joins.
     - serious
     - Already in the design. The marker takes no entry and no credit, and
       the lane keeps it as a flag that acts once every queued probe has
       left the lane.
     - ``+test=second_review`` (part ``marker_credit``): 66 joins in a row
       without reset, each ending with a full queue, counting the lane's
       credits in every join.
   * - 14
     - The plan left the top's tree to the tree builder, balanced to the
       lanes through the insertion delays in their views. The builder gave
       the lane pins a tree of their own whose buffers could not stand over
       the lanes: the pins were reached at 221 to 564 ps against a 421 ps
       median at the top's registers (fast corner), and repair put 7,517
       hold buffers in front of the lanes (run top-place-6).
     - serious
     - The lane pins, and the registers in the strip and the channel, come
       off the clock nets before the tree and hang on a trunk of the
       project's own along the strip and the channel; the hub's tree is
       delayed to meet the trunk, the route feeds are padded to the hub's
       median and the lane pins to 160 ps (slow corner) before the
       registers beside each lane (the specification, section Top clock
       trees).
     - Run top-place-7: every ``clk`` pin within 11 ps of its target, but
       the tree over hub, strip and channel spread by 341 ps. Run
       top-route-3, on the same placement: every feed within 13 ps of its
       target, the hub's ``clk`` registers between 717 and 731 ps from the
       5th to the 95th percentile (estimated, slow corner), hold met after
       the tree's repair. The skew across the hierarchy (``measure-top``)
       is read on the routed top.
   * - 15
     - The plan held the merge's FIFO storage in one stripe of columns a
       lane. The merge selects each bit among the eight lanes' heads, so
       eight wires a bit met in the middle of the stripes: global route used
       88% of M3 in a 35 um patch there, and the detailed router left 865
       of its 1,376 violations in it (run top-route-3), with the DRC and
       LVS misses of the top's sign-off run (run top-signoff-1).
     - serious
     - The storage is laid out bit-sliced: a column for each pair bit and a
       row for each lane and entry, so a lane's head and the merge's select
       for a bit are picked along one column (the specification, section
       Hub, channel and strip).
     - Run top-place-9, at global route: the patch's M3 use 68.6%, its
       gcells over 80% on M3 from 2,679 to 941, the top's wire 12% shorter.
       Run top-route-4: no router violation left over the storage, 34 in
       the band under it.
   * - 16
     - The plan put the TAP in the hub but did not hold its data register,
       which captures the 80 BIST fail bits. Placement spread it after the
       fail bits from x 82 to 438 um, and the tree builder's ``tck`` tree
       reached it with long leaves: clock slew 305 ps at TT against 60 and
       hold -79.8 ps at FF inside the TAP (run top-signoff-1).
     - moderate
     - The data register is held in a block beside the TAP's controller
       during global placement; the core clock's fail flip-flops carry the
       bits in from the lanes.
     - Run top-place-8: the ``tck`` tree of depth 2 and 228 um average sink
       wire, worst ``tck`` slew 20 ps at SS on placement estimates. Run
       top-signoff-3: ``tck`` meets the clock slew limit and the TAP meets
       hold.
   * - 17
     - The lane's grid fed each SRAM, 8.36 um wide and drawing up to 7 mW,
       through one or two M5 straps and their two-cut V4 and V5 arrays,
       and the rows beside the macro columns and at the pins through up to
       4.7 um of 18 nm rail: static drop 1.054% against 0.6% (run
       lane-signoff-1). One M5 strap overlapped the banks' rails by 40 nm
       and left 218 vias out.
     - serious
     - M5 pairs every 1.056 um over each macro, clear of its rail ends and
       landing on every M6 strap; M3 every 2.7 um and M4 every 5.4 um in
       the core, the M3 offset clear of every row end and V3 arrays of
       three cuts (the specification, section Power grid and IR drop).
     - Runs lane-route-2 (0.369% on both rails) and lane-route-3 with its
       sign-off run lane-signoff-3.
   * - 18
     - The macro stacks abutted. A bank's lowest read-data pin lies 48 nm
       above its south edge, and its wire could not keep its M4 spacing
       from the bank below: two router markers in all 64 iterations (run
       lane-route-1).
     - moderate
     - The stacks leave 0.288 um between macros.
     - Run lane-route-2: no router marker.
   * - 19
     - The flow buffers the lane's ports before the scan chains are
       stitched, while ``scan_out`` is tied off, so each chain's last
       flip-flop drove its port directly (run lane-signoff-1).
     - moderate
     - A port buffer is added once the chain is stitched.
     - Run lane-signoff-2: the electrical check passes.
   * - 20
     - The SRAM clock feeds aimed at the registers' mean estimated arrival,
       but after routing the registers arrived about 65 ps later than their
       estimate and the one-pin SRAM leaves only -10 to +30 ps later, so
       the SRAMs set the early end of the spread: 82.5 ps at SS against
       80 (run lane-route-1).
     - moderate
     - The feeds aim 25 ps past the registers' latest estimate, and a relay
       also serves an SRAM that is early from every net.
     - Run lane-route-2: 60.1 ps at SS, 47.5 at FF.
   * - 21
     - The repair after routing made the detailed router lay every net
       again (767,201 violations a tenth of the way through its first
       iteration, and 1,197,137 half-way in a second trial, run
       top-route-4). On the lane the cause showed: an extraction in the
       same session as the router.
     - serious
     - The ECO stage extracts in a session of its own, repairs only the
       endpoints within its margins against the extracted wires, strips
       only the changed nets and lets the router's incremental iterations
       route them.
     - Run lane-eco-1: one cell resized, five nets routed, every other net
       kept, setup +104.0 to +118.9 ps. On the top (run top-eco-1) the
       repair changed 19 cells and 44 nets, but the router's first
       iteration took 25 minutes and 28 GB and left 362 violations; the
       run was stopped there, and repair stays off on the top.
   * - 22
     - The lane's GDS and the top's DEF both name a via cell
       VIA_VIA45_1_2_58_58, the lane's with a 0.12 x 0.096 um M4 pad and
       the top's with 0.104 x 0.024 um. The merge adds the lane's shapes to
       the top's cell of that name, so 3,149 of the top's grid stacks
       touched a signal wire on M4 (the sign-off's shorts at y 311.556 um
       in runs top-signoff-1 and -3, where the database has no metal).
     - serious
     - The top merges a copy of the lane's GDS whose via cells carry the
       prefix ``bje_lane_``, and a check after the merge holds every cell
       of that copy to its own shapes; the lane's own GDS, merged the same
       way, fails that check.
     - Run top-route-5.
   * - 23
     - The tree's own wire repair left single clock sinks up to 218 um from
       their driver; a ``ring_clk`` flip-flop 147 um away read a clock slew
       of 131 ps at TT against 60 (run top-signoff-3).
     - moderate
     - Clock wires are split at 80 um after the tree, before the lanes'
       trunks are balanced.
     - Run top-route-5.
   * - 24
     - The router left its last 34 violations, shorts among the merge's head
       nets, at y 11 to 14 um, between the merge's storage (from 16.2 um)
       and the result FIFO and port registers below it (run top-route-4).
     - moderate
     - With the storage moved up to 21.6 um the violations followed its
       lower edge, 557 of them in two 5 um patches where each bit's four
       outputs crossed to result pins in pair order (run top-route-5). With
       the pins ordered by bit and each storage column over its own four
       pins the crossing is gone, but the router left 1,569 violations in
       two patches at x 30 to 40 and 100 to 120 um (run top-route-6): the
       band's logic stood between x 25 and 120 um under storage and pins
       from 14 to 134 um, drawn in from both ends of the row by the beat's
       32 one-hot select lines, each one net over all 64 bit slices. A
       taller band does not thin them (run top-place-11), nor does holding
       the skid and output registers under their columns (run
       top-place-12); holding the beat's gates there too leaves one decode
       in the middle whose trees reach both ends (run top-place-13, 991
       pins in one 5 um bin, setup -77.5 ps). Fixed by the RTL and the
       placement together: the merge decodes the choice once for each group
       of 16 bits (``bje_merge_beat``), and each bit's registers and the
       gates that serve it alone are held in its column during global
       placement, the gates over half the column's width. The detailed
       router then finished with no violation in four iterations (run
       top-route-7).
     - Runs top-route-4 to top-route-7, top-place-11 to top-place-14.
   * - 25
     - Hold repaired before routing on estimated wires lost up to 34 ps to
       extraction on the ring's return from lane 7 into the hub, where the
       capturing clock runs 200 ps behind the lane's pin, and up to 14 ps
       on the stream inputs (runs top-route-5, top-signoff-4: -24.1 ps at
       FF on 12 endpoints).
     - moderate
     - The flow's own SDC mode repairs ``ring_clk`` hold against 40 ps of
       uncertainty instead of 8 (the ring has 5 ns for setup) and the
       inputs' hold against an arrival 15 ps before the clock. Sign-off's
       modes keep 8 ps and a minimum input delay of 0.
     - Run top-route-6.
   * - 26
     - The top's DRC (run top-drc-5, on top-route-5) fails M4.W.3 with
       47,989 markers, every one inside an SRAM footprint of a lane. They
       are the M4 landing pads (0.12 x 0.096 um) of the lane's grid vias
       onto the SRAMs' M4 supply pins. The kit's SRAM cells are empty in
       the lane's GDS, so at the top the pads stand alone; the lane's own
       sign-off treats the SRAMs as black boxes with their LEF pins as
       metal and finds no such marker.
     - minor (tool)
     - Pending as a 'tool:' row. ``make drc-nested-macros`` stands in: it
       fails on any M4.W.3 marker of the top's DRC that lies outside the
       lanes' SRAM footprints, and it fails on a marker placed in the hub
       (``tests/cases/drc_marker_outside_sram.txt``). With a real SRAM's
       layout the pads join its M4 pins; that layout is not on this
       machine. Tried again on top-route-7: 47,665 markers, all inside
       the footprints, and the only rule that fails (run top-drc-7); the
       same on top-route-8 (run top-signoff-7) and after its ECO stage
       (run top-signoff-8).
     - Runs top-drc-5, top-drc-7, top-signoff-7, top-signoff-8.
   * - 27
     - The top's timing repair before detailed routing ended with no margin
       (+0.94 ps at global route), and the routed, extracted top missed
       setup by 11.4 ps at SS (run top-signoff-6). The setup repair there
       also removed a buffer half-way along a route register's input, which
       left a 210 um net on one BUFx4f and 0.365 ns of slew against 0.32.
     - moderate
     - Global route's repair works to a setup margin of 20 ps and a slew
       margin of 30%, and keeps its buffers (run top-route-8). The routed
       top still misses by 11.8 ps at SS on 5 endpoints (run
       top-signoff-7): the merge's select, and the synchronous reset into
       lane 7's route registers, launched 118 ps after their clock from a
       register on lane 1's route feed, behind three hold buffers, over
       about 720 um of the south strip. Long nets in the strip read up to
       37% more wire capacitance extracted than estimated, where 2,922
       sampled nets read 13% less on the whole (``scripts/measure/
       rc_compare.tcl``): the strip's coupling is not in the estimate.
       Three slew misses remain (worst 0.358 ns), all on strip nets.
       The ECO stage then closes them on the routed database without
       laying it again. Round 1 swaps threshold flavours only (the kit's
       L, R and SL cells share outline and pin shapes): 14 swaps, in a
       session without the global router, which had dropped the swapped
       cells' wires in a first trial (run top-eco-4, setup +15.9 ps
       extracted). Round 2 buffers the one pin that the swaps left over its
       slew limit, a 148 um strip net, and routes its 4 nets with the rest
       kept (run top-eco-5: setup +8.7 ps, no slew pin). The estimate still
       leaves out the strip's coupling, and the reset still comes from one
       register clocked 118 ps after lane 7's route registers; both are
       causes for the next rebuild. The whole sign-off of the ECO'd top
       (run top-signoff-8) passes slack (setup +8.7 ps at SS, hold +4.0
       ps at FF) and slew (worst 0.304 ns). Global route's design repair
       now splits every wire over 120 um, so no strip net is long enough
       for its coupling to break the slew limit (run top-route-9: 1,093
       buffers on 963 nets; after routing no slew pin over, least slew
       slack +55.6 ps, and the ECO's second round is not needed). The
       setup estimate at global route is still short of the extraction,
       by 48 ps on the merge's select (-27.7 ps before the threshold
       swaps, +15.2 ps after 12 of them), and the reset still comes from
       one register; both stay open.
     - Runs top-route-7, top-eco-3, top-route-8, top-signoff-7, top-eco-4,
       top-eco-5, top-signoff-8, top-route-9, top-signoff-10.
   * - 28
     - The top's global placement gave another database on every run from
       the same input, at one thread as at four (two runs: 59,706 and
       59,784 instances, 32,651 cells at other places), so no run of the
       top could be repeated and a release build could not be compared
       with the recorded runs.
     - moderate
     - The beat-column hook sorted each front of its search by the text of
       odb handles, which is a memory address. It now orders them by
       database id. Four runs from one database, at one and four threads,
       give the same database. Two builds of the lane from one commit gave
       the same databases through the clock tree.
     - Run top-place-15.
   * - 29
     - The skew across the hierarchy, from the top's registers to the
       lanes' own, missed 100 ps at the slow corner: 119.8 ps on ``clk``
       and 243.8 ps on ``ring_clk`` (run top-route-9), 115.3 and 337.8 ps
       (run top-route-10). Read on top-route-9's extraction, the lane pins
       lay 160 ps before their registers on both clocks where the lanes'
       own insertion is 184 to 254 ps on ``clk`` and 67 to 77 ps on
       ``ring_clk``; the feeds were balanced on the platform's M5 wire
       values, 42% more capacitance than the trunks extract, so the far
       lanes' feeds came up to 41 ps early; and the ring's return
       registers beside lane 7 hung on a 400 um branch of the ``ring_clk``
       tree, 200 ps after its median.
     - moderate
     - Each lane pin lies its lane's own insertion before its registers
       (200 ps on ``clk``, 75 ps on ``ring_clk``); ``ring_clk`` registers
       more than 100 um from the median position of their clock's
       registers join the nearest lane's ``ring_clk`` feed; the tree and
       its balance use the extracted wire values. Estimated after the
       tree on the placement of top-route-10, the spread with the lanes'
       registers fell from 128.6 to 91.0 ps on ``clk`` and from 308.3 to
       33.1 ps on ``ring_clk`` (run top-cts-1). Routed and extracted, the
       skew across the hierarchy is 85.7 ps on ``clk`` and 48.7 ps on
       ``ring_clk`` at SS, 70.0 and 44.3 ps at FF (run top-route-11).
     - Runs top-cts-1, top-route-11.
   * - 30
     - The port budgets count from the mean clock arrival at the registers.
       The flow and the sign-off time the top with the lanes as their
       views, where that mean takes in the top's registers only; flat, the
       lanes' own registers count too, and with the trees of run
       top-route-11 they lie on the whole later than the top's, so the
       block's mean came 26.5 ps later at SS (723.5 against 697.0 ps). The
       flat timing then missed setup by 9.4 ps on ``m_result_tready`` into
       the merge's result registers, where the top alone read +17.1 ps.
     - moderate
     - The ECO stage chooses its threshold swaps with every ``clk``
       input's max delay raised by 27 ps (``ECO_VT_INPUT_MARGIN``): 29
       swaps against 21, and flat setup +6.9 ps at SS (run top-eco-6,
       in release-2). The margin is a figure read off one run; a lane pin
       offset nearer the lanes' mean insertion would bring the two means
       together and was not tried. The lane of ``12ce7a9`` clocks its
       registers up to 47 ps later, and with the offset kept at 200 ps
       flat setup fell to -33.5 ps (top-route-12); at 245 ps it is
       +15.9 ps with the same 27 ps margin (top-route-13).
     - Runs top-route-11, top-eco-6, top-route-12, top-route-13.
   * - 31
     - Each probe streams eight groups and its four matches fill one group.
       The compaction could take at most two pairs a cycle, so a group of
       three or four pairs held the streamer and the comparator array for
       a cycle, and a lane took a probe every 9.9 cycles: 912 probes and
       3,160 pairs per 1,000 cycles for the block.
     - serious
     - Fixed. A six-pair buffer takes each group whole and drains two pairs
       a cycle, so the stream stalls only when the buffer cannot hold the
       next group. An empty buffer passes pairs straight through, so the
       first-pair latency is unchanged.
     - ``+test=workload`` (its grouped packet): 1,000 probes and 4,000
       pairs per 1,000 cycles, at least 990 and 3,960 required.
   * - 32
     - A ring frame of more than six bytes runs through the end of
       ``ring_rst_n``. The ring's input register was cleared in reset, so
       lane 0's node saw a low cycle as reset ended and parsed the rest of
       the frame as a new one. With its first byte 3 edges after the reset
       rose, the rest of a WIDTH_LOW write ran as a broadcast APPLY and
       loaded the cleared shadows into every working copy. A long frame
       through a whole ring reset wrote its pad bytes to WIDTH_LOW.
     - serious
     - Fixed. The input register samples the pin in reset too, like each
       node's own input register, so a frame whose head falls into the
       reset is dropped whole. The Interface, section Resets, gives the
       first edge at which a frame is taken whole.
     - ``+test=resets`` (its ring frame trials): a frame started at each
       edge from 4 before to 8 after the rise, and frames of 28 to 35
       bytes through an 8-cycle reset.
   * - 33
     - The BIST busy flag was a decode of the controller's state and
       crossed to ``tck`` through ``bje_sync``. Unequal delays of the two
       state bits on the change from SETTLE to IDLE can pulse it after the
       run has ended, and the synchronizer can catch the pulse.
     - moderate
     - Fixed. Busy is a register set with the run's start and cleared at
       its stop. Every other flag that crosses a clock comes from a
       register.
     - ``crossings`` check, which names ``u_mbist_control.busy``.

The same work found these parts of the plan sound: synchronous resets for
scan, the lane-touch rule with equal keys across lanes, credits under long
backpressure, the fence loop timing (218 ps access plus the 10% derate,
50 ps setup, a 32-bit compare), port budgets with registered ports, one
route register each way to lane 7, pin counts on the lane and hub edges,
and the track count of the channel and strip, which is tight on M4 and M6
alone and routable with M2.
