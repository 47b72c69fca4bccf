#!/usr/bin/env bash
# Flat timing of harq_buffer with its slices at gate level, in laypnr
# Usage: tools/flat_timing.sh                 routed top and slice, every mode and corner
#        tools/flat_timing.sh --development   placed top (or TOP_NETLIST) without parasitics; never a pass
#        tools/flat_timing.sh --selftest      bad inputs of tests/flat/cases.txt must fail
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
threads=${THREADS:-2}
laypnr=${LAYPNR:-/usr/local/bin/laypnr}
session_timeout=${FLAT_TIMEOUT_S:-900}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
export PLATFORM_DIR=${PLATFORM_DIR:-$root/build/kit/asap7}

slice_netlist=${SLICE_NETLIST:-build/flow/harq_slice/final.v}
slice_spef=${SLICE_SPEF:-build/flow/harq_slice/views/harq_slice.spef}
top_netlist=${TOP_NETLIST:-build/flow/harq_buffer/final.v}
top_spef=${TOP_SPEF:-build/flow/harq_buffer/final.spef}
top_results=${TOP_RESULTS:-build/flow/harq_buffer/results/asap7/harq_buffer/base}

# Warnings that a clean run gives. Any other fails the run, since it tells of a
# netlist, SPEF or constraint that does not match the design.
#   LPN-0068  no LEF is read: the design is linked for timing only
#   STA-3366  nets without parasitics; the script itself holds every loaded net to its SPEF
# In development the top has no SPEF, so its nets into the slices are joined
# only in part (STA-3192), and its netlist may lag the constraints (STA-0366).
allowed_warnings="LPN-0068 STA-3366"
development_warnings="STA-3192 STA-0366"

# Figures of each mode and corner, and the reasons for failing
declare -A figure
failures=()

fail() {
  failures+=("$*")
  echo "FAIL $*"
}

# One session of laypnr for one mode and corner
time_session() {
  local mode=$1 corner=$2 top_spef=$3 dir=$4 development=$5
  local key="$mode $corner" log=$dir/$mode-$corner/session.log
  mkdir -p "$dir/$mode-$corner"
  local start status
  start=$(date +%s.%N)
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS=$dir/$mode-$corner FLAT_SDC=constraints/harq_buffer_$mode.sdc \
    FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_SPEF=$slice_spef FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
    timeout "$session_timeout" "$laypnr" -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
  status=$?
  figure[$key,seconds]=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.0f", end - start }')
  echo "$mode $corner: laypnr exit $status after ${figure[$key,seconds]} s ($log)"

  if [ $status -eq 124 ]; then
    fail "$key: timed out after $session_timeout s"
    return
  fi
  grep -E '^flat: (annotation|linked)' "$log"
  if grep -q '^flat: FAIL' "$log"; then
    fail "$key: $(grep -m1 '^flat: FAIL' "$log" | sed 's/^flat: FAIL //')"
    return
  fi
  if [ $status -ne 0 ]; then
    fail "$key: laypnr exit $status: $(grep -m1 -E '^\[ERROR|^Error' "$log" || tail -n 1 "$log")"
    return
  fi
  if grep -q -E '^\[ERROR|^Error' "$log"; then
    fail "$key: $(grep -m1 -E '^\[ERROR|^Error' "$log")"
  fi

  local allowed=$allowed_warnings warning id
  [ "$development" = 1 ] && allowed="$allowed $development_warnings"
  while read -r warning; do
    id=$(echo "$warning" | sed -E 's/^\[WARNING ([A-Z]+-[0-9]+)\].*/\1/')
    if [[ " $allowed " != *" $id "* ]]; then
      fail "$key: $warning ($(grep -c -F "[WARNING $id]" "$log") such warnings)"
    fi
  done < <(grep '^\[WARNING' "$log" | sort -u -t] -k1,1)
  if [ "$development" = 1 ] && grep -q 'WARNING STA-0366' "$log"; then
    figure[$key,note]="$(grep -c 'WARNING STA-0366' "$log") constraint objects not found"
  fi

  local name pattern value
  for name in setup_wns setup_tns hold_wns hold_tns endpoints; do
    case $name in
      setup_wns) pattern='^worst slack max ' ;;
      setup_tns) pattern='^tns max ' ;;
      hold_wns) pattern='^worst slack min ' ;;
      hold_tns) pattern='^tns min ' ;;
      endpoints) pattern='^flat: endpoints ' ;;
    esac
    value=$(grep -E "$pattern" "$log" | sed -E "s/$pattern//")
    if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      fail "$key: no readable $name in the report ('$value')"
      return
    fi
    figure[$key,$name]=$value
  done
  grep -q "^flat: done $mode $corner\$" "$log" || fail "$key: the session did not reach its end"
  grep -q '^ time 1ps$' "$log" || fail "$key: times are not in ps"
  if [ "${figure[$key,endpoints]}" -eq 0 ]; then
    fail "$key: no endpoint is timed"
  fi

  local side
  for side in setup hold; do
    figure[$key,${side}_path]=$(worst_path "$dir/$mode-$corner/${side}_paths.rpt") \
      || fail "$key: no worst $side path in $dir/$mode-$corner/${side}_paths.rpt"
    if awk -v slack="${figure[$key,${side}_wns]}" 'BEGIN { exit !(slack < 0) }'; then
      if [ "$development" = 1 ]; then
        echo "$key: $side slack ${figure[$key,${side}_wns]} ps, not judged in development"
      else
        fail "$key: $side slack ${figure[$key,${side}_wns]} ps, TNS ${figure[$key,${side}_tns]} ps"
      fi
    fi
  done
}

