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
has been routed and written to GDS once (run top-route-3) and taken through
two whole sign-off runs on that database (runs top-signoff-1 and
top-signoff-2, the second recorded in `runs/signoff.csv`). The second
gives SIGNOFF OPEN: 20 checks pass, 5 do not apply, and slack, clocks,
electrical, routing, DRC, LVS, equivalence, RTL and levels are open. (The
first gave SIGNOFF FAIL on a pending row for IR that had been written
before IR ever reported; IR passes.) The routing, DRC and LVS misses lie almost all in
one patch of the merge's FIFO storage, where the detailed router stopped
after its eight iterations; hold and clock slew miss inside the TAP, whose
data register had followed the BIST fail bits out to the lanes; the
equivalence and RTL checks fail only on where the ring scan chain was
spliced. Static IR drop at the top is 1.67% on VDD and 1.71% on VSS
(limit 1.8%); virus power is 546 mW.

The flow has since been changed for each of these (runs top-place-8 to
top-place-10, judged at global route, not yet routed in detail): pins on
tracks clear of the supply grid, the ring chain spliced behind lane 7, the
TAP's data register held in the hub (`tck` slew 318 to 20 ps at SS on
placement estimates), the merge's storage laid out bit-sliced (the patch's
M3 use 88 to 69%, the top's wire 12% shorter), and the repairs aiming a
fifth below the slew limit. A timing repair script for the routed
database (`flow/top/eco.tcl`) was written and tried on top-route-3's
database: it read the same slack as the flow's final report and repaired
2,251 cells, but the detailed router then routed every net again over the
wires that were kept (767,201 violations a tenth of the way through its
first pass), so the trial was stopped and no make target runs the script.
`signoff/pending` lists every miss with its figure and run. The RTL is
frozen at commit `d952f7d` (see the specification, section RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Probes accepted per 1,000 cycles (workload) | at least 990 | 1,000 | bench `+test=workload`, lane-signoff-1 |
| Pairs delivered per 1,000 cycles (workload) | at least 3,960 | 4,000 | bench `+test=workload`, lane-signoff-1 |
| First pair after acceptance, uncontended | at most 32 cycles | 32 worst | bench assertion, every run |
| Setup slack at SS, lane | not negative | +102.9 ps | lane-signoff-1 |
| Hold slack at FF, lane | not negative | +2.7 ps | lane-signoff-1 |
| Setup and hold slack, top | not negative | setup -20.7 ps SS; hold -31.8 ps TT, -79.8 ps FF (sign-off slack check, miss) | top-signoff-1 |
| Flat timing of the hierarchy, SS and FF | not negative | setup -24.1 ps SS, +142.2 ps FF; hold +13.0 ps SS, -79.8 ps FF (func) (miss) | top-route-3 |
| Skew within a lane | at most 80 ps | 82.5 ps at SS, 44.3 ps at FF (miss) | lane-route-1 |
| Skew across the hierarchy | at most 100 ps | `clk` 143.2 ps SS, 90.9 ps FF; `ring_clk` 201.8 ps SS, 156.4 ps FF (miss) | top-route-3 |
| SLVT cells | at most 35% | lane 27.7%, top 22.1%, hierarchy 26.1% (final) | top-route-3 |
| Lane utilization | 54% at start | 54.1% placed, 55.1% final | lane-route-1 |
| Gaps between lanes, channel | at most 12 um | 11.664 um, 11.88 um | top-place-7 (floorplan check) |
| Static IR drop, lane | at most 0.6% | 1.054% VDD, 1.042% VSS (miss) | lane-signoff-1 |
| Static IR drop, top | at most 1.8% | 1.673% VDD, 1.712% VSS (maps `runs/top-ir-vdd-1.png`, `runs/top-ir-vss-1.png`) | top-signoff-2 |
| Virus power | | lane 64.8 mW; top 546 mW with each lane at its own 64.8 mW | lane-signoff-1, top-signoff-1 |
| DRC, LVS | kit decks | lane clean; top: 12 deck rules fail on 794 of 3,969 windows and 1,087 router markers, nearly all in the merge patch; LVS 37 shorts, 0 opens (miss) | lane-signoff-1, top-signoff-1 |
| Lines and branches covered | at least 90% | lane 100%, top 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 19, top 30 and 20 | signoff mutants |
| Scan shift, every chain at 100 MHz | passes | passes on the final netlists of both levels, ten chains | lane-route-1, top-route-3 |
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
`runs/` are the maps before the hot-spot work. On the routed top (run
top-route-3, sign-off runs top-signoff-1 and -2): the hub's tree is delayed
by 15 buffers to meet the trunk, which puts the hub's `clk` registers at
about 725 ps at SS; the `ring_clk` skew across the hierarchy is twice the
limit; the merge's storage patch does not route clean; the TAP misses hold
and clock slew. The flow changes that answer the patch, the TAP, the pins and
the chain (runs top-place-8 to -10) have been judged at global route only;
M2 over the storage and the band below it stays near 70% at global route,
and setup after global route's repair is only +0.87 ps (top-place-10). There is no working repair
after routing yet. The whole sign-off runs of the top
judged DRC on a fifth of the die's 10 um windows, as the command does for
a die of this size.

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

`make views` writes the hand-off views of both levels from their final
databases into `build/views/` (GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner and the top's SDC for func and shift), listed with
their writers in `build/views/MANIFEST`, and times the top's hand-off netlist
flat in sta at SS and FF (`build/views/timing_summary.txt`). `make timing`
writes the ten worst setup and hold paths and an endpoint slack histogram at
SS and FF in both modes for the lane alone, the top with the lanes as Liberty
blocks and the whole hierarchy flat (`build/timing/`). Both are reports for
integration, not a sign-off verdict.

`bash .ci/run` is the test command: the bench, coverage and mutants at both
levels, the lane through placement with its gate and floorplan check (each
also run on a damaged input, which must fail), the top placed against the
placed lane's views, and `signoff run --early` at both levels.

`build/` is meant to be a link to a cache folder; every stage reruns when the
content of its inputs changes.
