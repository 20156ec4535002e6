# Kasungu-BJE

Kasungu-BJE is a band and range join engine for a database accelerator. Build
rows arrive sorted on one AXI4-Stream and fill eight lanes of 1,024 rows; each
probe on a second stream is sent to every lane whose key range its band
touches, and the (probe ID, row ID) pairs of all matching rows leave on a
256-bit result stream, four a cycle. A lane (`bje_lane`, ten SRAM macros) is
hardened once and placed eight times in the L-shaped top (`bje_top`), which
holds dispatch, merge, the register ring and a TAP with memory BIST. The
target is ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

![bje_top routed with its eight lanes, run top-route-13 (RTL of 12ce7a9)](runs/top-route-13.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); run records are in `runs/`.

## Status

The design is not signed off: the top's sign-off is OPEN on one rule whose
row in `signoff/pending` is a `tool:` row (M4.W.3, markers over the lanes'
empty SRAM cells). The RTL is frozen at `12ce7a9`, which mends the lane's
rate on probes whose matches fill one group, ring frames that run through
the end of a ring reset and the BIST busy flag's crossing (Specification,
section RTL freeze). Both levels were laid out again and judged with
`make signoff` (runs lane-route-6 and top-route-13); the figures below come
from those runs unless another run is named.

- The lane gives SIGNOFF PASS (lane-signoff-11, again in top-route-13's
  `make signoff` as lane-signoff-12) in its frozen outline of 62.208 x
  287.28 um, but misses the start utilization of 54% within one point:
  56.2% at the floorplan, by the floorplan check (lane-route-6). The
  compaction's pair buffer adds 415 um2 inside the frozen outline. Sized
  again at 54%, the lane came out 18,616 um2, above the die-area goal of
  17,900 um2 (lane-signoff-10), and ABC's area script raises it (57.8%
  against 56.1% in the flow's floorplan log, lane-synth-1). The miss is the row `bje_lane_start_utilization` in
  `signoff/pending`, and the floorplan check reports it by that row.
- The top routes clean (0 router violations, no overflow) and its whole
  sign-off (top-signoff-15) gives SIGNOFF OPEN with 28 checks passed
  and only the M4.W.3 tool row open: setup +15.9 ps SS, hold +3.9 ps
  FF, worst slew 261.7 ps, IR 1.665% / 1.703%.
- Every one of the project's own scripts passes on top-route-13, among them
  the skew across the hierarchy (81.8 ps on `clk`, 79.0 ps on `ring_clk`
  at SS) and the flat timing (setup +15.9 ps, hold +18.9 ps at SS). The
  lane of `12ce7a9` clocks its registers up to 47 ps later than the lane
  before, and with the lane pin offset of the top's clock structure at
  200 ps the skew read 133.0 ps and flat setup -33.5 ps (top-route-12);
  the offset is now 245 ps.
