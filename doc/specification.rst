Specification
=============

Kasungu-BJE is the band and range join engine of the database accelerator.
Build rows are loaded once, sorted on their key, into eight lanes of 1,024
rows. Each probe is then sent to the lanes whose key range its band touches,
and each of those lanes returns a (probe ID, row ID) pair for each stored
row that matches. A row matches when its key lies in the probe's band and
both of its 32-bit attributes satisfy the programmed inequality against the
probe's attributes. The engine takes one probe a cycle at 1.0 GHz and
returns up to four pairs a cycle. The chip carries four engines.

The block is built in ASAP7 as two levels. The lane (``bje_lane``) is
hardened once and placed eight times as ``u_lane_0`` to ``u_lane_7``. The top
(``bje_top``) holds the ports, dispatch, build fill, result merge,
configuration, register ring node and TAP. Ports, data formats, ordering,
the register ring, the TAP, resets and the lane interface are specified in
the Interface document. Constants are in the package ``bje_pkg``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells at synthesis
     - Cells placed
     - Macros
   * - Lane
     - ``bje_lane``
     - 8
     - 14,665 each
     - 21,258 each
     - 10 each
   * - Top
     - ``bje_top``
     - 1
     - 42,961
     - 50,761
     - none
   * - Block
     -
     -
     - 160,281
     - 220,825
     - 80

The synthesis figures are the first syntheses of each level, the lane with
``ROWS_PER_CYCLE`` at its largest value of 4 (run lane-place-1) and the top
with the lanes as blocks (run top-place-4). The placed figures count every
logic cell of the final databases, buffers and hold cells included, but no
tap, filler or decoupling cell (runs lane-signoff-11 and top-signoff-15). The first
plan assumed 24,000 cells a lane and 16,000 at the top. The lane came out
smaller because its comparator array is already at full width, and the top
larger because of the eight result FIFOs in front of the merge. The ``size``
check allows 1.5 times its settings of 48,000 cells a lane and 32,000 at the
top, which are ceilings rather than sizes. The top's 44,022 cells at its last
synthesis (run top-signoff-15) leave only about 8% below that ceiling, so an
RTL change at the top must stay small. The lane's pair buffer of ``12ce7a9``
took the lane from 14,253 to 17,789 cells at synthesis.

Block diagram
-------------

The build stream enters build fill, which drops unsorted and surplus rows
and sends each stored row to lane ``row_index / 1024``. The probe stream
enters dispatch, which forms the band, selects the lanes that it touches and
spends one probe-queue credit in each. Build rows, probes, the end marker and
control commands share one 128-bit command bus, with a valid bit for each
lane and a two-bit kind. Each lane returns probe-queue credits and a stream
of pairs with one pair a cycle. The merge tree packs the pairs into 256-bit
result beats of up to four pairs.

The register ring enters at ``ring_in``, passes lanes 0 to 7 in order and
then the top node, and leaves at ``ring_out``. The TAP starts memory BIST in
all lanes through ``bist_run`` and collects their fail bits.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Build fill
     - Stores rows in arrival order, records the first key and row count of
       each lane, and sets the sticky bits ``unsorted`` and ``overflow`` for
       dropped rows. Holds the probe stream off until the build packet ends.
   * - Dispatch
     - Forms the band ``[key - width_low, key + width_high]``, saturated at
       0 and 2^32-1, and compares it with the first keys of the lanes. A
       probe is accepted when each touched lane has a free credit. Empty
       lanes are not touched.
   * - Command broadcast
     - Drives the command bus to the lanes, with at most one route register
       on the way to the lanes at the tips of the L. Sends the end marker to
       each non-empty lane after the last probe.
   * - Result merge
     - A pipelined tree of the eight pair streams, returning ``res_credit``
       for each slot it frees. Raises ``m_result_tlast`` when all non-empty
       lanes report ``res_done`` and the tree is empty.
   * - Configuration
     - On an apply, holds off probes until the engine is idle and then sends
       the control command, carrying the shadows' values, that loads the
       working copies in the top and the lanes in one core cycle.
   * - Ring node
     - The top's registers (the configuration shadows, ``APPLY``,
       ``STATUS``, counters, first keys and row counts of the lanes), last on
       the ring.
   * - TAP
     - IEEE 1149.1 controller with ``IDCODE``, ``BYPASS``,
       ``MBIST_CONTROL`` and ``MBIST_STATUS``.
   * - Reset synchronizers
     - One for ``rst_n`` in ``clk`` and one for ``ring_rst_n`` in
       ``ring_clk``, each followed by a pipeline to the lanes.

