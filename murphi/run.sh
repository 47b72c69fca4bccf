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
      -e 's/^  DIRECT_WAIT_LIMIT: .*/  DIRECT_WAIT_LIMIT: 255;/' \
      -e 's/^  SCENARIO_FIRST: .*/  SCENARIO_FIRST: 10;/' \
      -e 's/^  SCENARIO_LAST: .*/  SCENARIO_LAST: 12;/' \
      -e 's/^  ENVIRONMENT_STALLS: .*/  ENVIRONMENT_STALLS: false;/' \
      -e 's/^  TRACK_WINDOW: .*/  TRACK_WINDOW: true;/' \
      -e "s/^  COMBINE_CYCLES: .*/  COMBINE_CYCLES: $1;/" \
      -e '/^cover /,/;$/d' \
      "$root/murphi/bank_rmw.m"
}

# Generate, compile and run one model, leaving the verifier's exit code in status
run() {
  name=$1
  model=$2
  shift 2
  echo "== $name"
  status=0
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --value-type int32_t "$@" --output "$work/$name.c" "$model" || status=$?
  if [ "$status" -ne 0 ]; then
    echo "$name: FAIL, rumur could not generate the verifier" >&2
    return 1
  fi
  gcc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" || status=$?
  if [ "$status" -ne 0 ]; then
    echo "$name: FAIL, the verifier did not compile" >&2
    return 1
  fi
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, over $limit s" >&2
    return 1
  fi
}

# The burst states are about 9 kB each. The seen set is sized so that it
# never grows, because growing it with states this large crashed the
# verifier of rumur 2025.02.02.
check() {
  run "$@" || return 1
  grep -E '^scenario|llr_accept_min16|direct_writes|load_end_beat|cover|states,' "$work/$name.log" || true
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$name.log"; then
    echo "$name: FAIL, see $work/$name.log" >&2
    return 1
  fi
  echo "$name: PASS"
}

# A rule of a model turned off must make it fail, and with the error that
# the rule is there to prevent.
without() {
  source=$1
  rule=$2
  expected=$3
  shift 3
  name=$(basename "$source" .m)_without_$(echo "$rule" | tr 'A-Z' 'a-z')
  if ! grep -q "^  $rule: true;" "$source"; then
    echo "== $name"
    echo "$name: FAIL, the model has no rule $rule set to true" >&2
    return 1
  fi
  sed -e "s/^  $rule: true;/  $rule: false;/" "$source" >"$work/$name.m"
  run "$name" "$work/$name.m" "$@" || return 1
  if grep -q 'No error found' "$work/$name.log" || ! grep -qF "$expected" "$work/$name.log"; then
    echo "$name: FAIL, expected the error \"$expected\", see $work/$name.log" >&2
    return 1
  fi
  grep -E 'states,' "$work/$name.log" || true
  echo "$name: PASS, fails with \"$expected\""
}

# The life cycle runs twice: one codeword reusing its process (the file's
# own script), and both codewords with one retransmission each. The second
# script has no new data and never sends two transmissions of one block, so
# its cover points for an early end of new data and for a load held by a
# message at the port are left out. It takes one core reset; two add about
# 85 s and 1.4 million states.
pair() {
  sed -e 's/^  CW0_LENGTH: .*/  CW0_LENGTH: 1;/' \
      -e 's/^  CW1_LENGTH: .*/  CW1_LENGTH: 1;/' \
      -e 's/^  MAX_RESETS: .*/  MAX_RESETS: 1;/' \
      -e '/^cover "early end of a new-data block"/,/;$/d' \
      -e '/^cover "load held by a message still at the port"/,/;$/d' \
      "$root/murphi/slice_lifecycle.m"
}

# The drain order runs twice: the file's own script without RELEASE, and
# a release run in which pair 1 sends no new data and no retransmission,
# so that one RELEASE fits in the time. Each leaves out the cover points
# that its script cannot reach. A deadlock shows as a calm cycle that
# leaves the state as it was, so these runs detect stuttering.
drain() {
  sed -e '/^cover "abandon beat at the arbiter"/,/;$/d' "$root/murphi/drain_order.m"
}

drain_release() {
  sed -e 's/^  PAIR_ONE_NEW_DATA: true;/  PAIR_ONE_NEW_DATA: false;/' \
      -e 's/^  SCRIPT_LENGTH: .*/  SCRIPT_LENGTH: 4;/' \
      -e 's/^  MAX_RELEASES: .*/  MAX_RELEASES: 1;/' \
      -e '/^cover "two invalidates in the output stage"/,/;$/d' \
      -e '/^cover "load request held by a message at the port"/,/;$/d' \
      "$root/murphi/drain_order.m"
}

lifecycle="$root/murphi/slice_lifecycle.m"
failed=0
check slice_lifecycle "$lifecycle" || failed=1
pair >"$work/slice_lifecycle_pair.m"
check slice_lifecycle_pair "$work/slice_lifecycle_pair.m" || failed=1
without "$lifecycle" FLUSH_COUNT "dropping ended before the answers of an earlier reset" || failed=1
without "$lifecycle" NEW_DATA_AFTER_LOST_INVALIDATE "soft bits of another transport block combined" || failed=1
without "$lifecycle" LOAD_WAITS_OLDER_BLOCK "retransmission misses a drained transmission" || failed=1
without "$lifecycle" SLICE_KEPT_UNTIL_DRAINED "retransmission misses a drained transmission" || failed=1
drain >"$work/drain_order.m"
check drain_order "$work/drain_order.m" --deadlock-detection stuttering || failed=1
drain_release >"$work/drain_order_release.m"
check drain_order_release "$work/drain_order_release.m" --deadlock-detection stuttering || failed=1
without "$work/drain_order.m" ISSUED_FREES_BLOCKS "block named ahead of a block that became done earlier" \
  --deadlock-detection stuttering || failed=1
without "$work/drain_order.m" READY_BEHIND_KEEPS_AGE "block named ahead of a block that became done earlier" \
  --deadlock-detection stuttering || failed=1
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
