# Kasungu-BJE

Kasungu-BJE is a band and range join engine for a database accelerator. Build
rows arrive sorted on one AXI4-Stream and fill eight lanes of 1,024 rows; each
probe on a second stream is sent to every lane whose key range its band
touches, and the (probe ID, row ID) pairs of all matching rows leave on a
256-bit result stream, four a cycle. A lane (`bje_lane`, ten SRAM macros) is
hardened once and placed eight times in the L-shaped top (`bje_top`), which
holds dispatch, merge, the register ring and a TAP with memory BIST. The
target is ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

![bje_top routed with its eight lanes, run top-route-10 (release 1.0)](runs/top-route-10.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); run records are in `runs/`.

## Status

The design is not signed off. Release 1.0 was built once from a clean
checkout of commit `ac30c50` with `make signoff` (run release-1, below);
the figures come from that run unless another run is named. Its lane is
byte for byte that of lane-route-4; its top was placed afresh
(top-route-10).

- The lane gives SIGNOFF PASS (lane-signoff-6, with the figures of
  lane-signoff-5).
- The top (top-route-10) routes clean: 0 router violations, no overflow,
  ECO round 1 only (8 threshold swaps, setup -10.5 to +15.6 ps extracted),
  least slew slack +45.2 ps. Its whole sign-off run
  top-signoff-11 passed 23 checks (slack: setup +15.6 ps SS, hold +5.2 ps
  FF; electrical: worst slew 274.8 ps; LVS, equivalence, gate-level
  simulation, power, grid, bench, coverage and mutants among them) and did
  not finish: it was stopped at 06:15 before routing, DRC, IR,
  exceptions, goals and levels had reported (DRC at 184 of its 794
  windows). On top-route-9 the same flow's sign-off (top-signoff-10) gave
  SIGNOFF OPEN with only the M4.W.3 tool row open.