Lane units
----------

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Macros
     - Function
   * - Command input
     -
     - Registers the command bus. Writes build rows at the row count and
       loads the working copies of the widths and operators from the
       apply command, which carries the top's shadows.
   * - Probe queue
     - two ``fakeregfile_64x64``
     - 64 probes, the low and high halves of a probe in separate macros.
       An empty queue is bypassed.
   * - Search
     - two ``fakeram7_256x32``
     - Two engines. Each has a fence copy and interleaves the first-group
       and last-group search of one probe.
   * - Streamer
     - four ``fakeram_256x128``
     - Row ``r`` is held in bank ``r mod 4`` at address ``r / 4``, so one
       read of all four banks gives one group.
   * - Comparator array
     -
     - Four rows a cycle (``ROWS_PER_CYCLE``). Key in band and two
       attribute predicates, each with the operator ``<``, ``<=``, ``>`` or
       ``>=``.
   * - Compaction
     - two ``fakeregfile_128x64``
     - Takes each group's pairs whole into a six-pair buffer and writes up
       to two pairs a cycle from it into the two result FIFOs in turn, so
       that reading them in turn restores the order. The stream stalls only
       when the buffer cannot hold the next group. An empty buffer passes
       pairs straight through.
   * - Ring node
     -
     - Snapshot counters, ``NODE_INFO``.
   * - BIST
     -
     - March engine for the ten macros at ``clk``, through the BIST mux in
       each macro wrapper.

Search and streaming
--------------------

Fence loop
^^^^^^^^^^

Each fence copy holds the first key of each group of four rows. A search
step takes two cycles. In the first, the fence macro is read and its output
is registered. In the second, the registered key is compared with the band
end, the group index is updated and the next address is selected (search,
BIST or build write) onto the macro's address pins. Eight steps cover the
256 groups, so one search takes 16 cycles. The two searches of a probe
share an engine and read its fence copy on alternate cycles, the
first-group search one cycle ahead. An engine therefore finishes a probe
every 16 cycles, and the two engines give the lane one probe every 8
cycles.

The loop budget below uses the macro's typical view with the 10% derate
that a typical-only view carries, so its figures are estimates. The slack
check at the slow corner measures the loop.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Cycle
     - Path
     - Budget (1,000 ps period, 30 ps uncertainty)
   * - 1
     - Fence macro clock to ``rd_out`` (218 ps typical, 240 ps derated),
       route to the fence data register
     - 1,000 - 30 - 240 = 730 ps for the route and register setup
   * - 2
     - Fence data register, 32-bit compare, index update, address select,
       macro ``addr_in`` (setup 50 ps typical, 55 ps derated)
     - 1,000 - 30 - 55 = 915 ps for clock to output and logic

Groups
^^^^^^

The first group of a probe is the last group whose fence key is below the
band's low end, and the last group is the last one whose fence key is at
most its high end (Interface, section Group search). Groups at or past the
lane's row count read as key 2^32-1 in the search, and rows at or past it
never match, so a shorter build leaves no stale row in play.

Because the first group can hold no row of the band, the sustained rate is
stated in streamed groups. A probe that streams at most eight groups keeps
its lane at one probe every eight cycles. At the worst alignment that is a
band of 28 rows (one group without a match and seven full groups), while a
band of 32 rows streams nine groups. Eight lanes at one probe every eight
cycles take one probe a cycle, and at four pairs a probe the result port
carries four pairs a cycle, one full beat.

