#!/usr/bin/env bash
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$scripts/../.." && pwd)
work=$SCAN_WORK
report=$SCAN_REPORT
start=$SECONDS

mkdir -p "$work" "$(dirname "$report")"
rm -rf "$report" "$work"/*.json "$work"/*.svh "$work"/sim.log "$work"/scan.vvp "$work"/obj
trap 'echo "error: stopped at line $LINENO of $0, see $work" >> "$report"; echo "result: FAIL" >> "$report"' ERR

models=("$project/sim/cells/ICGx1_ASAP7_75t_R.sv" "$project"/sim/macros/*.sv)
model_arguments=()
provided_arguments=()
for model in "${models[@]}"; do
  model_arguments+=(--models "$model")
  provided_arguments+=(--provided "$model")
done

# netlists from the databases
SIM_ODB=$SCAN_LANE_ODB SIM_NETLIST=$work/bje_lane.v \
  openroad -exit -no_init -no_splash -threads 1 "$scripts/write_netlist.tcl" > "$work/netlist_lane.log" 2>&1
netlists=("$work/bje_lane.v")
source_text=$SCAN_LANE_ODB
if [ "$SCAN_LEVEL" = top ]; then
  SIM_ODB=$SCAN_TOP_ODB SIM_NETLIST=$work/bje_top.v \
    openroad -exit -no_init -no_splash -threads 1 "$scripts/write_netlist.tcl" > "$work/netlist_top.log" 2>&1
  netlists+=("$work/bje_top.v")
  source_text="$SCAN_TOP_ODB, lanes from $SCAN_LANE_ODB"
fi
for file in "${netlists[@]}"; do
  test -s "$file"
done

# cell models
netlist_arguments=()
for file in "${netlists[@]}"; do
  netlist_arguments+=(--netlist "$file")
done
python3 "$scripts/asap7_cells.py" "${netlist_arguments[@]}" "${provided_arguments[@]}" --output "$work/cells.v"

# chains, the lane's first because the top passes through it
traced=1
python3 "$scripts/scan_chains.py" --netlist "$work/bje_lane.v" --top bje_lane \
  --chains "$SCAN_LANE_CHAINS" --clocks "clk ring_clk" "${model_arguments[@]}" \
  --json "$work/lane_chains.json" --bench "$work/lane_bench.svh" | tee "$work/trace.log" || traced=0
chains=$work/lane_chains.json
bench=$work/lane_bench.svh
top=bje_lane
if [ "$SCAN_LEVEL" = top ] && [ $traced = 1 ]; then
  python3 "$scripts/scan_chains.py" --netlist "$work/bje_top.v" --top bje_top \
    --chains "$SCAN_TOP_CHAINS" --clocks "clk ring_clk" "${model_arguments[@]}" \
    --block "bje_lane=$work/bje_lane.v=$work/lane_chains.json" \
    --json "$work/top_chains.json" --bench "$work/top_bench.svh" | tee -a "$work/trace.log" || traced=0
  chains=$work/top_chains.json
  bench=$work/top_bench.svh
  top=bje_top
fi

# shift
sources=("$scripts/scan_bench.sv" "$scripts/macro_fault_free_pkg.sv" "${netlists[@]}" "$work/cells.v" "${models[@]}")
if [ $traced = 1 ]; then
  cp "$bench" "$work/scan_bench.svh"
  case $SCAN_SIMULATOR in
    icarus)
      iverilog -g2012 -o "$work/scan.vvp" -I "$work" -s scan_bench "${sources[@]}" > "$work/build.log" 2>&1
      vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1 || true
      ;;
    verilator)
      # The lane is compiled once rather than inlined eight times into the top.
      printf '`verilator_config\nno_inline -module "bje_lane"\n' > "$work/scan.vlt"
      verilator --binary --timing -O2 --x-assign fast --x-initial fast --threads 1 -j "$SIM_CORES" \
        -Wno-fatal -Wno-lint -Wno-style --top-module scan_bench -I"$work" -Mdir "$work/obj" \
        "$work/scan.vlt" "${sources[@]}" > "$work/build.log" 2>&1
      "$work/obj/Vscan_bench" > "$work/sim.log" 2>&1 || true
      ;;
    *)
      echo "scan_sim: unknown simulator $SCAN_SIMULATOR" >&2
      exit 1
      ;;
  esac
fi

trap - ERR
python3 "$scripts/scan_report.py" --chains "$chains" --log "$work/sim.log" \
  --title "Scan shift simulation of $top" --source "$source_text" --simulator "$SCAN_SIMULATOR" \
  --seconds $((SECONDS - start)) --output "$report"
