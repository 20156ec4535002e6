Integration notes
=================

Kasungu-BJE is delivered as a hard block for ASAP7 at 1.0 GHz. It occupies
an L inside a 623.16 x 623.16 um bounding box and is placed four times on the
chip. Its logic is specified in the Specification and its ports, registers
and TAP in the Interface document. These notes cover what the chip needs to
place, clock, reset, power, test and program it.

Outline and keep-out
--------------------

The L is the bounding box less its north-east quarter (x and y from 311.58
to 623.16 um, from the south-west corner). That quarter is reserved for the sort
unit's SRAMs. The block places no row, cell, wire or strap there, and the
chip may use it fully. Over the rest of the L the block uses all layers up
to M9, so chip wiring does not cross it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 24 48 12

   * - Edge
     - Span (um)
     - Pins
     - Count
   * - West
     - y 0 to 311.58
     - ``clk``, ``rst_n``, probe stream (131), build stream (131), register
       ring with ``ring_clk`` and ``ring_rst_n`` (20)
     - 284
   * - South
     - x 0 to 150
     - Result stream (291), TAP (5), ``scan_en``, ``scan_in``,
       ``scan_out`` (21)
     - 317

No pin lies on the north or east edges or on the edges of the missing
quarter. West pins are on M4 and south pins on M5, 0.4 um deep, each on
the routing track nearest its even share of the edge that keeps clear of
the supply grid: on M4 at least 0.072 um from a rail's centre line, where
the first M5 stripes land their vias, and on M5 at least 0.072 um from a
supply stripe.

The south edge runs from west to east: ``tck``, ``trst_n``, ``tms``,
``tdi``, ``tdo``, ``scan_en``, ``scan_in[0..9]``, ``scan_out[0..9]``, then
the result stream. Its data pins are ordered by bit within a pair and then
by pair, ``m_result_tdata[b]``, ``[64+b]``, ``[128+b]``, ``[192+b]`` for
b = 0 to 63, because bit b of every pair is read from one column of the
merge's storage, which stands over its four pins. ``m_result_tvalid``,
``m_result_tready`` and ``m_result_tlast`` sit between bits 31 and 32, and
``m_result_tkeep[0..31]`` follow the last data pin. The chip's wiring to the
result port therefore has to regroup the beat by pair if it needs pair
order.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``ring_clk``
     - 200 MHz
     - 100 MHz
   * - ``tck``
     - 50 MHz
     - 50 MHz

The table gives each clock's rated frequency. Each clock may run at any
frequency up to its rated one, in any ratio to the others. The three
clocks are asynchronous to each other, and the block synchronizes all
crossings between them. The chip needs no phase relation between them. Each clock is buffered inside the block to a skew of at most
80 ps within a lane and 100 ps across the block. The Liberty view gives the
insertion delay to the port registers, against which the chip balances the
registers that talk to the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - Domain out of reset
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (16 ns)
     - 5 ``clk`` cycles after the rising edge
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles (40 ns)
     - 4 ``ring_clk`` cycles after the rising edge
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles (40 ns)
     - When ``trst_n`` rises, asynchronously

The resets are active low and may be asserted and released asynchronously,
alone or together. The minimum low times hold with the clock of the domain
running. While a domain is in reset its ports accept nothing. A transfer
offered in the first cycle after a reset pin rises waits until the domain
has left reset. After ``rst_n`` alone the working copies of the band widths
and operators are 0 while the ring shadows keep their values, so software
writes ``APPLY`` again before the next probe packet. After ``ring_rst_n``
alone the shadows are 0, and software programs them again before the next
apply.

Port timing
-----------

Each budget is the delay that the chip may take outside the block, given as
the input delay of an input and the output delay of an output, relative to
the clock of the interface. The minimum delay is 0 for hold. Each port is
timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Mode
     - Input delay
     - Output delay
   * - Probe stream (``s_probe_*``)
     - ``clk``
     - ``func``
     - 450 ps
     - 450 ps
   * - Build stream (``s_build_*``)
     - ``clk``
     - ``func``
     - 400 ps
     - 400 ps
   * - Result stream (``m_result_*``)
     - ``clk``
     - ``func``
     - 550 ps
     - 550 ps
   * - Register ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - ``func``
     - 2.0 ns
     - 2.0 ns
   * - TAP (``tms``, ``tdi``, ``tdo``)
     - ``tck``
     - both
     - 8 ns
     - 8 ns
   * - Scan, and every port in ``shift`` mode
     - shift clocks
     - ``shift``
     - 2 ns
     - 2 ns

