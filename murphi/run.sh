#!/bin/sh
# Check the Murphi models with rumur
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/murphi"
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found: install the Debian package rumur" >&2
  exit 1
fi
mkdir -p "$work"

# Sizes of the aligned burst: eight rows 64 words apart landing in one
# bank, 16-lane words, no environment stalls, one path per scenario.
burst() {
  sed -e 's/^  ROWS: .*/  ROWS: 8;/' \
      -e 's/^  BANKS: .*/  BANKS: 8;/' \
      -e 's/^  BANK_WORDS: .*/  BANK_WORDS: 64;/' \
      -e 's/^  LANES: .*/  LANES: 16;/' \
      -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 8;/' \
      -e 's/^  MAX_ROW_LLRS: .*/  MAX_ROW_LLRS: 160;/' \
      -e 's/^  MAX_LOAD_WORDS: .*/  MAX_LOAD_WORDS: 64;/' \
      -e 's/^  SCENARIO_FIRST: .*/  SCENARIO_FIRST: 10;/' \
      -e 's/^  SCENARIO_LAST: .*/  SCENARIO_LAST: 12;/' \
      -e 's/^  ENVIRONMENT_STALLS: .*/  ENVIRONMENT_STALLS: false;/' \
      -e 's/^  TRACK_WINDOW: .*/  TRACK_WINDOW: true;/' \
      -e "s/^  COMBINE_CYCLES: .*/  COMBINE_CYCLES: $1;/" \
      -e '/^cover /,/;$/d' \
      "$root/murphi/bank_rmw.m"
}

# The burst states are about 9 kB each. The seen set is sized so that it
# never grows, because growing it with states this large crashed the
# verifier of rumur 2025.02.02.
check() {
  name=$1
  model=$2
  shift 2
  echo "== $name"
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --value-type int32_t "$@" --output "$work/$name.c" "$model"
  gcc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c"
  status=0
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, over $limit s" >&2
    return 1
  fi
  grep -E '^scenario|llr_accept_min16|cover|states,' "$work/$name.log" || true
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$name.log"; then
    echo "$name: FAIL, see $work/$name.log" >&2
    return 1
  fi
  echo "$name: PASS"
}

# The life cycle runs twice: one codeword reusing its process (the file's
# own script), and both codewords with one transport block each. After a
# core reset every process restarts with new data, so the second script
# has no load after a reset and its cover point for one is left out. It
# takes one core reset, because two ran past five minutes.
pair() {
  sed -e 's/^  CW0_LENGTH: .*/  CW0_LENGTH: 1;/' \
      -e 's/^  CW1_LENGTH: .*/  CW1_LENGTH: 1;/' \
      -e 's/^  MAX_RESETS: .*/  MAX_RESETS: 1;/' \
      -e '/^cover "retransmission loads after a core reset"/,/;$/d' \
      "$root/murphi/slice_lifecycle.m"
}

failed=0
check slice_lifecycle "$root/murphi/slice_lifecycle.m" || failed=1
pair >"$work/slice_lifecycle_pair.m"
check slice_lifecycle_pair "$work/slice_lifecycle_pair.m" || failed=1
check bank_rmw "$root/murphi/bank_rmw.m" || failed=1
burst 1 >"$work/bank_rmw_burst16.m"
check bank_rmw_burst16 "$work/bank_rmw_burst16.m" --set-capacity 2000000000 || failed=1
burst 2 >"$work/bank_rmw_burst8.m"
check bank_rmw_burst8 "$work/bank_rmw_burst8.m" --set-capacity 2000000000 || failed=1

if [ "$failed" -ne 0 ]; then
  echo "MODEL FAIL"
  exit 1
fi
echo "MODEL PASS"
