#!/usr/bin/env bash
# Steps of continuous integration, each counted as passed or failed
set -u

build=${FLOW_BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    echo "--- $name FAILED"
  fi
  tail -n 15 "$build/ci/$name.log"
}

step lock signoff lock

# Function checks of both levels, with coverage from RTL freeze on
for level in tpg_link tpg; do
  step "bench_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage --out "$build/signoff/$level.ci"
done

# Partition through global placement, its checks and equivalence
step flow_partition make flow-ci

# Constraints of both levels before routing
step early_tpg_link make early-tpg_link
step early_tpg make early-tpg

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
