Interface
=========

Kasungu-BJE joins probe rows against sorted build rows. A join is one build
packet on the build stream followed by one probe packet on the probe stream.
The engine stores the build rows in eight lanes of 1,024 rows, sends each
probe to every lane whose key range its band touches, and returns the
(probe ID, row ID) pair of every matching row on the result stream. The
result packet of a join ends with ``m_result_tlast``.

All streams follow AXI4-Stream. A transfer takes place at a rising edge of
``clk`` at which both ``TVALID`` and ``TREADY`` are high. Every port is
registered next to its pin, and no ``TREADY`` depends combinationally on
another port.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_probe_tvalid``
     - in
     - 1
     - ``clk``
     - Probe stream valid
   * - ``s_probe_tready``
     - out
     - 1
     - ``clk``
     - Probe stream ready
   * - ``s_probe_tdata``
     - in
     - 128
     - ``clk``
     - Probe, laid out as a row
   * - ``s_probe_tlast``
     - in
     - 1
     - ``clk``
     - Last probe of the probe packet
   * - ``s_build_tvalid``
     - in
     - 1
     - ``clk``
     - Build stream valid
   * - ``s_build_tready``
     - out
     - 1
     - ``clk``
     - Build stream ready
   * - ``s_build_tdata``
     - in
     - 128
     - ``clk``
     - Build row
   * - ``s_build_tlast``
     - in
     - 1
     - ``clk``
     - Last row of the build packet
   * - ``m_result_tvalid``
     - out
     - 1
     - ``clk``
     - Result stream valid
   * - ``m_result_tready``
     - in
     - 1
     - ``clk``
     - Result stream ready
   * - ``m_result_tdata``
     - out
     - 256
     - ``clk``
     - Up to four pairs
   * - ``m_result_tkeep``
     - out
     - 32
     - ``clk``
     - Byte qualifiers, eight bits for each pair
   * - ``m_result_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of the result packet
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Register ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte
   * - ``tck``
     - in
     - 1
     -
     - Test clock, 50 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - Test reset, active low
   * - ``tms``
     - in
     - 1
     - ``tck``
     - Test mode select, sampled on the rising edge
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - Test data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - Test data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 10
     - ``clk``, ``ring_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - ``clk``, ``ring_clk``
     - Scan chain outputs

Probe, build, ring, core clock and reset pins are on the west edge. Result, TAP and
scan pins are on the south edge.

Data formats
------------

A build row and a probe have the same 128-bit layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - key
   * - 63:32
     - ID (row ID or probe ID)
   * - 95:64
     - attribute 0
   * - 127:96
     - attribute 1

A pair is 64 bits, the row ID in bits 31:0 and the probe ID in bits 63:32.
Pair ``k`` of a result beat (``k`` from 0 to 3) occupies ``m_result_tdata``
bits ``64k+63:64k``, and ``m_result_tkeep`` bits ``8k+7:8k`` are all ones
when it holds a pair and all zeros when it does not. Pairs fill a beat from
pair 0 upwards, so the ones of ``m_result_tkeep`` are always a contiguous
group starting at bit 0. Bits of ``m_result_tdata`` whose ``m_result_tkeep``
is zero have no meaning.

Keys and attributes are unsigned.

Joins
-----

Build packet
^^^^^^^^^^^^

Rows must arrive sorted on the key, in non-decreasing order. Row ``n`` of the
packet (counting only stored rows, from 0) is stored as row ``n mod 1024`` of
lane ``n / 1024``. The top records each lane's first key and row count. A row
whose key is below the previous stored row's key is dropped and sets the
sticky status bit ``unsorted``. A row after the 8,192nd stored row is dropped
and sets the sticky status bit ``overflow``. Dropped rows do not stall the
stream. Both sticky bits clear at the start of the next build packet. A lane
with no stored row is empty.

The build stream accepts one row a cycle. The first row of a packet is
accepted only when the engine is idle: no build packet or probe packet is
open, no BIST run is active or waiting, and no configuration apply is
waiting. Accepting it clears the row count of every lane, so the rows of the
previous build are gone even where the new packet is shorter.

Probe packet
^^^^^^^^^^^^

Probes are accepted only after a build packet has ended with
``s_build_tlast`` and no BIST run has started since. The stream accepts up to
one probe a cycle.

The band of a probe with key ``k`` is ``[k - width_low, k + width_high]``,
with both ends saturated at 0 and 2^32-1. ``width_low`` and ``width_high``
are the working copies of the ring registers ``WIDTH_LOW`` and
``WIDTH_HIGH``.

