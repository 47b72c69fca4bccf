#!/usr/bin/env bash
# Scan shift simulation of one level's netlist in Poppy, with netlists written by laypnr
# Usage: tools/scan_shift.sh LEVEL [OUT_DIR]
#        tools/scan_shift.sh --selftest CASE [OUT_DIR]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
threads=${THREADS:-2}
python=${PYTHON:-python3}
sim_timeout=${SCAN_SIM_TIMEOUT:-900}
kit_cells=$root/build/kit/asap7/verilog/stdcell
[ -d "$kit_cells" ] || kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

selftest=""
if [ "${1:-}" = "--selftest" ]; then
  selftest=$(realpath "$2")
  level=harq_slice
  out=${3:-build/scan/selftest}
else
  level=${1:?level: harq_slice or harq_buffer}
  out=${2:-build/scan/$level}
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)

fail() {
  echo "FAIL $level: $*"
  echo "scan_shift $level: failed after $(( $(date +%s) - start )) s"
  exit 1
}

report_of() {
  echo "$root/build/flow/$1/reports/asap7/$1/base/scan_chains.rpt"
}

# Netlist of a level: the final one when it is at least as new as the chain
# report, else one written from the placed database. A database that the flow
# is rewriting cannot be read, so that read is tried three times.
netlist_of() {
  local name=$1 final=$root/build/flow/$1/final.v
  local results=$root/build/flow/$1/results/asap7/$1/base
  if [ -f "$final" ] && [ ! "$final" -ot "$(report_of "$name")" ]; then
    echo "$final"
    return
  fi
  [ -f "$results/3_place.odb" ] || { echo "no final.v or 3_place.odb for $name" >&2; return 1; }
  local attempt
  for attempt in 1 2 3; do
    rm -f "$out/$name.v"
    if RESULTS=$results NETLIST=$out/$name.v \
        laypnr -threads "$threads" -exit "$root/flow/write_netlist.tcl" > "$out/$name.netlist.log" 2>&1 \
        && [ -s "$out/$name.v" ]; then
      echo "$out/$name.v"
      return
    fi
    [ $attempt -eq 3 ] || sleep "${SCAN_RETRY_WAIT:-180}"
  done
  echo "laypnr could not write the netlist of $name (see $out/$name.netlist.log)" >&2
  return 1
}

report=$(report_of "$level")
[ -f "$report" ] || fail "no chain report $report"
netlist=$(netlist_of "$level") || fail "no netlist"
echo "netlist: $netlist"

blocks=()
if [ "$level" = harq_buffer ]; then
  slice_report=$(report_of harq_slice)
  [ -f "$slice_report" ] || fail "no chain report $slice_report"
  slice_netlist=$(netlist_of harq_slice) || fail "no netlist of harq_slice"
  echo "block netlist: $slice_netlist"
  blocks=(--block "harq_slice=$slice_netlist,$slice_report")
fi

expect=()
if [ -n "$selftest" ]; then
  $python scripts/scan_shift.py spoil --level "$level" --netlist "$netlist" --case "$selftest" \
    --cell-models "$kit_cells" --out "$out/spoiled.v" > "$out/spoil.log" || fail "spoiling failed"
  cat "$out/spoil.log"
  netlist=$out/spoiled.v
  expect=(--expect-failing "$(tail -n 1 "$out/spoil.log")")
fi

$python scripts/scan_shift.py prepare --level "$level" --netlist "$netlist" --report "$report" \
  --design "designs/$level.json" --cell-models "$kit_cells" --model tb/models/fakeram_256x64.sv \
  "${blocks[@]}" --out "$out" || fail "harness not written"

status=0
timeout "$sim_timeout" poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  --seed 1 --threads "$threads" --build-threads "$threads" --cache "$out/cache" > "$out/sim.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$out/sim.log"
  echo "FAIL $level: simulator exit $status ($out/sim.log)"
elif grep -qiE '(^|: )(error|fatal)' "$out/sim.log"; then
  grep -iE '(^|: )(error|fatal)' "$out/sim.log" | head -n 20
  echo "FAIL $level: simulator errors ($out/sim.log)"
  status=1
fi

verdict=0
$python scripts/scan_shift.py check --out "$out" --log "$out/sim.log" "${expect[@]}" | tee "$out/result.txt" || verdict=1
echo "scan_shift $level: $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && [ $verdict -eq 0 ]
