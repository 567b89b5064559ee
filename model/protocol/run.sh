#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
only=${1:-}
mkdir -p "$build"

command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
command -v cc >/dev/null || { echo "no C compiler"; exit 1; }

passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  if [ -n "$only" ] && [[ "$name" != $only ]]; then
    return
  fi

  local source=$build/$name.m
  cp "$here/$model" "$source"
  local setting
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    grep -q "^  $constant : " "$source" || { echo "$name: no constant $constant"; failed=$((failed+1)); return; }
    sed -i "s/^\(  $constant : \)[^;]*;/\1$value;/" "$source"
  done

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
       --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: build error, see $build/$name.rumur.log and $build/$name.cc.log"
    failed=$((failed+1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)
  local reason
  reason=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//; s/ [^ ]*[0-9]: / /')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=$((failed+1))
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name: no error, $states in $seconds s"
    passed=$((passed+1))
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q 'error(s) found' "$build/$name.log"; then
    echo "PASS $name: error found as intended ($reason) in $seconds s"
    passed=$((passed+1))
  else
    echo "FAIL $name: expected $expect, exit $status ${reason:-} (see $build/$name.log)"
    failed=$((failed+1))
  fi
}

# DESIGNS
check handoff_one_session handoff.m pass NSESSION=1
check handoff_two_sessions handoff.m pass NSESSION=2
check handoff_clear handoff.m pass NSESSION=1 ALLOW_CLEAR=1

# BROKEN VARIANTS
# Each flips one design switch and must fail, so a model that checks nothing is noticed.
check handoff_link_any handoff.m fail LINK_YOUNGEST=0
check handoff_gate_per_half handoff.m fail GATE_PER_JOB=0
check handoff_gate_at_head handoff.m fail NSESSION=2 GATE_CONTINUOUS=0
check handoff_fence_early handoff.m fail FENCE_SLIP=-1
check handoff_fence_late handoff.m fail FENCE_SLIP=1
check handoff_count_narrow handoff.m fail COUNT_MOD=6 BEHIND_WINDOW=3
check handoff_window_wide handoff.m fail NSESSION=2 BEHIND_WINDOW=6
check handoff_window_narrow handoff.m fail BEHIND_WINDOW=3
check handoff_written_lag handoff.m fail NSESSION=2 SEEN_LAG=2

# PIPELINE DESIGNS
check pipeline_one_session pipeline.m pass NSESSION=1 MAXJOBS=10
check pipeline_one_bank pipeline.m pass NSESSION=2 NBANK=1 MAXJOBS=6
check pipeline_two_banks pipeline.m pass NSESSION=3 NBANK=2 MAXJOBS=5

# PIPELINE BROKEN VARIANTS
check pipeline_no_dispatch_compare pipeline.m fail MAXJOBS=3 DISPATCH_COMPARE=0
check pipeline_read_beside_write pipeline.m fail MAXJOBS=3 READ_WAITS_FOR_WRITE=0
check pipeline_write_at_dispatch pipeline.m fail MAXJOBS=3 WRITE_SKIPS_DISPATCH=0
check pipeline_link_to_write pipeline.m fail MAXJOBS=3 LINK_TO_WRITE=1
check pipeline_youngest_kept pipeline.m fail MAXJOBS=3 YOUNGEST_TAKEOVER=0
check pipeline_no_read_retry pipeline.m fail MAXJOBS=3 WAITING_READS=0

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