Lane ``i`` is touched when the band's high end is at least the lane's first
key and the band's low end is at most the first key of lane ``i+1``. For the
last non-empty lane the first key of the next lane is taken as 2^32-1. An
empty lane is never touched. A probe is sent to its lanes only when every
lane that it touches has a free probe-queue entry. Until then the probe
waits in the top, and the probe stream is held off behind it. A probe that
touches no lane is accepted and produces no pair.

A build row ``r`` matches a probe ``p`` when all of these hold:

* ``low <= r.key <= high``, where ``[low, high]`` is the band of ``p``
* ``r.attr0 OP0 p.attr0`` and ``r.attr1 OP1 p.attr1``, where ``OP0`` and
  ``OP1`` are the working copies of the two operator fields of
  ``PRED_OPS``
* ``r`` is a stored row of the current build

Every matching row produces exactly one pair, even where a band touches two
lanes.

The pairs of one lane leave in probe order, and the pairs of one probe in one
lane leave in row order. The order between pairs of different lanes is free.

Result packet
^^^^^^^^^^^^^

After the probe carrying ``s_probe_tlast`` is accepted, the probe stream is
held off until the result packet has ended. ``m_result_tlast`` is set on a
beat of its own after the last pair of the join, with ``m_result_tkeep``
all zero. A probe packet always produces a result packet, even when no
probe matches.

After the result packet has ended, the engine is idle. The next packet can be
a build packet, which starts a new join, or another probe packet, which joins
against the same build rows.

Group search
^^^^^^^^^^^^

The rows of a lane form groups of four (group ``g`` holds rows ``4g`` to
``4g+3``). The first group of a probe in a lane is the last group whose first
key is below the band's low end, or group 0 where there is none. The last
group is the last group whose first key is at most the band's high end, or
group 0 where there is none, and never past the lane's last filled group. The
lane streams the groups from the first to the last, four rows a cycle. A
group at or past the lane's row count has the first key 2^32-1 in the search,
and a row at or past the row count never matches.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

A probe is uncontended when, at its acceptance, no earlier probe or pair is
in the engine, and ``m_result_tready`` stays high until its pairs have left.
The first pair of an uncontended probe, from whichever lane, is
transferred on the result stream at most 32 cycles after the edge that
accepted the probe when a lane that the probe touches has a matching row in
the first two groups that it streams. That is always the case when both
predicates accept every row of the band. The first pairs of other lanes
share the result beats, four pairs a beat, and can come later.

A lane takes one probe every eight cycles when each probe streams at most
eight groups, so eight lanes take one probe a cycle. The result stream
carries up to four pairs a cycle.

The workload figures are measured over a steady-state window. In a probe
packet of 4,096 probes, the window opens at the edge that accepts probe 512
(counting from 0) and closes at the edge that accepts probe 3,584.
``probes_per_kcycle`` is 1,000 times the probes accepted in the window,
divided by the cycles in it. ``result_pairs_per_kcycle`` is 1,000 times the
pairs transferred on the result stream in the same window, divided by the
same cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - First build row and a probe valid in the same cycle, engine idle
     - The build row is accepted. The probe waits for the end of the build
       packet and is joined against the new rows.
   * - BIST start and a build or probe packet
     - BIST starts only when the engine is idle between joins, so an open
       packet completes first. Once BIST has started, both input streams are
       held off until it ends. Rows are lost, and probes wait for a new
       build.
   * - BIST start under result backpressure
     - BIST waits until the result packet has ended, however long
       ``m_result_tready`` stays low.
   * - Configuration apply during a probe packet
     - The top stops accepting probes, waits until every accepted probe's
       pairs have left the result port, then loads every working copy in one
       core cycle and accepts probes again. Each probe is matched under
       exactly one configuration.
   * - Apply, BIST start and a first build row, all waiting
     - The apply is served first, then BIST, then the build.
   * - End marker and pairs of earlier probes
     - The end marker follows the last probe in every lane. It takes no
       probe-queue entry and no credit, and the lane keeps it as a flag. A
       lane reports done only when the marker has been taken and no probe
       or pair remains anywhere in the lane, from the probe queue to its
       output register. Done returns through the same route register as the
       pairs, behind the last one, so ``m_result_tlast`` never leaves ahead
       of a pair.
   * - First-group and last-group searches of one probe on one fence macro
     - The two searches of an engine read its fence macro on alternate
       cycles, the first-group search one cycle ahead. Neither waits for the
       other.
   * - Two probes of one lane
     - The two search engines take probes alternately from the probe queue,
       and the streamer takes their results in the same order.
   * - Ring write to a configuration register while an apply is pending
     - The top drops a write to ``WIDTH_LOW``, ``WIDTH_HIGH`` or
       ``PRED_OPS`` that reaches it from the write to ``APPLY`` until
       ``APPLY`` reads 0, and the ring still returns the frame. The load
       takes the values written before the ``APPLY`` write, in the top and
       in every lane.
   * - Ring read of a snapshot register while a snapshot is being taken
     - The read returns the previous snapshot or the new one, never a mix
       of the two. Software waits until ``SNAPSHOT`` reads 1.
   * - TAP status read during a BIST run
     - The fail bits are valid only when the ``done`` bit reads 1.

