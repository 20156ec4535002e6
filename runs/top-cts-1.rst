top-cts-1: the top's clock trees balanced across the hierarchy, to global route
==============================================================================

A trial of the clock structure on branch ``clock-balance`` (commit
``e29d7fe``), run from the top's placed database of the release build of
commit ``ac30c50`` (``3_place.odb``) through the clock tree and global
route, on the lane of lane-route-4. Not routed in detail: the release
build's router held the machine's memory.

Causes, read on top-route-9
---------------------------

The skew across the hierarchy of top-route-9 was 119.8 ps on ``clk`` and
243.8 ps on ``ring_clk`` at SS (``measure-top``). Its arrivals at every
register and trunk buffer, read with the flow's extraction of that run
(through the flat measure's design set-up, and at the trunk buffers
against the estimate after the tree), and the trunk nets' resistance,
capacitance and length summed from its SPEF and DEF, give three causes.
The reading scripts were one-off and are not kept; the figures below are
their output.

- The lane pins lay 160 ps before the median arrival at the top registers
  beside them, while the lane's views give 184 to 254 ps from its pin to
  its registers on ``clk`` and 67 to 77 ps on ``ring_clk``. Lane 0's pin
  came at 503.5 ps and its registers at 710.0 to 757.3 ps, against the hub
  tree's median of 662.6 ps. On ``ring_clk`` the same 160 ps put each
  lane's pin 85 ps earlier than the lane's insertion asks.
- The feeds were balanced on estimated wires with the platform's M5
  values. Extraction reads the trunks at 21.2 ohm and 0.121 fF a micron
  against 19.3 ohm and 0.172 fF, and each 90 um trunk segment came about
  10 ps faster than estimated (about 51 ps estimated, 35 to 48 ps
  extracted). The far lanes have the most segments and the fewest pads,
  so once routed the route feeds of lanes 6 and 7 came 17 and 41 ps
  before the tree's median, and lane 7's pin 57 ps before lane 3's.
- The ring's return registers (``u_registers/u_node/byte_data``, nine
  flip-flops beside lane 7's ring pins, 450 um from the hub) hung on the
  ``ring_clk`` tree by a 400 um branch that the long-wire repair after the
  tree split into seven buffers: 870 ps, 200 ps after the tree's median,
  with 14 hold buffers in front of them. Twenty-two more, beside lane 0,
  came at 728 to 739 ps, against the tree's median of 670.3 ps.

Changes
-------

- Each lane pin lies the lane's own insertion before its registers: 200 ps
  on ``clk``, 75 ps on ``ring_clk`` (the specification, section Top clock
  trees, gives the window from the lane's views).
- ``ring_clk`` registers more than 100 um from the median position of the
  ``ring_clk`` registers join the feed of the lane whose ``ring_clk`` pin
  is nearest, padded to the tree's median, as the ``clk`` registers
  outside the hub do: 24 of 576 (14 for lane 0, 1 for lane 1, 9 for
  lane 7).
- The tree and its balance use the extracted clock wire values (21.2 ohm,
  0.121 fF a micron).

Result, against the release build on the same placement
-------------------------------------------------------

Arrivals after the tree, estimated at SS with the extracted clock wire
values for both by ``scripts/measure/tree_arrivals.tcl`` through the
flow's ``run`` target (``runs/top-cts-1.txt``). The lanes' own registers are
taken at their pin plus the insertion of their views (184 to 254 ps on
``clk``, 67 to 77 ps on ``ring_clk``), which counts every lane register,
not only those at the lane's pins.

.. list-table::
   :header-rows: 1

   * - Estimated after the tree, SS
     - flow of ``ac30c50`` (release build)
     - trial
   * - ``clk`` route feeds, median of each
     - 637.7 to 679.7 ps
     - 690.1 to 708.0 ps
   * - ``clk`` lane pins
     - 467.5 to 511.2 ps
     - 493.1 to 514.0 ps
   * - ``clk`` top registers
     - 636.3 to 735.4 ps
     - 683.3 to 761.3 ps (1st to 99th percentile 685.2 to 709.4)
   * - ``clk`` spread with the lanes' registers
     - 128.6 ps
     - 91.0 ps
   * - ``ring_clk`` top registers
     - 661.6 to 947.1 ps
     - 594.8 to 615.2 ps
   * - ``ring_clk`` spread with the lanes' registers
     - 308.3 ps
     - 33.1 ps
   * - hold buffers at the tree's repair
     - 1,941
     - 1,401
   * - worst setup after the tree (flow's estimate)
     - +2.15 ps
     - +1.90 ps

The trial's latest ``clk`` register is ``u_route_3/top_bist_done``, a
register of the BIST path that stays on the tree, at 761.3 ps.

Global route of the trial (38 min at four threads beside the release
build, 4.7 GB): no overflow (4.33% of the resources used), 1,159 buffers on
1,009 long nets, 178 hold buffers, worst setup +20.3 ps estimated (no
violation), no hold violation. Two pins exceed the slew limit: the
``ring_rst_n`` net from the ring's reset register by lane 0 to the south
lanes, whose wire buffers stand 186 and 243 um apart around lane 3
(435 ps at ``wire21788/A``). The release build's global route on the same
placement (27 min, 63 hold buffers, worst setup +20.9 ps estimated) has no
pin over the limit: its chain for that net keeps a buffer at
(154.7, 92.6) um on the hub's east edge, where the trial's repair put none.

Global route again (commit ``02b49b8`` on the branch), with the long-wire
repair run a second time on the legalized placement before the timing
repair: it found the 2 slew violations and put 17 buffers on 15 nets. No
pin over the slew limit, no overflow, worst setup +20.3 ps estimated, 178
hold buffers, no hold violation (36 min).

Not done
--------

- Detailed routing, extraction and the sign-off of the trial. Whether the
  routed arrivals follow the estimate is the open question; the release
  build's routed figures on the old flow are the comparison.