- Open across the hierarchy (the project's own measures on top-route-10):
  flat setup -2.0 ps at SS in func, on `m_result_tready` into the merge's
  result register (one path; -3.6 ps on top-route-9): the port budget
  counts from the mean clock arrival, which flat takes in the lanes'
  registers (launch at 700.9 ps), while the merge's result register is
  clocked at 594.3 ps. Skew across the hierarchy 115.3 ps on `clk` and
  337.8 ps on `ring_clk` at SS (70.9 and 234.7 ps at FF). Flat timing at
  FF and in shift passes; hold passes.
- The clock structure that answers the skew (run top-cts-1, branch
  `clock-balance`) gives, estimated after the tree on this placement, a
  spread with the lanes' registers of 91.0 ps on `clk` and 33.1 ps on
  `ring_clk`, against 128.6 and 308.3 ps for the flow of this release. It
  is not yet routed, so it is not in `main`.
- The test command's longest chain (the lane to its placed views, the
  top's placement, then its checks) is about 21 minutes at 12 cores,
  estimated from step times (run top-place-16), against an aim of 20.
- `signoff/pending` lists every miss with its figure and run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Probes accepted per 1,000 cycles (workload) | at least 990 | 1,000 | bench `+test=workload` |
| Pairs delivered per 1,000 cycles (workload) | at least 3,960 | 4,000 | bench `+test=workload` |
| First pair after acceptance, uncontended | at most 32 cycles | 32 worst | bench assertion, every run |
| Setup and hold slack, lane | not negative | setup +71.4 ps SS, hold +7.6 ps FF (lane-route-4, rebuilt byte for byte in release-1) | lane-signoff-6 |
| Setup and hold slack, top | not negative | setup +15.6 ps SS, hold +5.2 ps FF (+20.4 ps SS), in both modes; -10.5 ps extracted before the ECO's 8 threshold swaps (top-route-10) | top-signoff-11 |
| Flat timing of the hierarchy | not negative | func: setup -2.0 ps SS (`m_result_tready`, one path, TNS -2.7 ps) (miss), +139.4 ps FF; hold +20.4 ps SS, +5.2 ps FF; shift passes at both corners | top-route-10, `flat-timing` |
| Skew within a lane | at most 80 ps | 47.2 ps at SS, 35.7 ps at FF | lane-route-4, `measure-lane` |
| Skew across the hierarchy | at most 100 ps | `clk` 115.3 ps SS (70.9 FF), `ring_clk` 337.8 ps SS (234.7 FF) (miss) | top-route-10, `measure-top` |
| Clock slew | at most 60 ps | both levels pass | lane-signoff-5, top-signoff-10 |
| Signal slew | at most 320 ps | both levels pass; the top's worst 274.8 ps at SS in top-signoff-11, 264.4 ps in top-signoff-10 (303.8 ps on top-eco-5, 358 ps on 3 south-strip pins of top-route-8 before its ECO stage) | lane-signoff-5, top-signoff-10 |
| Static IR drop, lane | at most 0.6% | 0.385% (maps `runs/lane-ir-*-2.png` from lane-signoff-3, before `-1`) | lane-signoff-5 |
| Static IR drop, top | at most 1.8% | 1.677% VDD, 1.715% VSS; with the lane 2.1%, 2.6% at 1.25 times the virus power (limit 3%) | top-signoff-10 |
| Virus power | | lane 64.9 mW; top 547.7 mW on the workload at TT with each lane at its own figure | lane-signoff-5, top-signoff-10 |
| Router markers, DRC, LVS | none; kit decks | lane no marker, deck clean on three draws of 41 of 203 windows, LVS clean; top no router violation and LVS clean, deck on 794 of 3,969 windows: only M4.W.3, 47,665 markers over the lanes' empty SRAM cells (tool row) | lane-signoff-5, top-signoff-10 |
| Lines and branches covered | at least 90% | lane 100%, top 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 20, top 30 and 20 | signoff mutants |
| Scan shift, every chain at 100 MHz | passes | passes on both levels, all chains (release-1) | `scan-sim-lane`, `scan-sim-top` |
| No control output unknown after reset | passes | passes (release-1) | four-state reset simulation |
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
setup misses were mended after routing by threshold swaps rather than at
that cause (12 on top-route-9, 8 on top-route-10). The hold margin at FF
is +5.2 ps at sign-off (top-signoff-11). The top's SLVT share is 20.9%
and the hierarchy's 25.0%, against 35% (top-route-10). The
synchronous reset reaches the eight route blocks from one register in the
hub, clocked 118 ps after lane 7's route registers that it resets (+4.5 ps
on top-route-9 after the first swaps). The top's placement now repeats
from build to build (top-place-15, top-place-16). The select's rank adders stand in the middle of the band under
the merge's storage (review row 24). The band's gates are held in their
columns by a script that finds them by their reach to one bit's
registers; a different synthesis could change which gates it holds. The
top's DRC judges the lanes' SRAM footprints, where the lane's own
sign-off sees black boxes (review row 26).

## Release 1.0

Release 1.0 is commit `ac30c50`, built once with `make signoff` from a
clean checkout with an empty `build/` and an empty home (run release-1,
`runs/release-1.rst`, 00:22 on this machine, not finished at 06:15). **Release 1.0 is
not signed off.**

- Lane: SIGNOFF PASS (lane-signoff-6); `scan-sim-lane` and `measure-lane`
  pass.
- Top: no verdict. The command's run on the top (top-signoff-11) passed
  23 checks and failed none, but was still running routing, DRC (184 of
  794 windows judged), IR, exceptions, goals and levels when it was
  stopped at 06:15. Its DRC judged about 5 windows
  a minute, against 14 in top-signoff-10; the cause was not read.
- The project's own scripts: `scan-sim-top`, `reset-sim`, the flat timing
  at FF in func and in shift at both corners, `top-merge-cases` and
  `top-eco-cases` pass; `measure-top` fails on the skew across
  the hierarchy (115.3 ps on `clk`, 337.8 ps on `ring_clk` at SS) and
  `flat-timing-slow-func` on setup (-2.0 ps on `m_result_tready`).
- `signoff run --release` was not run: the top has no verdict, and the
  project's scripts fail.

Against the README's earlier figures (top-route-9 and top-signoff-10, the
same flow on the placement of top-route-7): setup +15.6 against +15.2 ps,
hold at FF +5.2 against +3.8 ps, least slew slack +45.2 against +55.6 ps,
flat setup -2.0 against -3.6 ps, and skew on `ring_clk` 337.8 against
243.8 ps (its ring return registers on a longer branch of the tree). The
lane's figures are unchanged.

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