Register ring
-------------

The ring carries frames of six bytes on ``ring_clk``. A frame is six
consecutive cycles with ``ring_in_valid`` high. A cycle with ``ring_in_valid``
low ends a frame, and a frame cut short is dropped by every node. Bytes after
the sixth, before the next low cycle, are passed on and ignored.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - Bit 7 is broadcast: with it set the frame is a broadcast whatever
       bits 6:0 hold, and byte 0 passes unchanged. Bits 6:0 are the hop
       count.
   * - 1
     - Bit 7 is write (1) or read (0). Bits 6:0 are the register address.
   * - 2 to 5
     - Data, least significant byte first

The ring passes through the lanes in order and then through the top:
``ring_in`` to lane 0, lane 1, and so on to lane 7, then the top node, then
``ring_out``. Each node passes every byte on, one or more ``ring_clk``
cycles later. A node whose frame has hop count 0 and no broadcast bit takes
the frame. It passes hop count 0x7F on so that no later node takes it.
Every other node decrements a non-zero hop count as the byte passes. Lane
``i`` is therefore addressed with hop count ``i``, and the top with hop
count 8.

A write frame taken by a node writes the register when its last byte
arrives. A read frame taken by a node has its data bytes replaced by the
register's value as they pass. A broadcast write (bit 7 of byte 0 set) is
taken by every node, and writes the register in every node that has it. A
broadcast read is passed on unchanged. A frame to a register that a node
does not have passes unchanged and writes nothing. Every frame leaves on
``ring_out``, so software sees each write return and each read return with
its data. Bits that a register does not define read 0 (``STATUS`` 31:5,
``PRED_OPS`` 31:4).

Registers of every node
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Function
   * - 0x00
     - ``NODE_INFO``
     - read
     - 0x4C410001 in a lane, 0x544F0001 in the top
   * - 0x04
     - ``SNAPSHOT``
     - read, write
     - A write of any value starts a snapshot of the node's core-clock
       registers. Reads 1 whenever no snapshot is pending, also before the
       first snapshot, when the snapshot registers read 0.

Registers of a lane
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Function
   * - 0x05
     - ``ROW_COUNT``
     - read
     - Snapshot of the lane's row count
   * - 0x06
     - ``PROBE_COUNT``
     - read
     - Snapshot of the probes taken by the lane since reset, wrapping
   * - 0x07
     - ``PAIR_COUNT``
     - read
     - Snapshot of the pairs sent by the lane since reset, wrapping

Registers of the top
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Function
   * - 0x01
     - ``WIDTH_LOW``
     - read, write
     - Shadow of the band's low width. Reset 0.
   * - 0x02
     - ``WIDTH_HIGH``
     - read, write
     - Shadow of the band's high width. Reset 0.
   * - 0x03
     - ``PRED_OPS``
     - read, write
     - Bits 1:0 operator 0, bits 3:2 operator 1: 0 is ``<``, 1 ``<=``,
       2 ``>``, 3 ``>=``. Reset 0.
   * - 0x05
     - ``APPLY``
     - read, write
     - A write with bit 0 set requests an apply. Reads 1 until the working
       copies have been loaded.
   * - 0x06
     - ``STATUS``
     - read
     - Snapshot. Bit 0 ``unsorted``, bit 1 ``overflow``, bit 2 build valid,
       bit 3 idle, bit 4 BIST active.
   * - 0x07
     - ``PROBE_COUNT``
     - read
     - Snapshot of the probes accepted since reset, wrapping
   * - 0x08
     - ``PAIR_COUNT``
     - read
     - Snapshot of the pairs transferred since reset, wrapping
   * - 0x10 to 0x17
     - ``FIRST_KEY``
     - read
     - Snapshot of lane ``i``'s first key at address 0x10 + ``i``. The
       value of an empty lane has no meaning.
   * - 0x18 to 0x1F
     - ``ROW_COUNT``
     - read
     - Snapshot of lane ``i``'s row count at address 0x18 + ``i``