- `make views` and `make timing` were not run on this build.
- `signoff/pending` lists every miss with its figure and run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Probes accepted per 1,000 cycles (workload) | at least 990 | 1,000 with the matches spread one to a group, 1,000 with the four matches of a probe in one group (912 before `12ce7a9`, run bench-1) | bench `+test=workload` |
| Pairs delivered per 1,000 cycles (workload) | at least 3,960 | 4,000 and 4,000 (3,160 with the matches in one group before `12ce7a9`) | bench `+test=workload` |
| First pair after acceptance, uncontended | at most 32 cycles | 32 worst | bench assertion, every run |
| Setup and hold slack, lane | not negative | setup +34.3 ps SS, hold +6.2 ps FF (lane-route-6) | lane-signoff-11 |
| Setup and hold slack, top | not negative | setup +15.9 ps SS, hold +3.9 ps FF (+18.9 ps SS), in both modes; +15.9 ps extracted before the ECO's 21 threshold swaps (top-route-13) | top-signoff-15 |
| Flat timing of the hierarchy | not negative | func: setup +15.9 ps SS, +134.4 ps FF; hold +18.9 ps SS, +3.9 ps FF; shift: passes at both corners (-33.5 ps func setup at SS with the lane pin offset before, top-route-12) | top-route-13, `flat-timing` |
| Skew within a lane | at most 80 ps | 69.4 ps at SS, 54.5 ps at FF (47.2 and 35.7 ps before the pair buffer, lane-route-4) | lane-route-6, `measure-lane` |
| Skew across the hierarchy | at most 100 ps | `clk` 81.8 ps SS (74.3 FF), `ring_clk` 79.0 ps SS (61.3 FF); 133.0 ps on `clk` at SS with the lane pin offset before (top-route-12) | top-route-13, `measure-top` |
| SLVT share | at most 35% | lane 26.9%, top 21.1%, hierarchy 25.6% | top-route-13, `measure-top` |
| Clock slew | at most 60 ps | both levels pass; the top's worst 36.3 ps | lane-signoff-11, top-signoff-15 |
| Signal slew | at most 320 ps | both levels pass; the top's worst 261.7 ps at SS | lane-signoff-11, top-signoff-15 |
| Static IR drop, lane | at most 0.6% | 0.369% | lane-signoff-11 |
| Static IR drop, top | at most 1.8% | 1.665% VDD, 1.703% VSS; with the lane 2.1%, 2.6% at 1.25 times the virus power (limit 3%) | top-signoff-15 |
| Virus power | | lane 64.5 mW; top 541.9 mW on the workload at TT with each lane at its own figure | lane-signoff-11, top-signoff-15 |
| Router markers, DRC, LVS | none; kit decks | lane no marker, deck clean on 41 of 203 windows, LVS clean; top no router violation and LVS clean, deck on 794 of 3,969 windows drawn at random: only M4.W.3, 47,513 markers, all over the lanes' empty SRAM cells (tool row; `drc-nested-macros`: 0 outside) | lane-signoff-11, top-signoff-15 |
| Lines and branches covered | at least 90% | lane 100%, top 99.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 20, top 30 and 20 | signoff mutants |
| Scan shift, every chain at 100 MHz | passes | passes on both levels, all chains (top-route-13) | `scan-sim-lane`, `scan-sim-top` |
| No control output unknown after reset | passes | passes (top-route-13) | four-state reset simulation |
| Lane utilization at the start | 54%, within one point | **miss:** 56.2% at the floorplan (53.7% before the compaction's pair buffer, release-2); row `bje_lane_start_utilization` in `signoff/pending` | lane-route-6, floorplan check (`lane-check`) |
| Die area | lane at most 17,900 um2, top at most 388,400 um2 | lane 17,871 um2 (62.208 x 287.28 um, frozen), top 623.16 um square | sign-off goals |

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
that cause (12 on top-route-9, 8 on top-route-10, 21 on top-route-11 and
29 with the input margin below on top-eco-6, 21 on top-route-13). The
ECO stage chooses its swaps with a margin of 27 ps on the `clk` inputs, a
figure read off one run (top-route-11), rather than bringing the block's
mean clock arrival and the top's together (review row 30); the lane pin
offset of 245 ps was set from one run's shift of the lane's latest
registers (top-route-12) and was not tried at other values. The hold
margin at FF is +3.9 ps at sign-off (top-signoff-15) and +3.9 ps flat,
and the paths out of the lanes keep +15.6 ps flat at FF, down from +39.5
ps with the offset before. The skew within a lane rose from 47.2 to 69.4
ps at SS with the pair buffer's six clock gates, and its cause was not
traced (lane-route-6). The synchronous reset reaches the eight route blocks from
one register in the hub (+4.5 ps on top-route-9 after the first swaps,
118 ps after lane 7's route registers there; not read again on
top-route-11). The top's placement now repeats
from build to build (top-place-15, top-place-16). The select's rank adders stand in the middle of the band under
the merge's storage (review row 24). The band's gates are held in their
columns by a script that finds them by their reach to one bit's
registers; a different synthesis could change which gates it holds. The
top's DRC judges the lanes' SRAM footprints, where the lane's own
sign-off sees black boxes (review row 26).

## Release 1.0

Release 1.0 carries the RTL before `12ce7a9`, without the three mends
above, and its layout is not that of the present tree: the lane was sized
from its synthesis and the `clk` lane pin offset was 200 ps. Its scripts
run at `82dc66b`, which rebuilds it.

Release 1.0 is commit `82dc66b`, built with `make signoff` in a clean
clone with an empty `build/` and an empty home (run release-2,
`runs/release-2.rst`). The clone was first built through the lane and the
top's placement at commit `ce57aa2`, whose inputs for those stages are
the same, then checked out at `472dcc2` for `make signoff` from the
clock tree on (top-route-11), and at `82dc66b` for `make signoff` again,
which rebuilt the ECO and final stages and ran every check. **Release 1.0
is not signed off:** the top's verdict is SIGNOFF OPEN.

- Lane: SIGNOFF PASS (lane-signoff-8), and SIGNOFF PASS at the release
  bars (`signoff run --release`, lane-signoff-9); `scan-sim-lane` and
  `measure-lane` pass.
- Top: SIGNOFF OPEN (top-signoff-13), 28 checks passed; open: drc, the
  M4.W.3 `tool:` row, for which `drc-nested-macros` stands in and passes
  (every marker over the lanes' SRAMs).
- The project's own scripts: every step of `make signoff` passes.
- `signoff run --release` was not run at the top, where the open tool
  row fails it by definition.

The first build of release 1.0 (commit `ac30c50`, run release-1, with the
clock structure before) routed clean but its top sign-off did not finish,
and its skew across the hierarchy (115.3 and 337.8 ps) and flat setup
(-2.0 ps) missed.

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
`tests/cases/findings/`; the floorplan check holds the lane's start to
54% utilization within one point, and accepts the lane's 56.2% only as the
miss that `signoff/pending` lists, at that figure), the top placed against
the placed lane's views,
and `signoff run --early` at both levels. The top's netlist, database,
floorplan and pin placement are built against the lane's floorplan views
while the lane is placed (the same databases byte for byte as against the
placed views, run top-place-16); Yosys reads the lane's Liberty for its
pins alone. `CI_CORES` (12 by default) bounds its
threads: the flow takes four, the work beside it one, and the two levels'
source checks, side by side, the rest; once the top is placed, its checks
take what the source checks leave.

`build/` is meant to be a link to a cache folder; every stage reruns when the
content of its inputs changes.
