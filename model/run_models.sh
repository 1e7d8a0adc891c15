#!/usr/bin/env bash
# =============================================================================
# run_models.sh          Build and check the reorder Murphi models
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$out"

failures=0

# -----------------------------------------------------------------------------
# check NAME MODEL EXPECT [SED...]
#   EXPECT is "pass" or a text that the failing run must print
# -----------------------------------------------------------------------------
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$out/$name.m"
  local log="$out/$name.log"

  cp "$root/model/$model" "$source"
  for edit in "$@"; do
    sed -i "$edit" "$source"
  done
  if [ "$#" -gt 0 ] && cmp -s "$root/model/$model" "$source"; then
    echo "FAIL $name: switch edit matched nothing"
    failures=$((failures + 1))
    return
  fi

  rumur --threads "$threads" --deadlock-detection stuttering \
        --output "$out/$name.c" "$source"
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start end status
  start=$(date +%s)
  status=0
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  end=$(date +%s)

  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $states in $((end - start)) s"
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for\|violated' "$log" | tr -s '\t\n' '  ')"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS $name: fails as expected ($expect) in $((end - start)) s"
    else
      echo "FAIL $name: expected a failure with '$expect'"
      failures=$((failures + 1))
    fi
  fi
}

# -----------------------------------------------------------------------------
# Models as specified, then each rule switched off once
# -----------------------------------------------------------------------------

check messages          reorder_messages.m pass
check pipeline          reorder_pipeline.m pass

check messages_far_drop reorder_messages.m "packet dropped after the network settled" \
      's/FAR_MOVES_WINDOW : true;/FAR_MOVES_WINDOW : false;/'
check messages_no_gap   reorder_messages.m "deadlock" \
      's/LOST_GAP_RULE    : true;/LOST_GAP_RULE    : false;/'
check pipeline_position reorder_pipeline.m "stored slots point at their entries\" failed" \
      's/SLOTS_BY_ID    : true;/SLOTS_BY_ID    : false;/'
check pipeline_no_gap   reorder_pipeline.m "deadlock" \
      's/LOST_GAP_RULE  : true;/LOST_GAP_RULE  : false;/'

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL ($failures)"
  exit 1
fi
echo "MODEL PASS"
