# Kasungu-BJE

Kasungu-BJE is a band and range join engine for a database accelerator. Build
rows arrive sorted on one AXI4-Stream and fill eight lanes of 1,024 rows; each
probe on a second stream is sent to every lane whose key range its band
touches, and the (probe ID, row ID) pairs of all matching rows leave on a
256-bit result stream, four a cycle. A lane (`bje_lane`, ten SRAM macros) is
hardened once and placed eight times in the L-shaped top (`bje_top`), which
holds dispatch, merge, the register ring and a TAP with memory BIST. The
target is ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

![bje_top placed, run top-place-4](runs/top-place-4.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); run records are in `runs/`.

## Status

The design is not signed off. RTL, testbench, constraints and the flow
through placement exist at both levels; clock trees, routing, GDS and the
whole sign-off run come next. `signoff/pending` lists every check that a
whole run fails today and why.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Probes accepted per 1,000 cycles (workload) | at least 990 | 1,000 | bench `+test=workload` on RTL |
| Pairs delivered per 1,000 cycles (workload) | at least 3,960 | 4,000 | bench `+test=workload` on RTL |
| First pair after acceptance, uncontended | at most 32 cycles | 32 worst | bench assertion, every run |
| Lane cells at first synthesis | 24,000 planned | 14,665 (10 macros) | lane-place-1 |
| Top cells at synthesis, lanes as blocks | 16,000 planned | 42,961 | top-place-4 |
| Lane setup slack at SS, placed | no worse than -50 ps | +103 ps | lane-place-2 |
| Top setup slack at SS, placed | no worse than -50 ps | +15 ps | top-place-4 |
| Lane utilization at start | 54% | 54.4% placed | lane-place-2 |
| Gaps between lanes | at most 12 um | 11.664 um, channel 11.88 um | top-place-1 |
| SLVT cells | at most 35% | lane 30.0%, top 23.0% | lane-place-2, top-place-4 |
| RTL lines and branches covered | at least 90% | 99.8% | bench, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | top 30 and 20, lane 30 and 19 | signoff mutants |
| Skew, IR drop, DRC, LVS, hold | see specification | not yet run | |

The lane's cell count is well below the plan's estimate because the comparator
array, the largest unit, is already at its planned width of four rows a cycle
(`ROWS_PER_CYCLE` = 4); smaller values would only lower the count further and
would halve the streaming rate. The top is over its estimate mainly through
the eight result FIFOs in front of the merge (eight pairs each) and the merge
itself. Neither level was padded or cut.

## Tools

- `signoff` (the installed sign-off command): the project's sign-off. Only
  SIGNOFF PASS from a whole run at both levels signs the design off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7
  platform, Verilator 5, Tcl 8.6, Python 3 with the `klayout` module for the
  layout pictures.

## Building

    make bench          # lock, design and bench checks at both levels
    make lane-place     # lane through detailed placement (build/lane)
    make lane-abstract  # lane LEF and Liberty for the top
    make top-place      # top through detailed placement (build/top_flow)
    make lane-check top-check   # floorplan and scan checks on the placed levels
    make early          # signoff --early at both levels

`bash .ci/run` is the test command: the bench and mutants at both levels, the
lane through placement with its gate and floorplan check (each also run on a
damaged input, which must fail), and `signoff run --early` at both levels.

`build/` is meant to be a link to a cache folder; every stage reruns when the
content of its inputs changes.