The shift-mode budgets are 20% of the 10 ns shift period. Each
port is registered next to its pin inside the block, which meets its part
of each path in the period less the budget and the 30 ps uncertainty (for
the probe inputs, 1,000 - 450 - 30 = 520 ps). ``tdo`` changes on the falling
edge of ``tck``.

Power grid and bumps
--------------------

The block has one supply pair, VDD and VSS. Its grid rises to M8 and M9 straps
that are fed from bumps on a 50 um grid, VDD and VSS alternating. The chip
places its bumps on this grid over the L (108 sites, 54 for each rail). The
block was analysed with each pad modelled by its footprint on the M9
straps.

The block holds its static drop to 3% of the supply at 1.25 times the
power virus, from its bumps to its cells. Any drop before the bumps, in the
package or the chip's redistribution, is outside this budget and belongs to
the chip.

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Domain
     - Chain
   * - ``scan_in[i]``, ``scan_out[i]``, ``i`` from 0 to 7
     - ``clk``
     - Lane ``i``
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - Top
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``
     - Lanes 0 to 7, then the top's ring clock registers

Chains shift at 100 MHz with ``scan_en`` high. ``scan_en`` is also the test
enable of the clock gates, so it must be held low in functional mode. The
TAP is not on a chain. The chain lengths follow from the final netlist.

Memory BIST through the TAP
---------------------------

The TAP follows IEEE 1149.1 with a four-bit instruction register and no
boundary-scan register. It is used to identify the block and to run memory
BIST. A run starts only when the engine is idle between joins, so an open
build or probe packet finishes first.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - TAP action
     - Note
   * - 1
     - Load ``IDCODE`` (0001), shift 32 bits
     - Reads 0x0B1E0001
   * - 2
     - Load ``MBIST_CONTROL`` (1000), shift 1
     - The run starts when ``start`` changes from 0 to 1. If it is already
       1, shift 0 first.
   * - 3
     - Load ``MBIST_STATUS`` (1001), shift 83 bits, repeat until ``done``
       (bit 1) or ``aborted`` (bit 2) is 1
     - The run length is given in the Interface, section Memory BIST
   * - 4
     - Read ``aborted`` (bit 2) and the fail bits
     - Lane ``i``, macro ``m`` is bit 3 + 10 ``i`` + ``m``, in the macro
       order given in the Interface, section TAP
   * - 5
     - Load ``MBIST_CONTROL``, shift 0
     - Arms the next run. Clearing ``start`` during a run aborts it, and
       before the run has started cancels it.
   * - 6
     - Send a new build packet
     - BIST clears the stored rows, and probes wait for a new build

Programming the register ring
-----------------------------

A frame is six bytes on consecutive cycles of ``ring_in_valid``, followed by
at least one cycle with ``ring_in_valid`` low. Byte 0 is the hop count (8
for the top), or has bit 7 set for a broadcast (0x80 below), byte 1 is the
address with bit 7 set for a write, and bytes 2 to 5 are the data, least
significant byte first.
Each frame returns on ``ring_out`` in order, a read with its data filled in.

The band widths and operators are written by broadcast, so that the top and
all lanes hold the same values, and take effect through ``APPLY``. The
example sets both widths to 16 and the operators to ``>=`` on attribute 0
and ``<`` on attribute 1.

.. list-table::
   :header-rows: 1

   * - Step
     - Byte 0
     - Byte 1
     - Bytes 2 to 5
     - Action
   * - 1
     - 0x08
     - 0x05
     - 00 00 00 00
     - Read ``APPLY``, repeat until it reads 0
   * - 2
     - 0x80
     - 0x81
     - 10 00 00 00
     - Broadcast ``WIDTH_LOW``
   * - 3
     - 0x80
     - 0x82
     - 10 00 00 00
     - Broadcast ``WIDTH_HIGH``
   * - 4
     - 0x80
     - 0x83
     - 03 00 00 00
     - Broadcast ``PRED_OPS``
   * - 5
     - 0x08
     - 0x85
     - 01 00 00 00
     - Write ``APPLY``
   * - 6
     - 0x08
     - 0x05
     - 00 00 00 00
     - Read ``APPLY``, repeat until it reads 0

