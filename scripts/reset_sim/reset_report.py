#!/usr/bin/env python3
"""Report of the four-state reset simulation, from its log."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--seconds", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    setup = None
    results = []
    finished = False
    failures = []
    try:
        with open(arguments.log) as stream:
            for line in stream:
                if line.startswith("reset_setup "):
                    setup = line.split(" ", 1)[1].strip()
                match = re.match(r"reset_result (\w+) (control|payload) samples (\d+) unknown (\d+) first ([\d.]+)", line)
                if match:
                    results.append(match.groups())
                elif line.startswith("reset_bench done"):
                    finished = True
    except FileNotFoundError:
        failures.append(f"no simulation log in {arguments.log}")
    if not finished:
        failures.append("the simulation did not finish")

    rows = []
    for name, kind, samples, unknown, first in results:
        if kind == "control" and int(unknown):
            verdict = "FAIL"
            failures.append(f"{name} is X or Z in {unknown} of {samples} samples, first at {first} ns")
        elif kind == "control":
            verdict = "pass"
        else:
            verdict = "not judged"
        rows.append((name, kind, samples, unknown, first if int(unknown) else "-", verdict))
    if finished and not any(row[1] == "control" for row in rows):
        failures.append("no control output was checked")

    header = ("output", "kind", "samples", "X or Z", "first X (ns)", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["Four-state reset simulation of bje_top with eight bje_lane", "",
             f"source     {arguments.source}",
             "simulator  icarus, every flop starts X, clk 1 ns, ring_clk 5 ns, tck 20 ns",
             f"resets     {setup or 'unknown'}"]
    if arguments.seconds:
        lines.append(f"run time   {arguments.seconds} s")
    lines.append("")
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("")
    for failure in failures:
        lines.append(f"error: {failure}")
    lines.append(f"result: {'FAIL' if failures else 'PASS'}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
