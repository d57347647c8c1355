#!/usr/bin/env bash
# ============================================================================
# run.sh    Generate, compile and run both Murphi models
# ============================================================================
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$(dirname "$model_dir")/build/model
mkdir -p "$build_dir"

failed=0

check() {
  local name=$1
  local status=0

  rumur --threads 4 --value-type int32_t --deadlock-detection stuck \
        --set-capacity 268435456 \
        --output "$build_dir/$name.c" "$model_dir/$name.m"
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

  SECONDS=0
  timeout 300 "$build_dir/$name" > "$build_dir/$name.log" 2>&1 || status=$?

  if [[ $status -eq 124 ]]; then
    echo "$name: FAIL, ran past 300 s, see $build_dir/$name.log"
    failed=1
  elif [[ $status -ne 0 ]] || ! grep -q 'No error found' "$build_dir/$name.log"; then
    echo "$name: FAIL after $SECONDS s, see $build_dir/$name.log"
    grep -A 3 'error trace for the error' "$build_dir/$name.log" || tail -n 20 "$build_dir/$name.log"
    failed=1
  else
    echo "$name: PASS, $(grep -E 'states, .* rules fired' "$build_dir/$name.log" | sed 's/^[[:space:]]*//')"
  fi
}

check rrt_messages
check rrt_pipeline

exit $failed
