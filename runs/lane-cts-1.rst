lane-cts-1: the lane's clock tree and the SRAM clock pins
==========================================================

Clock tree trials on the placed lane of lane-place-2 (RTL before the apply
change of lane-route-1), each judged on the register and SRAM clock
arrivals at SS with placement parasitics. The tree runs on M4 and M5 with
the clock wire resistance set to M5's (``set_wire_rc -clock -layer M5``).

Stock tree. The tree builder put the 14 SRAM clock pins on a macro tree of
their own. ``report_clock_latency`` gave 175 to 416 ps over all sinks of
``clk``, a 241 ps skew, and the SRAMs' late arrivals ran from 271 to
389 ps::

   174.9  network latency u_probe_path/u_streamer/g_bank[0].u_bank/u_macro/clk
   416.2  network latency u_probe_path/g_fifo[0].u_fifo/write_pointer[4]$_SDFFE_PP0P_/CLK
   241.2  skew

SRAMs on the nearest register leaf. The SRAM pins were taken off the
clock before the tree (leaves of at most 16 flip-flops within 20 um) and
joined to the nearest register leaf after it. The registers' mean arrival
became 212.7 ps, but a bank's clock pin lies at the north end of the
macro, up to 133 um from the nearest leaf, and its clock arrived at 384 ps
with a 388 ps slew::

   18   82.3  106.2   44.7  185.8 ^ clkbuf_leaf_29_clk_regs/Y (BUFx8_ASAP7_75t_L)
              388.2  155.3  341.1 ^ u_probe_path/u_streamer/g_bank[2].u_bank/u_macro/clk (fakeram_256x128)

SRAM leaf buffers fed by measurement. Each SRAM now gets a leaf buffer of
its own (``BUFx4``) beside its clock pin, fed from the net on the way from
its nearest register leaf up to the root buffer that measures nearest the
registers' mean. Estimating the feed from wire length alone went wrong by
up to 80 ps, because each buffer loads a net that others share; each feed
is therefore tried and measured. The clock port's own net is left out,
since the flow's SDC gives it no driver and any load on it looked free.

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers (ps)
     - SRAMs (ps)
     - Setup WNS after repair (ps)
   * - Stock tree
     - up to 416
     - 271 to 389
     - +94.2
   * - Nearest leaf
     - mean 212.7 before the SRAMs joined
     - 233 to 384
     - +96.3
   * - Measured feed, one pass
     - 212 to 260
     - 213 to 267
     - +96.5

With the measured feeds every clock sink of ``clk`` arrived within 55 ps
(late arrival of the rising edge, placement parasitics). The fence and FIFO
macros still arrived 30 to 55 ps after the registers' mean after one pass,
since a later choice loaded the nets that an earlier one was measured on.
The flow now makes a second pass for the SRAMs outside a 20 ps tolerance,
and adds a ``BUFx12`` relay halfway along the feed of a bank that is late
even from the root buffer's net. The next lane run carries both.
