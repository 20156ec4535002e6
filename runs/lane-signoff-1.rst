lane-signoff-1: whole sign-off run of the routed lane
=====================================================

``signoff run signoff/bje_lane.toml`` on the database, netlist and GDS of
lane-route-1, every check in both modes and at every corner, after a first
run that recorded ``runs/signoff.csv`` and drafted the crossing entries::

   SIGNOFF OPEN bje_lane (not signed off): 25 passed; open: routing, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func`` (ps)
     - +102.9
     - +230.3
     - +268.8
   * - Hold slack, ``func`` (ps)
     - +19.2
     - +8.3
     - +2.7
   * - Setup slack, ``shift`` (ps)
     - +829.4
     - +882.0
     - +911.1
   * - Hold slack, ``shift`` (ps)
     - +19.2
     - +8.3
     - +2.7

Clock latency 259.8 ps, skew 53.4 ps and port-register skew 13.2 ps as the
``clocks`` check reads them, clock slew 48.3 ps at TT (limit 60). Virus
power from ``+test=workload`` on the final netlist is 64.8 mW, of which the
SRAMs take 59.0 mW (an estimate: the macros have typical views only).
Wire length 162,940 um, most on M3 (77,758 um); M6 carries 64 um.
Utilization 55.1%, 16,266 placed cells, 14,253 at synthesis.

Open items, each in ``signoff/pending``:

- ``routing``: the two M4 spacing markers of lane-route-1 at banks 1 and 3.
- ``ir``: 1.054% on VDD (7.38 mV) and 1.042% on VSS against 0.6%, worst at
  the probe-queue macro ``u_queue/u_low`` at (57.2, 62.1) um, next to the
  pins. These are the maps before the hot-spot work:

  .. image:: lane-ir-vdd-1.png
     :width: 60

  .. image:: lane-ir-vss-1.png
     :width: 60

- ``electrical``: ``scan_out[0]`` and ``scan_out[1]`` have no port buffer,
  because the chains are stitched after the flow has buffered the ports.

The mutant draw leaves one survivor in control logic, ``res_done`` forced
high whenever the lane is empty (``rtl/bje_lane_output.sv`` line 66). The
top reads done only after it has sent the end markers and waited, so no
port of the top shows it, and the bench may not reach inside the design.
A check on the lane's own pins needs a bench of the lane alone, which does
not exist yet. The bar (14 of 20) is met.
