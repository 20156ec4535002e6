#!/usr/bin/env bash
# Writes the short excerpt of build/timing that runs/ keeps after 'make timing':
# the summary, then for each level in func at SS and FF the endpoint
# histogram and the ten worst setup and hold paths as 'start -> end: slack'.
# usage: scripts/views/timing_excerpt.sh 'RUN DESCRIPTION' > runs/NAME.txt
set -euo pipefail
[ $# -eq 1 ] || { echo "usage: $0 'RUN DESCRIPTION'" >&2; exit 2; }
dir=build/timing
[ -f $dir/summary.txt ] || { echo "$0: $dir/summary.txt is missing" >&2; exit 1; }
echo "Excerpt of build/timing after 'make timing' on $1."
echo "Made by scripts/views/timing_excerpt.sh from build/timing. Slack in ps."
echo
cat $dir/summary.txt
worst() {
  awk '/^Startpoint:/ {start = $2} /^Endpoint:/ {end = $2}
       /slack \((MET|VIOLATED)\)/ {printf "  %s -> %s: %s\n", start, end, $1; if (++n == 10) exit}' "$1"
}
for level in lane top flat; do
  for corner in ss ff; do
    run=$dir/$level/func_$corner
    for file in histogram.txt setup.rpt hold.rpt; do
      [ -f $run/$file ] || { echo "$0: $run/$file is missing" >&2; exit 1; }
    done
    echo
    cat $run/histogram.txt
    echo "ten worst setup paths, $level func $corner:"
    worst $run/setup.rpt
    echo "ten worst hold paths, $level func $corner:"
    worst $run/hold.rpt
  done
done