Rows per cycle
^^^^^^^^^^^^^^

``ROWS_PER_CYCLE`` is 4, one group a cycle. A lower value streams fewer
rows a cycle. At 2, each group takes two cycles, so eight groups take 16
cycles and a lane takes one probe every sixteen cycles. The block would then
take half a probe a cycle, below the throughput goal. The comparator stage
of the latency table would also grow, and the first pair could leave as
late as cycle 34, so the table would not close at 32.

Latency
^^^^^^^

An uncontended probe's first pair, from whichever lane, leaves the result
port within 32 cycles of the edge that accepted it when a lane that the
probe touches has a matching row in the first two groups that it streams
(Interface, section Latency and throughput). The budget has no spare cycle, which caps the route
registers to the lanes at the tips of the L at one each way.

.. list-table::
   :header-rows: 1
   :widths: 60 14 14

   * - Stage
     - Cycles
     - Total
   * - Port register, band and lane select
     - 2
     - 2
   * - Broadcast to the farthest lane
     - 2
     - 4
   * - Lane input register, probe-queue bypass
     - 2
     - 6
   * - Search, the last first-group address select driving the bank address
     - 16
     - 22
   * - Bank data register
     - 1
     - 23
   * - First group without a match
     - 1
     - 24
   * - Comparator array
     - 2
     - 26
   * - Compaction, result-FIFO bypass
     - 2
     - 28
   * - Lane output and return to the merge
     - 2
     - 30
   * - Merge and output register
     - 2
     - 32

The first two stages are the top's share up to the lane input (``A + 4`` in
the Interface, section Lane timing). The lane stages from the input register
to the pair from the second streamed group take 24 cycles (``L + 23 + k``
with ``k`` = 1), and the return and merge take the last four.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Area (um2)
     - Per lane
     - Total
     - Counted power
   * - Probe queue
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 2
     - 16
     - 1.4 mW
   * - Fence keys
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.1
     - 2
     - 16
     - 1.0 mW
   * - Row banks
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 4
     - 32
     - 3.0 mW
   * - Result FIFOs
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 2
     - 16
     - 1.6 mW

A lane holds 10 macros with 7,350 um2 of area and 20.0 mW of counted power
(4 x 3.0 + 2 x 1.0 + 2 x 1.4 + 2 x 1.6). The block holds 80 macros with
58,800 um2 and 160 mW. The power figures are the values counted for IR under
the power virus, not a measurement.

Each macro is reached only through its wrapper (``bje_sram_*``), which holds
the BIST mux. The kit gives these macros a typical view only, so their
timing carries a 10% derate and all figures that depend on it are
estimates. The register files ship no usable simulation model, and the
project provides one. Each macro has its signal pins on its west edge on
M4. Macros on the west edge of a lane are mirrored (MY) and those on the
east edge stay R0, so all pins face the middle of the lane.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Core, top and lanes, memory BIST
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - Register ring, top and lanes
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP, not scanned