Steps 2 to 5 can follow each other without waiting. The top is the last
node on the ring, so the write to ``APPLY`` reaches it only after the
broadcasts have passed all lanes. Step 1 is needed because a configuration
register must not be written while an apply is pending. The apply waits
until the engine is idle, so during a probe packet ``APPLY`` reads 1 until
all accepted probes have left the result port.

Measured figures
----------------

The figures below come from the build of the RTL of ``12ce7a9``: the lane
of lane-route-6 and the top routed as top-route-13 with its ECO stage of
21 threshold swaps, the whole sign-off runs lane-signoff-11 and
top-signoff-15, and the project's own measures on the same databases. The
top routes clean and passes slack, slew and the project's skew and
flat-timing measures. It is not signed off (the DRC rule M4.W.3 is pending
as a tool row; see the README). Figures that involve the SRAMs rest on the
kit's typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - Lane clock insertion to its registers (``clk``), from the lane pin
     - 284 to 353 ps
     -
     - lane-route-6
   * - Skew within a lane (``clk``)
     - 69.4 ps
     - 54.5 ps
     - lane-route-6
   * - Skew across the block (``clk``), pin to every register
     - 81.8 ps
     - 74.3 ps
     - top-route-13
   * - Skew across the block (``ring_clk``)
     - 79.0 ps
     - 61.3 ps
     - top-route-13
   * - Worst setup and hold of the block, lanes as Liberty views
     - setup +15.9 ps
     - hold +3.9 ps
     - top-signoff-15
   * - Worst setup, whole hierarchy flat (``func``)
     - +15.9 ps
     - +134.4 ps
     - top-route-13
   * - Worst hold, whole hierarchy flat (``func``)
     - +18.9 ps
     - +3.9 ps
     - top-route-13

The skew across the block meets its 100 ps at both corners. The block's
Liberty view gives the insertion delay to each port register. The port
budgets count from the mean clock arrival at the block's registers, the
lanes' own included. Each lane's clock pin is fed 245 ps before the median
arrival at the top's registers beside it, which lies inside the lane's own
insertion, and the block's last timing repair allows for a further 27 ps
on every ``clk`` input (review row 30).

Virus power is 64.5 mW a lane (lane-signoff-11) and about 542 mW for
the block with each lane at its own figure (top-signoff-15). Static drop at
that power is 0.369% inside a lane (lane-signoff-11) and 1.665% on VDD and
1.703% on VSS from the bumps to the lanes' pins (top-signoff-15), 2.1%
in all, or 2.6% at 1.25 times the virus power against the 3% of this
budget.

Deliverables
------------

``make views`` writes each view from the final databases into
``build/views``, with a manifest that names the tool and stage that wrote
it, and ``make timing`` writes setup and hold reports at SS and FF for both
modes, for the lane, the top and the whole hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - Layout of the block, lanes included. The lane's via cells carry the
       prefix ``bje_lane_``, and the top's own via cells keep the names that
       the DEF reader gives them (``VIA_`` and the via rule), so a chip
       layout that defines cells of those names must rename its own before
       the merge. The kit's SRAM cells inside each lane are empty, so the
       lane's grid vias onto the SRAMs' M4 supply pins end on bare
       0.12 x 0.096 um M4 pads; the chip's DRC reads them as M4.W.3
       markers until the real SRAM layouts are merged (review row 26).
   * - LEF
     - Abstract of the block with the L outline, pins and obstructions, and
       the abstract of the lane
   * - Liberty
     - Timing model of the block at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C)
   * - Netlist
     - Final Verilog netlists of the top and the lane
   * - SPEF
     - Parasitics of each level extracted from the final layout, at maximum
       and minimum RC
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The IR maps of the power virus from before and after the hot-spot work, and
the timing at both corners, are kept with the run records.