# The path of least slack among the groups' worst paths: start, end and slack
worst_path() {
  awk '
    /^Startpoint: / { start = $2 }
    /^Endpoint: / { end = $2 }
    /slack \((MET|VIOLATED)\)/ {
      if (!found || $1 + 0 < best) { best = $1 + 0; line = start " -> " end ", slack " $1 }
      found = 1
    }
    END { if (!found) exit 1; print line }
  ' "$1"
}

# Every mode and corner, then the table; exit 0 pass, 1 fail, 3 development
run_check() {
  local dir=$1 development=$2
  local summary=$dir/summary.txt
  rm -rf "$dir"
  mkdir -p "$dir"
  figure=()
  failures=()

  local session_top_spef=$top_spef
  [ "$development" = 1 ] && session_top_spef=""
  local file
  for file in "$slice_netlist" "$slice_spef" "$top_netlist" $session_top_spef; do
    [ -s "$file" ] || fail "missing input $file"
  done

  local mode corner
  if [ ${#failures[@]} -eq 0 ]; then
    for mode in $modes; do
      for corner in $corners; do
        time_session "$mode" "$corner" "$session_top_spef" "$dir" "$development"
      done
    done
  fi

  {
    if [ "$development" = 1 ]; then
      echo "DEVELOPMENT RUN: the top's own wires carry no parasitics, so these figures are not the flat timing check."
      echo
    fi
    echo "Flat timing of harq_buffer with u_slice0 to u_slice7 at gate level (ps)"
    echo "top: $top_netlist, SPEF ${session_top_spef:-none}"
    echo "slice: $slice_netlist, SPEF $slice_spef"
    echo
    printf '%-6s %-6s %10s %14s %10s %14s %10s %8s\n' mode corner setup_wns setup_tns hold_wns hold_tns endpoints seconds
    for mode in $modes; do
      for corner in $corners; do
        local key="$mode $corner"
        printf '%-6s %-6s %10s %14s %10s %14s %10s %8s\n' "$mode" "$corner" "${figure[$key,setup_wns]:--}" \
          "${figure[$key,setup_tns]:--}" "${figure[$key,hold_wns]:--}" "${figure[$key,hold_tns]:--}" \
          "${figure[$key,endpoints]:--}" "${figure[$key,seconds]:--}"
      done
    done
    echo
    echo "Worst paths"
    for mode in $modes; do
      for corner in $corners; do
        local key="$mode $corner"
        echo "$mode $corner setup: ${figure[$key,setup_path]:-none}"
        echo "$mode $corner hold:  ${figure[$key,hold_path]:-none}"
        [ -z "${figure[$key,note]:-}" ] || echo "$mode $corner note:  ${figure[$key,note]}"
      done
    done
    echo
    local reason
    for reason in "${failures[@]}"; do
      echo "FAIL $reason"
    done
    if [ ${#failures[@]} -gt 0 ]; then
      echo "FLAT TIMING FAIL"
    elif [ "$development" = 1 ]; then
      echo "FLAT TIMING DEVELOPMENT RUN: NO VERDICT"
    else
      echo "FLAT TIMING PASS"
    fi
  } > "$summary"
  echo
  cat "$summary"

  if [ ${#failures[@]} -gt 0 ]; then
    return 1
  elif [ "$development" = 1 ]; then
    return 3
  fi
  return 0
}

# Netlist of the placed top, since the top has no routed one yet
write_placed_netlist() {
  local netlist=$1
  [ -f "$top_results/3_place.odb" ] || { echo "FAIL no placed top database $top_results/3_place.odb"; return 1; }
  RESULTS=$top_results NETLIST=$netlist \
    "$laypnr" -threads "$threads" -exit flow/write_netlist.tcl > "${netlist%.v}.log" 2>&1
  [ -s "$netlist" ] || { echo "FAIL laypnr wrote no netlist of $top_results/3_place.odb (${netlist%.v}.log)"; return 1; }
}

# Bad inputs: each case spoils one input (a variable of this script) in a copy
# and must fail with its message. The case named clean spoils nothing.
selftest() {
  local dir=build/flat/selftest
  local passed=0 failed=0 name setting expected variable value original log status
  rm -rf "$dir"
  mkdir -p "$dir"
  write_placed_netlist "$dir/harq_buffer_placed.v" || return 1
  while read -r name setting expected; do
    [ -z "$name" ] || [ "${name:0:1}" = "#" ] && continue
    variable=${setting%%=*}
    value=${setting#*=}
    mkdir -p "$dir/$name"
    case $value in
      @missing)
        value=$dir/$name/missing ;;
      @truncated)
        value=$dir/$name/truncated.spef
        awk '/^\*D_NET/ { nets++ } nets <= 1000' "$slice_spef" > "$value" ;;
      @slice_spef)
        value=$slice_spef ;;
      *.sed)
        original=${!variable}
        sed -f "$value" "$original" > "$dir/$name/spoiled.${original##*.}"
        value=$dir/$name/spoiled.${original##*.}
        if cmp -s "$original" "$value"; then
          echo "FAIL $name: $setting changed nothing"
          failed=$((failed + 1))
          continue
        fi ;;
    esac
    log=$dir/$name/run.log
    (
      printf -v "$variable" '%s' "$value"
      modes=func
      corners=slow
      top_netlist=$dir/harq_buffer_placed.v
      if [ "$variable" = top_spef ]; then
        run_check "$dir/$name/run" 0
      else
        run_check "$dir/$name/run" 1
      fi
    ) > "$log" 2>&1
    status=$?
    if [ "$name" = clean ] && [ $status -eq 3 ] && grep -q -- "$expected" "$log"; then
      echo "pass $name: the unspoiled inputs reach the end of a development run"
      passed=$((passed + 1))
    elif [ "$name" != clean ] && [ $status -eq 1 ] && grep -q -- "$expected" "$log"; then
      echo "pass $name: $(grep -m1 -- "$expected" "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL $name: exit $status without '$expected' ($log)"
      failed=$((failed + 1))
    fi
  done < tests/flat/cases.txt
  echo "selftest: $passed passed, $failed failed"
  [ $failed -eq 0 ]
}

case ${1:-} in
  "")
    rm -f build/flat/summary.txt
    run_check build/flat/signoff 0
    status=$?
    cp build/flat/signoff/summary.txt build/flat/summary.txt
    exit $status ;;
  --development)
    rm -rf build/flat/development
    mkdir -p build/flat
    if [ -z "${TOP_NETLIST:-}" ]; then
      write_placed_netlist build/flat/harq_buffer_placed.v || exit 1
      top_netlist=build/flat/harq_buffer_placed.v
    fi
    run_check build/flat/development 1 ;;
  --selftest)
    selftest ;;
  *)
    sed -n '2,5p' "$0"
    exit 2 ;;
esac