The three clocks are asynchronous to each other. In ``func`` mode
``scan_en`` is 0 and memory BIST can run. In ``shift`` mode ``scan_en`` is
held at 1. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF
(0.77 V, 0 C), with 30 ps setup and 8 ps hold uncertainty and a 5% on-chip
variation derate. Skew is at most 80 ps within a lane and 100 ps across the
hierarchy. SLVT cells are at most 35% of the cells.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - From
     - To
     - Signals
     - Scheme
   * - ``ring_clk``
     - ``clk``
     - Apply and snapshot requests
     - Four-phase request and acknowledge through ``bje_sync``, so that a
       reset of one side alone leaves the handshake consistent
   * - ``ring_clk``
     - ``clk``
     - The top's shadows of ``WIDTH_LOW``, ``WIDTH_HIGH``, ``PRED_OPS``
     - Held, with writes dropped, from the ``APPLY`` write until the core's
       acknowledge; sampled once by the command register for the apply
       command and the top's working copies
   * - ``clk``
     - ``ring_clk``
     - Snapshot values
     - Stable from the snapshot until the next request, read after the
       acknowledge
   * - ``tck``
     - ``clk``
     - MBIST ``start``
     - ``bje_sync``, edge detected in ``clk``
   * - ``clk``
     - ``tck``
     - ``busy``, ``done``, ``aborted``, fail bits
     - Flags through ``bje_sync``. Fail bits are stable while ``done`` is 1.
   * - Pins
     - each domain
     - ``rst_n``, ``ring_rst_n``
     - ``bje_sync`` in the top, then a pipeline to the lanes

Resets
------

Every flip-flop of the ``clk`` and ``ring_clk`` domains has a synchronous
reset or none, because no ASAP7 scan flip-flop has an asynchronous reset.
Each reset pin is synchronized once in the top and reaches the lanes as a
pipelined synchronous reset, so all lanes leave reset in the same cycle.
The TAP is the only logic reset asynchronously, by ``trst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the core clock domain of the top and the lanes. No build is
       valid afterwards. The ring, its shadows, the TAP and the macro
       contents are kept.
   * - ``ring_rst_n``
     - Clears the ring clock domain and its shadows. An apply that has not
       loaded the working copies is dropped.
   * - ``trst_n``
     - Clears the TAP. A running BIST is aborted.

What each reset clears and keeps, what becomes of a pending apply or
snapshot, its minimum length and the port behaviour during reset are given
in the Interface, section Resets.

Floorplan
---------

Lane outline
^^^^^^^^^^^^

Each long edge of a lane carries a stack of two banks, a fence copy, a
probe-queue half and a result FIFO.

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
   * - Two ``fakeram_256x128``
     - 2 x 84.0 = 168.0
   * - ``fakeram7_256x32``
     - 42.0
   * - ``fakeregfile_64x64``
     - 28.0
   * - ``fakeregfile_128x64``
     - 33.6
   * - Macros
     - 271.6
   * - Halos, 2 um at six macro edges
     - 12.0
   * - Lane height
     - 283.6, taken as 284

The lane area is planned at 22,000 um2. After the 7,350 um2 of macros,
14,650 um2 remains, which at the starting utilization of 54% holds 7,900 um2
of cells. For 24,000 cells that assumes 0.33 um2 a cell, which the first
synthesis checks. The width is 22,000 / 284 = 77.5 um, taken as 78 um. The
two bank columns take 2 x 16.72 = 33.4 um of it, leaving about 40 um between
them after halos for the streamer and the comparator array.

The four banks sit at the north end of the lane, two on each long edge. The
fence copies, queue halves and result FIFOs sit on the long edges nearer the
pins, with search, compaction and the ring node between them. All lane
signal pins are on the south edge on M5. The lane routes on M1 to M6.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Count
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 4
   * - ``cmd_valid``, ``cmd_kind``, ``cmd_data``
     - 131
   * - ``credit_return``, ``res_valid``, ``res_pair``, ``res_credit``,
       ``res_done``
     - 68
   * - Ring
     - 18
   * - ``bist_run``, ``bist_done``, ``bist_fail``
     - 12
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 5
   * - Total, on 78 um of M5 (1,625 tracks at 48 nm)
     - 238

The first synthesis gave 14,655 cells in 1,648 um2 (0.11 um2 a cell), far
less logic than the 24,000 cells assumed above. At 54% utilization the lane
then needs only 9,000 / 0.54 = 16,660 um2, and with the macro stacks fixing
the height at 285.12 um of core (a whole number of 0.27 um rows above 284),
the core is 60.48 um wide and the die 62.208 x 287.28 um. That leaves about
24 um between the bank columns for the streamer and the comparator array.

