#!/usr/bin/env bash
# Four-state simulation of the top from power-up: every run named here must end
# in BENCH PASS with no control output unknown after reset (the bench's reset
# monitor compares with !== and fails on x).
# Usage: tools/fourstate.sh OUT_DIR [RTL_OVERRIDE_DIR]
# RTL_OVERRIDE_DIR holds replacement RTL files by name, for the check's own
# failing case.
set -euo pipefail

out=$1
override=${2:-}
runs=(reset_both apb)
mkdir -p "$out"

python3 - "$override" > "$out/files.f" <<'PY'
import json, os, sys
override = sys.argv[1]
design = json.load(open("designs/harq_buffer.json"))
for name in open("tb/models.f").read().split():
    print(name)
for name in design["files"]:
    replacement = os.path.join(override, os.path.basename(name)) if override else ""
    print(replacement if replacement and os.path.exists(replacement) else name)
for name in design["bench"]["files"]:
    print(name)
PY

failed=0
for run in "${runs[@]}"; do
  log="$out/$run.log"
  status=0
  timeout 900 poppy sim -f "$out/files.f" --top harq_tb --seed 1 --threads 4 --build-threads 4 \
    --cache "$out/cache" +test=$run +seed=1 +period_ns=0.943 > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    echo "FAIL $run: simulator exit $status ($log)"
    failed=$((failed + 1))
    continue
  fi
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass $run"
  else
    echo "FAIL $run: ${last:-no BENCH line} ($log)"
    failed=$((failed + 1))
  fi
done

echo "fourstate: $(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