Apply
^^^^^

The configuration shadows exist only in the top, whose registers sit at the
end of the ring. A write to ``APPLY`` makes the top hold off probes until
the engine is idle. The top then loads its own working copies and sends an
apply command to every lane on the command bus, carrying the shadows'
values, so that the top and all lanes load the same values in the same core
cycle. ``APPLY`` reads 0 once this is done.

From the write to ``APPLY`` until it reads 0, the shadows hold and writes to
them are dropped, so the core samples a stable word across the clock
crossing. A lane has no configuration shadows, and a frame to
``WIDTH_LOW``, ``WIDTH_HIGH`` or ``PRED_OPS`` addressed to a lane passes it
unchanged.

TAP
---

The TAP follows IEEE 1149.1 with a four-bit instruction register. The
instruction register captures 0b0001. Test-Logic-Reset, entered through
``trst_n`` or five cycles of ``tms`` high, selects ``IDCODE``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - DR bits
     - Function
   * - 0001
     - ``IDCODE``
     - 32
     - Captures 0x0B1E0001
   * - 1000
     - ``MBIST_CONTROL``
     - 1
     - Bit 0 is ``start``. Captures the current value.
   * - 1001
     - ``MBIST_STATUS``
     - 83
     - Captures the BIST status, read only
   * - 1111
     - ``BYPASS``
     - 1
     - Captures 0
   * - others
     - ``BYPASS``
     - 1
     - Captures 0

``tdo`` is driven low outside the Shift-IR and Shift-DR states, since the
block has no three-state output.

``MBIST_STATUS`` holds, from bit 0: ``busy``, ``done``, ``aborted``, then
ten fail bits for each lane, lane 0 first. The ten bits of a lane are, from
the lowest: queue low, queue high, fence 0, fence 1, bank 0 to bank 3,
result FIFO 0, result FIFO 1.

Memory BIST
^^^^^^^^^^^

A BIST run starts when ``start`` changes from 0 to 1, as seen in the core
clock domain, and the engine is idle between joins. It runs a March C-
test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all ten
macros of every lane at once. The engine repeats each read that a write
follows, so a run takes 256 + 4 x 768 + 256 + 4 = 3,588 core cycles, and
``done`` is seen in the TAP a few ``tck`` cycles later. Every lane
clears its row count when the run starts. When every lane has finished,
``done`` is set and each fail bit tells whether its macro returned a wrong
word. The run leaves every probe queue and result FIFO empty and restores
the top's credits. ``busy`` is set from the start of the run to its end.

Clearing ``start`` during a run, or a TAP reset (``trst_n`` low, or five
``tck`` cycles with ``tms`` high), aborts the run. The lanes stop, clear
their queues, FIFOs and row counts, and ``aborted`` is set; an aborted run
leaves ``done`` at 0. Clearing ``start`` while the run still waits for the
engine to be idle cancels it, and the status bits keep their values.
Status bits stay until the next run starts.

``rst_n`` ends a run and leaves ``busy``, ``done`` and ``aborted`` at 0. A
change of ``start`` made while the core clock domain is in reset starts no
run, so software writes ``start`` 0 and then 1.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Clears
     - Survives
   * - ``rst_n``
     - Every register of the core clock domain in the top and the lanes:
       streams, dispatch, credits, row counts, working copies (to 0), BIST
       state and status, counters. The engine then has no valid build. An
       apply request that is pending stays pending until the domain has
       left reset. A snapshot that reaches the core clock domain while it
       is in reset returns the values that the reset leaves, at once in the
       top and once the domain has left reset in a lane.
     - Register ring state and shadows, TAP state, macro contents
   * - ``ring_rst_n``
     - Every register of the ring clock domain: ring pipelines, shadows
       (to 0), snapshot and apply requests. An apply that has not yet
       loaded the working copies is dropped.
     - Core clock domain, working copies, TAP state
   * - ``trst_n``
     - The TAP controller, instruction and data registers. A running BIST
       is aborted.
     - Core and ring clock domains, except through the abort

Each reset is asynchronous at its pin. ``rst_n`` and ``ring_rst_n`` are
synchronized in their own domains. ``trst_n`` clears the TAP directly, as
IEEE 1149.1 allows, and must rise while ``tms`` is high, so that the
controller stays in Test-Logic-Reset whatever the first ``tck`` edge sees. The core clock domain leaves reset 5 ``clk`` cycles after ``rst_n``
rises, in the top and in all lanes at once. The ring clock domain leaves
reset 4 ``ring_clk`` cycles after ``ring_rst_n`` rises. Each domain enters
reset the same number of its clock cycles after its pin falls, and a
transfer in those cycles is taken and then cleared with the domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 16 ``clk`` cycles (16 ns)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
   * - ``trst_n``
     - 2 ``tck`` cycles (40 ns)