The outline is frozen with the RTL, and the flow takes the width as a
setting (``LANE_DIE_WIDTH``) rather than sizing it from each synthesis, so a
later RTL change fills the same outline and the top's lane origins stay
where they are. The start is 54% utilization within one point, measured
on the floorplan with the scan twins counted. The lane misses it: with the
compaction's pair buffer of ``12ce7a9`` (415 um2 of cells and scan twins)
it starts at 56.2% (floorplan check, run lane-route-6). Sized again at
54%, the lane is 64.8 um wide and 18,616 um2, above the 17,900 um2 of the
specification's lane outline (run lane-signoff-10), and ABC's area script
raises it (57.8% against 56.1% in the flow's floorplan log, run
lane-synth-1). Within one point needs 199 um2 less logic,
8.5% of the lane's 2,334 um2 of cells and scan twins. The miss is listed in
``signoff/pending`` as ``bje_lane_start_utilization``, and the floorplan
check accepts a utilization outside 53 to 55% only at the figure that row
gives.

L outline
^^^^^^^^^

The block fills an L inside a square bounding box of side ``S``. The
north-east quarter belongs to the sort unit, and no row, cell, wire or strap
of this block lies there. Coordinates below are from the south-west corner
of the box.

The south half holds the hub and lanes 3 to 7 above a 16 um strip, so
``S / 2`` = 16 + 284 = 300 um and ``S`` = 600 um. Its width checks out as
150 (hub) + 12 + 5 x 78 + 4 x 12 = 600 um. The north-west quarter holds
lanes 0 to 2 above a 12 um channel, which take 3 x 78 + 2 x 12 = 258 um
of width and 12 + 284 = 296 um of height within its 300 um. The L covers
3/4 x 600^2 = 270,000 um2, of which the lanes take 8 x 22,000 = 176,000 um2
(65%).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Hub
     - 0 to 150
     - 0 to 300
     - Dispatch, build fill, merge, ring node, TAP, synchronizers,
       decoupling capacitance
   * - South strip
     - 150 to 600
     - 0 to 16
     - Command bus, merge tree, ring
   * - Lanes 3 to 7
     - 162 to 600, 90 um apart
     - 16 to 300
     - Pins south, facing the strip
   * - Channel
     - 0 to 258
     - 300 to 312
     - Command bus, pair returns, ring, joining the hub's north edge
   * - Lanes 0 to 2
     - 0 to 258, 90 um apart
     - 312 to 596
     - Pins south, facing the channel
   * - Sort unit
     - 300 to 600
     - 300 to 600
     - Not part of this block

With the narrower lane from the first synthesis the outline first kept its
plan: ``S`` was 2 x (16.2 + 287.28 + 0.27) = 607.5 um, set by the heights,
with the lanes 11.664 um apart and an 11.88 um channel. The first global routes
of the top (runs top-route-1 and top-route-2) found the 16 um strip short of
tracks under lane 3 at the usual derating, with the lane FIFOs' storage
placed in it, so the strip is now 24 um. ``S`` is 2 x (24.03 + 287.28 + 0.27) =
623.16 um, and the L covers 291,250 um2. Lanes 3 to 7 then
take 5 x 62.208 + 4 x 11.664 = 357.7 um east of the hub, which leaves a
column of about 103 um east of lane 7 free for the top's logic and
decoupling capacitance.

All eight lanes have their pins on the south edge, so all instances are
placed R0. Gaps between lanes are 12 um. The top routes on M1 to M7, and
over the lanes on M7 only.

Hub, channel and strip
^^^^^^^^^^^^^^^^^^^^^^

The hub is 150 x 300 um (45,000 um2). At the lane's 0.33 um2 a cell, the
top's 16,000 cells need about 5,300 um2, and the room left over is given to
decoupling capacitance. The probe, build and ring pins are on its west edge
and the result, TAP and scan pins on its south edge (see the Integration
notes, section Pins).

