# Kasungu-BJE

Kasungu-BJE is a band and range join engine for a database accelerator. Build
rows arrive sorted on one AXI4-Stream and fill eight lanes of 1,024 rows; each
probe on a second stream is sent to every lane whose key range its band
touches, and the (probe ID, row ID) pairs of all matching rows leave on a
256-bit result stream, four a cycle. A lane (`bje_lane`, ten SRAM macros) is
hardened once and placed eight times in the L-shaped top (`bje_top`), which
holds dispatch, merge, the register ring and a TAP with memory BIST. The
target is ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

![bje_top routed with its eight lanes, run top-route-9](runs/top-route-9.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); run records are in `runs/`.

## Status

The design is not signed off. The figures below come from the runs named
with them: the lane's from the flow of commit `e6a5b39` (run lane-route-4,
hold margin 16 ps); the top's from the flow of commit `d1873ba` (run
top-route-9, routed from the clock tree of top-route-8, whose RTL and
placement are those of commit `02797a9`, on the lane of lane-route-4).
Later commits change the top's placement hook so that placement repeats
(run top-place-15), so a build from this checkout places the top afresh.

- The lane gives SIGNOFF PASS (lane-signoff-5 on lane-route-4, the lane
  inside top-route-9).
- The top (top-route-9) routes clean. The whole sign-off run
  top-signoff-10 passes every check but drc, whose one failing rule is a
  pending `tool:` row (below), so its verdict is SIGNOFF OPEN. Slack
  passes: setup +15.2 ps at SS, hold +3.8 ps at FF. Signal slew passes
  with 55.6 ps to spare. Routing, LVS, IR, power, clocks, equivalence,
  gate-level simulation, bench, coverage, mutants and levels pass.
- Global route's repair now splits every wire longer than 120 um, so no
  net along the south strip is long enough for the coupling between its
  parallel wires, which the estimate leaves out, to break the slew limit
  after routing. The ECO stage then needed only its first round: 12 cells
  swapped between the kit's threshold flavours, which share outline and
  pin shapes, so no wire moved (setup from -27.7 to +15.2 ps extracted).
  Its second round, which buffers a pin still over its slew limit and
  lays the changed nets with the router, was needed on top-route-8 and
  not here. The setup estimate at global route is still about 48 ps kinder
  than the extraction on the merge's select (review row 27).
- DRC (in top-signoff-10, 794 of 3,969 windows) fails one rule only:
  M4.W.3, 47,665 markers, every one on the lanes' grid vias over their
  SRAMs, whose kit cells are empty in the lane's GDS while the lane's own
  sign-off judges them as black boxes. That rule is pending as a `tool:`
  row; `make drc-nested-macros` stands in and passes (0 markers outside the SRAM footprints).
