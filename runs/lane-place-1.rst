lane-place-1: first lane placement from the full RTL
=====================================================

The full lane RTL was synthesized hierarchically at the WC corner and taken
through floorplan, power grid, scan swap and stitch, global placement,
resizing and detailed placement at 1.0 ns. The first synthesis gave 14,665
cells (14,655 standard cells and the 10 macros, 2,159 flip-flops, 5 clock
gates) and 8,997.6 um2, of which 7,350 um2 are the macros.

The lane was sized from that area at 54% utilization: a die of 62.208 x
287.28 um with a core of 60.48 x 285.12 um. Each long edge stacks a bank,
a bank, a fence copy, a queue and a FIFO from north to south, west edge MY
and east edge R0, and the 238 signal pins sit on the south edge on M5.

Worst setup slack at SS after detailed placement was +1.1 ps, on paths from
the ``rst_n`` pin straight to flip-flops all over the lane::

   +1.1 ps, depth 6: rst_n -> u_queue/write_pointer[1]
                     rst_n -> u_input/probe_count, u_mbist/bist_addr, ...

The lane interface requires every lane input to be registered at the pin,
and ``rst_n`` and ``ring_rst_n`` were not. Both now go through a pin
register, and the top's reset pipeline was shortened by one stage so that
every domain still leaves reset in the same cycle (run lane-place-2).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - Global placement
     - +2.8
     - 0
   * - Detailed placement
     - +1.1
     - 0

Not run: clock tree, routing, DRC, IR.