The channel carries the command bus (about 135 wires) and, for each
of lanes 0 to 2, the pair return, credits, done, BIST and scan wires (about
90 each), with the ring between the lanes, so about 420 wires at its west
end. Its 12 um holds 250 tracks on M4 (48 nm) and 187 on M6 (64 nm), which
is tight, and 333 more on M2 (36 nm), which makes it routable. The 24 um
strip has room for 89 rows of cells (0.27 um each). The route registers are
placed in it in front of their lanes, and the lane FIFOs' storage is held
in the hub beside the merge, so that only the write from the route
registers crosses the strip and the read stays in the hub. The storage
is laid out as a bit-sliced datapath, 104 x 52 um: one column for each of
the pair's 64 bits and one row for each lane and entry, so that a lane's
head bit and the merge's select for that bit are both picked along one
column, and the entry and select lines run along the rows. With one stripe
of columns a lane instead, every bit's select met in the middle of the
stripes, where global route used 88% of M3 and the detailed router left
865 violations in a 35 um patch (run top-route-3); bit-sliced, the same
patch used 69% of M3 at global route and the top's wire fell by 12% (run
top-place-9). The global placer is held to four fifths of its density over
the storage by a partial blockage, removed once global placement ends.
Below the storage, in the band above the result pins, each bit's column
goes on: its four skid and four output registers stand in eight rows from
6.48 um down to 2.70 um, and the beat's gates that serve that bit alone
(about 51 of them) are packed over half the column's width from 7.29 um
up, during global placement. The merge builds its beat in four groups of
16 bits (``bje_merge_beat``), each decoding the lanes' take and slot into
its own one-hot selects, so that only the 8 takes and 16 slot bits run
along the whole row. With one decode for all 64 bits, its 32 select lines
drew the band's gates in from both ends of the row, and the detailed
router failed where the wires from the row's ends met them (runs
top-route-6, top-place-12 and top-place-13). The TAP's 83-bit data register is held in a block beside the
TAP's controller in the hub during global placement, so that the ``tck``
tree stays in the hub; left free, it followed the BIST fail bits out to
the lanes (run top-route-3). The gaps between
lanes have no rows, because a cell deep in a gap reaches the hub only
around a lane. The farthest lane
pins, those of lane 7, lie up to 450 um east of the hub. One route register
each way covers them.

Top clock trees
^^^^^^^^^^^^^^^

The tree builder builds the trees of ``clk`` and ``ring_clk`` over the
hub's registers only. Before it runs (``flow/top/lane_clock.tcl``), the
lanes' clock pins come off their nets, and so do the ``clk`` pins of the
route registers and of every other ``clk`` register outside the hub (the
corner west of the south lanes and below their top edge), and the
``ring_clk`` pins of the ring's registers more than 100 um (along x plus
along y) from the median position of the ``ring_clk`` registers. After
it, each clock gets a trunk of its own from the tree's root buffer: down
to the strip and along it under lanes 3 to 7, and up to the channel and
along it under lanes 0 to 2, with a buffer at most every 100 um. At each
lane the trunk has a driver beside the lane pin and, where registers were
taken off that clock's net for this lane, a feed driver with one leaf
buffer for each run of at most 16 neighbouring registers along the lane's
width. A ``clk`` register outside the hub that is not a route register
joins the nearest lane's feed on its side of the channel; a far
``ring_clk`` register joins the feed of the lane whose ``ring_clk`` pin is
nearest.

The trunk reaches lane 7 about 200 ps after lane 3, and pads can only
make a feed later, so the tree itself is delayed: buffers behind each
root buffer, added until no feed is late for its target. Then every feed
is padded, in rounds that add or remove pads:

- a register feed until the median arrival at its registers meets the
  median at that clock's registers left on the tree;
- a lane pin until it lies, at the slow corner, the lane's own insertion
  before the median arrival at the top registers that drive or sample that
  lane's pins: 245 ps on ``clk`` and 75 ps on ``ring_clk``.

