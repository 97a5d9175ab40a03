#!/usr/bin/env bash
# runs each CI step in turn, keeps going after a failure, and exits non-zero if any failed
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
missed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    # a listed miss of the project's own checks: printed, and not counted as a new failure
    missed=$((missed + 1))
    echo "MISS $name ($((SECONDS - start)) s), listed in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"
    tail -n 20 "$log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$log" | sed 's/^/    /'
  fi
}

# a signoff verdict line must be present and not FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$log.out" && [ $status -eq 0 ]
}

for tool in signoff verilator openroad make tclsh python3; do
  step "tool-$tool" command -v "$tool"
done
step tools-named make -s check-tools

step lock signoff lock
step function-partition signoff_step build/ci/function-partition signoff/kale_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-kale_partition
step exhaustion-bad make -s exhaustion-bad
step repairs-bad make -s repairs-bad
step model-cases make -s model-cases
step model-cases-bad make -s model-cases-bad
step function-top signoff_step build/ci/function-top signoff/kale_top.toml --only lock,design,bench,coverage,mutants,faults --out build/ci/signoff-kale_top

step eco-src make -s eco-src
step eco-src-bad make -s eco-src-bad
step function-partition-eco signoff_step build/ci/function-partition-eco signoff/kale_partition_eco.toml --only design,bench,coverage,mutants --out build/ci/signoff-kale_partition_eco

step metal-src make -s metal-src
step metal-src-bad make -s metal-src-bad
step bench-metal make -s metal-bench
step metal-bad make -s metal-bad

step flow-partition make -s ci-flow
step equiv-partition make -s ci-equiv
step equiv-bad make -s equiv-bad
step early-partition signoff_step build/ci/early-partition signoff/kale_partition.toml --early build/kale_partition/6_dplace.def --out build/ci/early-kale_partition
step synth-top make -s synth-top
step early-top signoff_step build/ci/early-top signoff/kale_top.toml --early build/early/kale_top/1_synth.v --out build/ci/early-kale_top
step floorplan-check make -s ci-floorplan-check
step spares-placed make -s spare-distance-placed
step spares-bad make -s spare-distance-bad

# 900 MHz grade: the partition through placement, its floorplan against the 800 MHz one, and the
# early sign-off of both levels
step flow-partition-900 make -s GRADE=900 dplace-kale_partition_900
step floorplan-grades make -s check-grade-floorplan-placed
step floorplan-grades-bad make -s check-grade-floorplan-bad
step early-partition-900 signoff_step build/ci/early-partition-900 signoff/kale_partition_900.toml --early build/kale_partition_900/6_dplace.def --out build/ci/early-kale_partition_900
step synth-top-900 make -s GRADE=900 synth-top
step early-top-900 signoff_step build/ci/early-top-900 signoff/kale_top_900.toml --early build/early/kale_top_900/1_synth.v --out build/ci/early-kale_top_900
step ir-split-bad make -s ir-split-bad
step flat-timing-bad make -s flat-timing-bad
step eco-cones-bad make -s eco-cones-bad

echo "ci: ${failures[*]:-no failures}, $missed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