No port accepts a transfer while the logic behind it is in reset:
``s_build_tready``, ``s_probe_tready`` and ``m_result_tvalid`` stay low while
the core clock domain is in reset, bytes on ``ring_in`` are dropped and
``ring_out_valid`` stays low while the ring clock domain is in reset. Counting
the first rising ``ring_clk`` edge that samples ``ring_rst_n`` high as edge 0,
a frame whose first byte is on ``ring_in`` at edge 3 or later is taken whole
by every node. A frame whose first byte comes earlier, while the domain is
still in reset or before the reset began, is dropped whole by every node
until its next low cycle, and none of its bytes appear on ``ring_out``.
A transfer offered in the first cycle after a reset pin rises waits until
the domain has left reset.

Lane interface
--------------

The lane, ``bje_lane``, is hardened once and placed eight times
(``u_lane_0`` to ``u_lane_7``). All its signal pins are on one horizontal
edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 58

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Synchronous ring reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - Command for this lane
   * - ``cmd_kind``
     - in
     - 2
     - ``clk``
     - 0 build row, 1 probe, 2 end marker, 3 control
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - Row or probe. For control, bit 0 clears the row count and bit 1
       loads the working copies from bits 63:32 (low width), 95:64 (high
       width) and 99:96 (predicate operators).
   * - ``credit_return``
     - out
     - 1
     - ``clk``
     - One cycle high for each probe that leaves the probe queue
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A pair on ``res_pair``
   * - ``res_pair``
     - out
     - 64
     - ``clk``
     - Pair
   * - ``res_credit``
     - in
     - 1
     - ``clk``
     - One cycle high for each pair slot freed in the top
   * - ``res_done``
     - out
     - 1
     - ``clk``
     - The end marker has passed and the lane holds no probe or pair
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte
   * - ``bist_run``
     - in
     - 1
     - ``clk``
     - BIST run, held high for the run
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - BIST finished, held until ``bist_run`` falls
   * - ``bist_fail``
     - out
     - 10
     - ``clk``
     - One fail bit for each macro, valid with ``bist_done``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 2
     - ``clk``, ``ring_clk``
     - Chain 0 ``clk``, chain 1 ``ring_clk``
   * - ``scan_out``
     - out
     - 2
     - ``clk``, ``ring_clk``
     - Chain outputs

Commands
^^^^^^^^

A command is taken in a cycle with ``cmd_valid`` high. A build row is
stored at the lane's row count, which then increments. A probe enters the
probe queue, which holds 64 probes. The top keeps a credit count of 64 for
each lane, takes one for each probe sent, and gets one back for each
``credit_return``. An end marker takes no queue entry. ``res_done`` is low
from the next probe or end marker until an end marker has been taken and
the lane is empty. A control command is sent only when the engine is idle.

A control command with bit 1 that the lane's input register takes at edge
``L`` loads the lane's working copies at edge ``L + 1``. The top loads its
own working copies at the same edge.

The lane sends at most one pair a cycle on ``res_valid``, and may have at
most 8 pairs for which it has not received a ``res_credit``.

``bist_run`` rises only when the lane is idle. While it is high the lane
takes no command. When it falls, the lane empties its probe queue and result
FIFOs and clears its row count and ``bist_done``.

Lane timing
^^^^^^^^^^^

Every lane input is registered at the pin, and every output comes from a
register next to the pin. For an uncontended probe that the lane's input
register takes at edge ``L``, the pair from the ``k``-th group that it
streams (``k`` from 0) is in the lane's output register at edge
``L + 23 + k`` at the latest. The top takes a probe at edge ``A`` to the
lane's input register by edge ``A + 4``, and a pair that the lane's output
register holds from edge ``P`` to the result stream by edge ``P + 4``.

Scan
----

The core clock and ring clock domains are scanned, one domain a chain. The
TAP is not scanned. ``scan_in[i]`` and ``scan_out[i]`` for ``i`` from 0 to 7
carry lane ``i``'s core clock chain, ``scan_in[8]`` and ``scan_out[8]`` the
top's core clock chain, and ``scan_in[9]`` and ``scan_out[9]`` the ring
chain through lanes 0 to 7 and then the top's ring clock registers. Chains shift at 100 MHz with
``scan_en`` high. ``scan_en`` low is functional mode.