The lane's views give 204 to 303 ps from its ``clk`` pin to its registers
and 67 to 77 ps from its ``ring_clk`` pin at the slow corner, so its port
registers land with the top's. The ``clk`` offset was 200 ps for the lane
before the compaction's pair buffer (184 to 254 ps), and moved up by the
45 ps by which that buffer made the lane's latest registers later (runs
top-route-12 and top-route-13). The offsets lie inside the window that the
lane's views allow: its hold times (up to 118 ps slow, 88 ps fast on the
lane before) bound the pin from above, its clock-to-output times (322 ps
slow, 190 ps fast on the lane before) from below; those two were not read
again on lane-route-6.

The tree and its balance estimate clock wires at 21.2 ohm and 0.121 fF a
micron, the values that the top's extraction gives its clock trunks, not
the platform's M5 values (19.3 ohm and 0.172 fF), with which the far
lanes' feeds came up to 41 ps early once routed (run top-cts-1).

The price is latency: the hub's ``clk`` registers are reached at a median
of 725 ps at the slow corner (estimated after the tree, run top-route-3),
most of it on the common path ahead of the trunk and the tree.

Two earlier forms failed:

- Left to the tree builder, the lane pins became the sinks of a separate
  macro tree whose buffers could not stand over the lanes; the pins were
  reached at 221 to 564 ps (fast corner, estimated) against a 421 ps
  median at the top's registers, and repair put 7,517 hold buffers in
  front of the lanes (run top-place-6).
- With the lane pins on the trunk but the route registers still on the
  tree, the tree spread over the hub, the strip and the channel: depth 10
  to 11, 709 um of wire to the average sink, and two storage flip-flops of
  one FIFO in the hub reached at 471 and 799 ps. Hold repair after the
  tree stopped at -161.6 ps (run top-place-7).
- With one offset of 160 ps for both clocks, the ring's far registers on
  the ``ring_clk`` tree and the feeds balanced on the platform's wire
  values, the skew across the hierarchy at the slow corner was 119.8 ps
  on ``clk`` and 243.8 ps on ``ring_clk`` (run top-route-9), and 115.3 and
  337.8 ps (run top-route-10), against 100 ps.

Power grid and IR drop
----------------------

The lane grid has M1 and M2 rails and straps on M3 to M6, with its supply
pins on M6. The top grid joins the lanes' M6 pins with M7 straps and feeds
them through M8 and M9 straps from bumps on a 50 um grid, VDD and VSS
alternating. Pads are modelled by their footprint on the M9 straps.

In the lane, each SRAM draws its current through M4 rails across its whole
width, so M5 pairs run over every macro at a 1.056 um pitch, offset so that
no pair straddles a rail's end, and each lands on every M6 strap that
crosses it. In the core, M3 pairs every 2.7 um keep the runs of the 18 nm
M1 and M2 rails short beside the macro columns and under the dense rows of
port flip-flops, and M4 pairs run every 5.4 um. No M3 strap may lie across
the end of a row, where a rail would end inside a via, and V3 arrays take
three cuts, because the grid ends an M4 strap flush with its last M3 strap.

The static drop must stay within 3% per rail at 1.25 times the virus power.
Static drop scales linearly with current, so at the virus power that the IR
check measures the limit is 3% / 1.25 = 2.4%. The drops of the two levels
add, and the budget is split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at virus power
     - At 1.25 times virus power
   * - Lane, from its M6 pins to its cells and macros
     - 0.6%
     - 0.75%
   * - Top, from the bumps to the lane pins
     - 1.8%
     - 2.25%
   * - Sum
     - 2.4%
     - 3.0%

