bench-1: the grouped workload and the ring frames across a ring reset
=====================================================================

Two tests were added to ``bje_tb`` and run once on the RTL of ``c3fe6c1``
and once on the RTL of ``12ce7a9``, with ``signoff run signoff/bje_top.toml
--only lock,design,bench``. On the first they ran as runs of their own,
``+test=grouped_workload`` and ``+test=ring_reset_frames``. They now run
inside ``+test=workload`` and ``+test=resets``, because the design check
allows at most 12 bench runs.

The grouped workload gives every probe a band of eight groups whose four
matches fill one group. The compaction of ``c3fe6c1`` took two pairs a
cycle and held the stream for a cycle on each group of three or four
pairs:

.. code-block:: text

   FIGURE grouped_probes_per_kcycle 912
   FIGURE grouped_result_pairs_per_kcycle 3160
   ERROR: grouped workload: 912 probes and 3160 pairs per 1,000 cycles, at least 990 and 3,960 required

The ring frame trials send a seven-byte WIDTH_LOW write to the top with its
first byte at each ``ring_clk`` edge from 4 before to 8 after the first edge
that samples ``ring_rst_n`` high (edge 0), and frames of 28 to 35 bytes
padded with 0x81 whose head falls into an 8-cycle ring reset. Each must be
dropped whole or taken whole, and a join afterwards must run under the
configuration applied before the reset. On ``c3fe6c1`` (49 errors):

.. code-block:: text

   bench: frame at ring edge 2 from the rise of ring_rst_n: partly taken, ring_out 85 01 00 00 00, WIDTH_LOW 00000000
   bench: frame at ring edge 3 from the rise of ring_rst_n: partly taken, ring_out 81 85 01 00 00 00, WIDTH_LOW 00000000
   ERROR: cycle 13039: frame at ring edge 3 from the rise of ring_rst_n, join under WIDTH_LOW 5: tlast after 0 pairs, the join has 8
   bench: 28-byte frame with ring_rst_n falling after byte 1: partly taken, ring_out 81 81 81 81 81 81 81 81 81 81 81 81 81 81 81, WIDTH_LOW 81818181

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c3fe6c1``
     - ``12ce7a9``
   * - Grouped workload, probes per 1,000 cycles
     - 912
     - 1,000
   * - Grouped workload, pairs per 1,000 cycles
     - 3,160
     - 4,000
   * - Spread workload (``+test=workload``), probes and pairs
     - 1,000 and 4,000
     - 1,000 and 4,000
   * - Seven-byte frame, edges -4 to 8
     - fragments at -2 to 2, a stray APPLY at 3, whole from 4
     - dropped whole to 2, taken whole from 3
   * - Padded frames through a ring reset
     - all 32 partly taken
     - all 32 dropped whole
   * - Bench runs
     - the two new runs fail, the other 12 pass
     - 12 of 12 pass, and the lane bench

The BIST busy flag has no test at the ports. The ``crossings`` check, which
now names ``u_mbist_control.busy``, stands for it; its result is in the
sign-off run of this RTL.
