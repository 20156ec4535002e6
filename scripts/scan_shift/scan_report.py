#!/usr/bin/env python3
"""Report of a scan shift run, from the chain trace and the simulation log."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True, help="simulation log, absent when the trace failed")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="databases that the netlists come from")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--seconds", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    trace = {"chains": [], "problems": []}
    if os.path.exists(arguments.chains):
        with open(arguments.chains) as stream:
            trace = json.load(stream)
    else:
        failures.append(f"no chain trace in {arguments.chains}")
    failures.extend(f"trace: {problem}" for problem in trace["problems"])

    results = {}
    finished = False
    if trace["chains"] and not trace["problems"]:
        if not os.path.exists(arguments.log):
            failures.append(f"no simulation log in {arguments.log}")
        else:
            with open(arguments.log) as stream:
                for line in stream:
                    match = re.match(r"scan_result chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
                    if match:
                        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                    elif line.startswith("scan_bench done"):
                        finished = True
            if not finished:
                failures.append("the simulation did not finish")

    rows = []
    for chain in trace["chains"]:
        index = chain["index"]
        result = "not simulated"
        compared = mismatches = "-"
        if index in results:
            compared, mismatches, first = results[index]
            if mismatches:
                result = f"FAIL from cycle {first}"
                failures.append(f"chain {index}: {mismatches} of {compared} bits differ, first in cycle {first}")
            elif compared < 2 * chain["length"] + 1:
                result = "FAIL, pattern too short"
                failures.append(f"chain {index}: {compared} bits compared, fewer than twice the length")
            else:
                result = "pass"
        elif finished:
            failures.append(f"chain {index}: no result in the log")
        if not chain["passed"]:
            result = "FAIL in trace"
        rows.append((str(index), str(chain["domain"]), str(chain["length"]),
                     "inverted" if chain["inverted"] else "true", str(compared), str(mismatches),
                     result, str(chain["last"])))

    header = ("chain", "domain", "length", "polarity", "compared", "mismatches", "result", "last flop")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [arguments.title, "",
             f"source     {arguments.source}",
             f"simulator  {arguments.simulator}, 10 ns on every clock, scan_en 1",
             f"scan flops {trace.get('scan_flops', '-')} in the netlist itself"]
    if arguments.seconds:
        lines.append(f"run time   {arguments.seconds} s")
    lines.append("")
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("")
    for failure in failures:
        lines.append(f"error: {failure}")
    lines.append(f"result: {'FAIL' if failures or not rows else 'PASS'}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures or not rows else 0)


if __name__ == "__main__":
    main()