- Open across the hierarchy (the project's own measures on top-route-9):
  flat setup -3.6 ps at SS in func, on `m_result_tready` into the merge's
  result register (one endpoint; -14.6 ps on top-eco-5). The port budgets
  count from the mean clock arrival at the registers: flat, that mean
  takes in the lanes' registers, and the launch sits at 696.3 ps, while
  the merge's result register is clocked at 590.7 ps. Flat hold passes
  (+4.1 ps at FF) and shift passes. Skew across the hierarchy is
  119.8 ps on `clk` and 243.8 ps on `ring_clk` at SS.
- The test command's longest chain of steps (the lane to its placed views,
  the top's placement, then its checks) is about 23 minutes at 12 cores,
  from its step times at 6 cores, against an aim of 20 minutes; the top's
  placement alone is about 15 minutes of it.
- `signoff/pending` lists every miss with its figure and run.
- Release 1.0 has not been made: no whole `make signoff` run from a clean
  checkout has been made, and the top is not signed off. `make signoff`
  now runs independent parts side by side. From the stage times of
  top-route-9 and top-signoff-10 such a run takes about 4 h 45 min on this
  machine (lane 1 h with the top placed beside it; top from its tree to
  the final stage 2 h 20 min; top sign-off about 75 minutes at 12
  cores with the project's scripts beside it), and about 55 minutes more
  if the fresh placement needs the ECO's second round.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Probes accepted per 1,000 cycles (workload) | at least 990 | 1,000 | bench `+test=workload` |
| Pairs delivered per 1,000 cycles (workload) | at least 3,960 | 4,000 | bench `+test=workload` |
| First pair after acceptance, uncontended | at most 32 cycles | 32 worst | bench assertion, every run |
| Setup and hold slack, lane | not negative | setup +71.4 ps SS, hold +7.6 ps FF (lane-route-4) | lane-signoff-5 |
| Setup and hold slack, top | not negative | setup +15.2 ps SS (the merge's skid register), hold +3.8 ps FF, in both modes; -27.7 ps extracted before the ECO's threshold swaps (top-route-9) | top-signoff-10 |
| Flat timing of the hierarchy | not negative | func: setup -3.6 ps SS (`m_result_tready`, one endpoint) (miss), +129.2 ps FF; hold +13.8 ps SS, +4.1 ps FF; shift passes at both corners | top-route-9, `flat-timing` |
| Skew within a lane | at most 80 ps | 47.2 ps at SS, 35.7 ps at FF | lane-route-4, `measure-lane` |
| Skew across the hierarchy | at most 100 ps | `clk` 119.8 ps SS (71.7 FF), `ring_clk` 243.8 ps SS (183.4 FF) (miss) | top-route-9, `measure-top` |
| Clock slew | at most 60 ps | both levels pass | lane-signoff-5, top-signoff-10 |
| Signal slew | at most 320 ps | both levels pass; the top's worst 264.4 ps at SS (303.8 ps on top-eco-5, 358 ps on 3 south-strip pins of top-route-8 before its ECO stage) | lane-signoff-5, top-signoff-10 |
| Static IR drop, lane | at most 0.6% | 0.385% (maps `runs/lane-ir-*-2.png` from lane-signoff-3, before `-1`) | lane-signoff-5 |
| Static IR drop, top | at most 1.8% | 1.677% VDD, 1.715% VSS; with the lane 2.1%, 2.6% at 1.25 times the virus power (limit 3%) | top-signoff-10 |
| Virus power | | lane 64.9 mW; top 547.7 mW on the workload at TT with each lane at its own figure | lane-signoff-5, top-signoff-10 |
| Router markers, DRC, LVS | none; kit decks | lane no marker, deck clean on three draws of 41 of 203 windows, LVS clean; top no router violation and LVS clean, deck on 794 of 3,969 windows: only M4.W.3, 47,665 markers over the lanes' empty SRAM cells (tool row) | lane-signoff-5, top-signoff-10 |
| Lines and branches covered | at least 90% | lane 100%, top 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 20, top 30 and 20 | signoff mutants |
| Scan shift, every chain at 100 MHz | passes | passes on both levels, all chains (lane-route-4, top-route-9) | `scan-sim-lane`, `scan-sim-top` |
| No control output unknown after reset | passes | passes (top-route-9) | four-state reset simulation |
| Die area | lane at most 17,900 um2, top at most 388,400 um2 | lane 17,871 um2, top 623.16 um square | sign-off goals |

The lane's res_done mutant is caught only by the lane's own bench
(`tb/bje_lane_tb.sv`), which the sign-off command counts except at a
release; the top's bench alone catches 19 of the lane's 20. SRAM figures rest
on the kit's typical-only macro views and are estimates. The whole sign-off
runs judge DRC on part of the die's 10 um windows, as the command does at
this size. Known weaknesses besides the misses above: the top's timing
repair works on estimated wires, which leave out the coupling between the
parallel wires of the south strip (up to 37% more capacitance once
extracted, top-route-8). Splitting the long wires answers the slew misses
this caused, but the setup estimate at global route was still 48 ps kinder
than the extraction on the merge's select (top-route-9), and the last
setup misses were mended after routing by 12 threshold swaps rather than
at that cause. The hold margin at FF is +3.8 ps at sign-off. The top's
SLVT share is 20.9% and the hierarchy's 25.0%, against 35%. The
synchronous reset reaches the eight route blocks from one register in the
hub, clocked 118 ps after lane 7's route registers that it resets (+4.5 ps
on top-route-9 after the first swaps). Every build from this checkout
places the top afresh, since the placement hook now orders its work by
database id (top-place-15); the routed top of top-route-9 keeps the
placement of top-route-7, so a new build's figures will differ from the
ones above. The select's rank adders stand in the middle of the band under
the merge's storage (review row 24). The band's gates are held in their
columns by a script that finds them by their reach to one bit's
registers; a different synthesis could change which gates it holds. The
top's DRC judges the lanes' SRAM footprints, where the lane's own
sign-off sees black boxes (review row 26).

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
each lane's SPEF by instance) and `drc-nested-macros` (the top's M4.W.3
markers of the sign-off's DRC must all lie over the lanes' SRAMs, where
the lane's own sign-off judges black boxes; it stands in for that rule's
pending `tool:` row). `scan-sim-cases`, `reset-sim-cases`,
`measure-cases` and `drc-nested-macros-cases` run them on damaged inputs
from `tests/cases/`, which must fail.

`make signoff` places the top beside the lane's tree and routing, runs the
lane's checks beside the top's flow and the project's top scripts beside the
command's top run, and never runs the top's router and the command's top run
together (they take up to 33 GB and about 19 GB). Each step's verdict is in
`build/signoff/steps.log`.

`make top-final` runs the top's ECO stage between routing and the final
stage (`flow/top/eco.mk`). Round 1 swaps threshold flavours only, on the
extracted wires (`flow/top/eco_vt.tcl` chooses, `flow/top/eco_vt_apply.tcl`
swaps in a session of its own and checks that no cell moved and every net
keeps its wires). Round 2 gives any pin still over its slew limit a buffer
and routes only the changed nets; top-route-9 needed round 1 only.
`make top-eco-cases` runs the stage's
checks on bad swap lists, a net with its wires destroyed, bad slew reports
and a bad hold figure from `tests/cases/`, which must fail.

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
also run on a damaged input, which must fail with the findings listed in
`tests/cases/findings/`), the top placed against the placed lane's views,
and `signoff run --early` at both levels. The top's netlist, database,
floorplan and pin placement are built against the lane's floorplan views
while the lane is placed (the same databases byte for byte as against the
placed views, run top-place-16); Yosys reads the lane's Liberty for its
pins alone. `CI_CORES` (12 by default) bounds its
threads: the flow takes four, the work beside it one, and the source checks
the rest; once the top is placed, its checks take what the source checks
leave.

`build/` is meant to be a link to a cache folder; every stage reruns when the
content of its inputs changes.
