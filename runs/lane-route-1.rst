lane-route-1: the lane from synthesis to GDS
============================================

The first full pass of ``bje_lane``, on the RTL with the top-only
configuration shadows: synthesis, placement, the clock
tree of lane-cts-1 with its second pass for the SRAM feeds, global and
detailed routing on M2 to M6, fill, extraction, GDS and the views for the
top, written one corner a session. Four threads throughout.

.. image:: lane-route-1.png
   :width: 120

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold (ps)
     - Notes
   * - Synthesis
     - not timed
     - not timed
     - 14,253 cells
   * - Detailed placement
     - +82.4
     - -4.7, ideal clocks
     - 54% utilization at the floorplan
   * - Clock tree and repair
     - +71.1
     - +10.0
     - 1,421 hold buffers
   * - Global route and repair
     - met, no violation found
     - +10.0
     - 67 hold buffers; no overflow, M3 37% used
   * - Sign-off, extracted (lane-signoff-1)
     - +102.9
     - +2.7 (FF)
     - every mode and corner

The SRAM clock feeds after the second pass, at SS with placement
parasitics (registers' mean 213.1 ps before the SRAMs joined)::

   macro clocks: u_probe_path/g_engine\[0\].u_engine/u_fence/u_macro/clk at 216.4 ps against 213.1, from clknet_0_clk_regs
   macro clocks: u_probe_path/g_fifo\[0\].u_fifo/u_fifo/u_macro/wclk at 236.9 ps against 213.1, from clknet_0_clk_regs
   macro clocks: u_probe_path/u_streamer/g_bank\[0\].u_bank/u_macro/clk at 238.1 ps against 213.1, from clk_regs
   macro clocks: u_probe_path/u_streamer/g_bank\[3\].u_bank/u_macro/clk at 216.2 ps against 213.1, from clk_regs

Skew within the lane from the routed database with its SPEF (the project's
``measure-lane``, late arrival of the rising edge at every flip-flop and
SRAM clock pin) is 82.5 ps at SS and 44.3 ps at FF on ``clk``, and 3.7 ps
on ``ring_clk``. The SS figure misses the 80 ps limit by 2.5 ps: the
earliest sink is bank 3 at 216.4 ps and the latest a search-engine register
behind its clock gate at 298.9 ps. The gated branches arrive last, so the
next tree aims the SRAMs at the gated registers' arrival, not the mean.

Detailed routing converged to two M4 spacing markers in its first
iterations and kept them through all 64::

   violation type: Metal Spacing
       srcs: net:u_probe_path/rows\[0\] inst:u_probe_path/u_streamer/g_bank\[1\].u_bank/u_macro
       bbox = (17.5600, 202.1760) - (17.5840, 202.2240) on Layer M4

Both lie where the lowest read-data pin of banks 1 and 3 leaves the macro
at its south-west corner. They stay open for an ECO that reroutes the two
nets with the pin reached from the north.

Utilization is 54.1% placed and 55.1% final (cells, taps and macros over
the core). The scan shift simulation of the final netlist passes on both
chains (1,948 flip-flops on ``clk``, 137 on ``ring_clk``).
