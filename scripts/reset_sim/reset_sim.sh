#!/usr/bin/env bash
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$scripts/../.." && pwd)
work=$RESET_WORK
report=$RESET_REPORT
start=$SECONDS

mkdir -p "$work" "$(dirname "$report")"
rm -f "$report" "$work"/sim.log "$work"/reset.vvp
trap 'echo "error: stopped at line $LINENO of $0, see $work" >> "$report"; echo "result: FAIL" >> "$report"' ERR

models=("$project/sim/cells/ICGx1_ASAP7_75t_R.sv" "$project"/sim/macros/*.sv)
provided_arguments=()
for model in "${models[@]}"; do
  provided_arguments+=(--provided "$model")
done

python3 "$project/scripts/scan_shift/asap7_cells.py" --netlist "$RESET_TOP_NETLIST" --netlist "$RESET_LANE_NETLIST" \
  "${provided_arguments[@]}" --output "$work/cells.v"

iverilog -g2012 -o "$work/reset.vvp" -s reset_bench \
  "$scripts/reset_bench.sv" "$project/scripts/scan_shift/macro_fault_free_pkg.sv" \
  "$RESET_TOP_NETLIST" "$RESET_LANE_NETLIST" "$work/cells.v" "${models[@]}" > "$work/build.log" 2>&1
# shellcheck disable=SC2086
vvp -n "$work/reset.vvp" $RESET_ARGS > "$work/sim.log" 2>&1 || true

trap - ERR
python3 "$scripts/reset_report.py" --log "$work/sim.log" --source "$RESET_TOP_NETLIST, lanes from $RESET_LANE_NETLIST" \
  --seconds $((SECONDS - start)) --output "$report"