The top takes the larger share. With alternating bumps at 50 um pitch, each
bump of one rail feeds 2 x 50 x 50 = 5,000 um2. At an estimated
1.4 W/mm2 that is 7 mW a bump. The macros alone give 20.0 mW over a lane's
22,000 um2, or 0.91 W/mm2, and the rest of the estimate is logic. The lane
keeps 0.6% because its banks, comparator flip-flops and clock buffers sit
in its densest routing, where each added strap costs signal tracks. The L
holds 270,000 / 2,500 = 108 bump sites, 54 for each rail.

Hot spots are cleared with straps, vias and spread clock buffers, without
easing the load and without losing timing. The power virus is the bench run
``bje_tb +test=workload``. All lanes stream alternating-bit rows with one
in eight matching, using probes that stream eight groups and produce four
pairs each. All banks then read in each cycle and the result port runs
full.

Test
----

Scan chains cover the ``clk`` and ``ring_clk`` domains, one domain a chain,
and shift at 100 MHz with ``scan_en`` high. The TAP is not scanned and is
tested through its instructions.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Domain
     - Path
   * - 0 to 7
     - ``clk``
     - Lane ``i`` core chain (lane ``scan_in[0]``)
   * - 8
     - ``clk``
     - Top core chain
   * - 9
     - ``ring_clk``
     - Top ring node, then lanes 0 to 7 (lane ``scan_in[1]``)

Clock gates are ICG cells behind ``bje_clock_gate``, with ``scan_en`` as
their test enable, so that gated registers shift.

Memory BIST runs at ``clk`` in functional mode and is started and read
through the TAP. The ten macros of all lanes run March C- at once; the
run length is given in the Interface, section Memory BIST. BIST holds off both input streams
and destroys the stored rows, so a build must follow it.

What is measured where
----------------------

Figures come from runs and are recorded with them. This table names the
check that measures each target.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Limit
     - Measured by
   * - Cells
     - at most 1.5 times 48,000 a lane and 32,000 at the top
     - ``size`` check
   * - Setup and hold, ``func`` and ``shift``, SS and FF
     - No negative slack
     - ``corners``, ``parasitics``, ``slack`` checks
   * - Port budgets
     - Integration notes, section Port timing
     - ``sdc`` and ``slack`` checks
   * - Skew
     - 80 ps in a lane, 100 ps across the hierarchy
     - Project skew script, ``clocks`` check at port registers
   * - SLVT share
     - 35% of cells
     - Project script
   * - Slew, capacitance, fanout
     - Liberty and SDC limits
     - ``electrical`` check
   * - Utilization, L outline, channels, pin sides, macro orientation,
       routing layers, scan chains
     - Sections Floorplan and Test
     - Floorplan check in CI
   * - Routing layers
     - M6 in a lane, M7 at the top, supply to M9
     - ``routing`` check
   * - Virus power
     -
     - ``power`` check on ``bje_tb +test=workload``
   * - Static IR drop
     - 0.6% in a lane, 1.8% at the top
     - ``ir`` check
   * - DRC, LVS
     - Kit decks
     - ``drc`` and ``lvs`` checks
   * - Throughput
     - 990 probes and 3,960 pairs per 1,000 cycles
     - ``goals`` check on ``bje_tb +test=workload``
   * - First-pair latency
     - 32 cycles
     - Bench assertion in ``bje_tb``
   * - Flat timing across the hierarchy
     - No negative slack
     - Project timing script
   * - Scan shift through each chain
     -
     - Project scan simulation
   * - No control output unknown after reset
     -
     - Project four-state simulation (Icarus)

RTL freeze
----------

The RTL is frozen at commit ``12ce7a9``, the last change to ``rtl/``. Two
tests of the testbench failed on the RTL before it and pass on it: the
grouped workload (part of ``+test=workload``), whose eight-group probes
have their four matches in one group, and the ring frames across the end
of ``ring_rst_n`` and through a whole ring reset (part of ``+test=resets``).
The same commit gives the BIST busy flag a register of its own, which the
``crossings`` check names. A later change to the RTL needs a reason from a
report, a review or a failing test, and is recorded with the run that
shows it.
