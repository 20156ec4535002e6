# Kasungu-BJE

Kasungu-BJE is a band and range join engine for a database accelerator. Build
rows arrive sorted on one AXI4-Stream and fill eight lanes of 1,024 rows; each
probe on a second stream is sent to every lane whose key range its band
touches, and the (probe ID, row ID) pairs of all matching rows leave on a
256-bit result stream, four a cycle. A lane (`bje_lane`, ten SRAM macros) is
hardened once and placed eight times in the L-shaped top (`bje_top`), which
holds dispatch, merge, the register ring and a TAP with memory BIST. The
target is ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

![bje_lane routed, run lane-route-1](runs/lane-route-1.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); run records are in `runs/`.

## Status

The design is not signed off. The lane has been taken to GDS and through a
whole sign-off run, which gives SIGNOFF OPEN with three open checks. The top
has no routed database yet. Its first floorplan reached detailed routing,
which stalled at 246 violations with setup and hold missed by 485 and 390 ps
at global route (run top-route-2), and was stopped. The floorplan was then
revised (24 um strip, no rows between lanes, FIFO storage in the hub); its
global route had no overflow, but its first detailed-routing pass left
30,810 violations, most on M2, and was stopped (run top-place-6). The
latest placement spreads the FIFO storage over every third row and feeds
the lanes' clock pins from a trunk of their own, each within 11 ps of its
target on `clk`; its tree still leaves 5,656 hold misses inside the hub,
from the skew of the top's own tree (run top-place-7), and it has not been
routed. The top's GDS, its whole sign-off run, flat timing and skew across
the hierarchy, and its power and IR maps wait for a routed top. `signoff/pending` lists every miss with its figure and run. The
RTL is frozen at commit `d952f7d` (see the specification, section RTL
freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Probes accepted per 1,000 cycles (workload) | at least 990 | 1,000 | bench `+test=workload`, lane-signoff-1 |
| Pairs delivered per 1,000 cycles (workload) | at least 3,960 | 4,000 | bench `+test=workload`, lane-signoff-1 |
| First pair after acceptance, uncontended | at most 32 cycles | 32 worst | bench assertion, every run |
| Setup slack at SS, lane | not negative | +102.9 ps | lane-signoff-1 |
| Hold slack at FF, lane | not negative | +2.7 ps | lane-signoff-1 |
| Setup and hold slack, top | not negative | at global route: +0.08 ps setup after repair, -133.5 ps hold with its repair stopped; not routed | top-place-7 |
| Flat timing of the hierarchy, SS and FF | not negative | not run: no routed top | |
| Skew within a lane | at most 80 ps | 82.5 ps at SS, 44.3 ps at FF (miss) | lane-route-1 |
| Skew across the hierarchy | at most 100 ps | not run: no routed top | |
| SLVT cells | at most 35% | lane 30.0%, top 23.5% placed | lane-place-2, top-place-6 |
| Lane utilization | 54% at start | 54.1% placed, 55.1% final | lane-route-1 |
| Gaps between lanes, channel | at most 12 um | 11.664 um, 11.88 um | top-place-7 (floorplan check) |
| Static IR drop, lane | at most 0.6% | 1.054% VDD, 1.042% VSS (miss) | lane-signoff-1 |
| Static IR drop, top | at most 1.8% | not run: no routed top | |
| Virus power | | lane 64.8 mW; top not run | lane-signoff-1 |
| DRC, LVS | kit decks | lane clean; top not run | lane-signoff-1 |
| Lines and branches covered | at least 90% | lane 100%, top 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 19, top 30 and 20 | signoff mutants |
| Scan shift, every chain at 100 MHz | passes | passes on the lane's final netlist and on the top's netlist after its tree and hold repair | lane-route-1, top-route-2 |
| No control output unknown after reset | passes | passes | four-state reset simulation |
| Lane cells at first synthesis | 24,000 planned | 14,665 (10 macros) | lane-place-1 |
| Top cells at synthesis, lanes as blocks | 16,000 planned | 42,961 | top-place-4 |

The lane's cell count is well below the plan's estimate because the comparator
array, the largest unit, is already at its planned width of four rows a cycle
(`ROWS_PER_CYCLE` = 4); smaller values would only lower the count further and
would halve the streaming rate. The top is over its estimate mainly through
the eight result FIFOs in front of the merge (eight pairs each) and the merge
itself. Neither level was padded or cut. SRAM figures rest on the kit's
typical-only macro views and are estimates.

Known weaknesses: one mutant survives in the lane (`res_done` forced high
while the lane is empty), which no port of the top shows; the lane's two M4
router markers and its scan-out ports without buffers are open; the IR maps in
`runs/` are the maps before the hot-spot work. The top's clock tree is the
tree builder's over the top's own registers, and it spreads by about 340 ps
(ORFS's setup skew on `clk`), which leaves thousands of hold misses between
registers of the hub; the lanes' pins hang on the project's own trunk
(run top-place-7). On `ring_clk` the pins of lanes 5 to 7 land 95 to 155 ps
after their targets, with no pads to remove.

## Power sources

The top is fed from bumps on a 50 um grid, VDD and VSS alternating. Each bump
is modelled by its footprint on the M9 straps: `make top-bumps` runs
`flow/top/bumps.tcl`, which reads the grid and writes, for each bump, three
points on each M9 strap of its net under the 16 um pad. Those points are the
`[power]` sources in `signoff/bje_top.toml`. The lane is fed at its M6 supply pins, where the top's
M7 straps land.

## Tools

- `signoff` (the installed sign-off command): the project's sign-off. Only
  SIGNOFF PASS from a whole run at both levels signs the design off.
- OpenROAD-flow-scripts with OpenROAD, Yosys and OpenSTA (`$FLOW_HOME`), the
  ASAP7 platform, Verilator 5, Icarus Verilog, Tcl 8.6, Python 3 with NumPy
  and the `klayout` module for pictures and the scan and reset benches.

## Building

    make bench          # lock, design and bench checks at both levels
    make lane-abstract  # lane to GDS, with its LEF and Liberty per corner
    make top-final      # top to GDS (build/top_flow)
    make lane-check top-check   # floorplan and scan checks on the placed levels
    make early          # signoff --early at both levels
    make signoff        # both levels to GDS, the whole sign-off and the project's scripts

The project's own scripts run from `make signoff` or one by one:
`scan-sim-lane`, `scan-sim-top` (scan shift through every chain at 100 MHz),
`reset-sim` (four-state Icarus simulation of the top with its lanes),
`measure-lane`, `measure-top` (skew, SLVT share, utilization, channels) and
`flat-timing CORNER=slow|fast MODE=func|shift` (the whole hierarchy in sta,
each lane's SPEF by instance). `scan-sim-cases`, `reset-sim-cases` and
`measure-cases` run them on damaged inputs from `tests/cases/`, which must
fail.

`bash .ci/run` is the test command: the bench, coverage and mutants at both
levels, the lane through placement with its gate and floorplan check (each
also run on a damaged input, which must fail), the top placed against the
placed lane's views, and `signoff run --early` at both levels.

`build/` is meant to be a link to a cache folder; every stage reruns when the
content of its inputs changes.
