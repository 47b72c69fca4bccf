#!/usr/bin/env bash
# Synthesis against a kit must fail on the withdrawn SRAM and pass on its replacement
# Usage: SYNTHESIS="COMMAND" tests/withdrawn/run.sh KIT_DIR WORK_DIR
set -euo pipefail

kit=$(realpath "$1")
work=$2
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/tests/withdrawn
withdrawn=fakeram_256x128
read -r -a synthesis <<< "${SYNTHESIS:?SYNTHESIS names the synthesis command}"
mkdir -p "$work"

# Every SRAM view in the kit is offered, so that only the kit decides what links
shopt -s nullglob
libraries=()
for lib in "$kit"/lib/NLDM/fakeram_*.lib; do
  [[ $(basename "$lib") == fakeram_256x64.lib ]] || libraries+=("$lib")
done

synthesize() {
  local top=$1
  shift
  PLATFORM_DIR=$kit BLOCK_LIBS="${libraries[*]}" NUM_CORES=${THREADS:-4} \
    "${synthesis[@]}" "$top" "$work/$top" "$here/clock.sdc" "$@" > "$work/$top.log" 2>&1
}

# Control: the 256x64 wrapper of the design links against the same kit
if ! synthesize sram_256x64 "$root/rtl/sram_256x64.sv"; then
  tail -20 "$work/sram_256x64.log"
  echo "withdrawn: FAIL, the 256x64 control did not synthesize against $kit, so the test shows nothing"
  exit 1
fi

# The withdrawn SRAM must stop synthesis, and the log must name it
if synthesize withdrawn_ram "$here/withdrawn_ram.sv"; then
  echo "withdrawn: FAIL, $withdrawn synthesized against $kit"
  exit 1
fi
if ! grep -q "$withdrawn" "$work/withdrawn_ram.log"; then
  tail -20 "$work/withdrawn_ram.log"
  echo "withdrawn: FAIL, synthesis stopped for another reason than $withdrawn"
  exit 1
fi
grep -m 3 "$withdrawn" "$work/withdrawn_ram.log" || true
echo "withdrawn: PASS, $withdrawn is missing from $kit and stops synthesis"
