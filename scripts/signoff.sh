#!/usr/bin/env bash
# builds every revision of every level to GDS, runs the sign-off command on each and the project's
# own checks across the levels, keeps going after a failure, and exits non-zero if any step failed
# Only the command's SIGNOFF PASS signs a level off; the own checks cover what it does not measure.
# SIGNOFF_ARGS is passed to every sign-off run, for example --release or --record. GRADE=900
# builds and signs off the 900 MHz grade, whose configurations and folders end in _900.
set -uo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-800}
case $grade in
  800) g= ;;
  900) g=_900 ;;
  *) echo "GRADE is 800 or 900, not $grade"; exit 1 ;;
esac
export GRADE=$grade
steps=build/signoff_steps$g
mkdir -p $steps
failed=()
signoff_args=${SIGNOFF_ARGS:-}

summary() {
  grep -h -E "^(SIGNOFF|FAIL|ok: SLVT|SPARE DISTANCE|largest distance|IR SPLIT|SCAN SHIFT|RESET CHECK|flat timing|cell check|floorplan check|equivalence|(func|shift) (slow|fast) (setup|hold)_(registers|ports)|func (slow|fast) loop)" "$1" \
    | head -n 24 | sed 's/^/    /'
}

step() {
  local name=$1
  shift
  local log=$steps/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  summary "$log"
}

# the verdict line must be SIGNOFF PASS
signoff_level() {
  local out=$steps/$(basename "$1" .toml).out
  # shellcheck disable=SC2086
  signoff run "$1" $signoff_args > "$out" 2>&1
  cat "$out"
  grep -q "^SIGNOFF PASS" "$out"
}

# Sign-off runs take machine-wide slots: one for a partition and one for a top, each a lock file
# under SIGNOFF_LOCKS, so that at most two runs and one top share the machine even when both
# grades' sign-offs are started together from two checkouts.
locks=${SIGNOFF_LOCKS:-/tmp/kale-signoff-locks}
mkdir -p "$locks"

# launch NAME CONFIG [AFTER]: the run starts once the step AFTER has ended (a top reads its
# partition's report) and its level's slot is free; the step's exit code lands in NAME.rc
launch() {
  local name=$1 config=$2 after=${3:-}
  local slot=partition
  case $(basename "$config") in kale_top*) slot=top ;; esac
  rm -f "$steps/$name.rc" "$steps/$name.wait"
  (
    local start=$SECONDS
    if [ -n "$after" ]; then
      while [ ! -f "$steps/$after.rc" ]; do sleep 10; done
    fi
    exec 9> "$locks/$slot.lock"
    flock 9
    echo $((SECONDS - start)) > "$steps/$name.wait"
    signoff_level "$config" > "$steps/$name.log" 2>&1
    echo $? > "$steps/$name.rc"
  ) &
  # a short gap keeps the launch order as the order in which the runs queue for a slot
  sleep 2
}

# report NAME: waits for the step and reports it as step() does
report() {
  local name=$1
  while [ ! -f "$steps/$name.rc" ]; do sleep 10; done
  local rc wait
  rc=$(cat "$steps/$name.rc")
  wait=$(cat "$steps/$name.wait" 2>/dev/null || echo 0)
  local total=$((SECONDS - signoff_start))
  if [ "$rc" = 0 ]; then
    echo "PASS $name (ended at $total s, $wait s of it waiting)"
  else
    failed+=("$name")
    echo "FAIL $name (ended at $total s, $wait s of it waiting)"
  fi
  summary "$steps/$name.log"
}

# base revision, late change and the fix in metal, to GDS and views
partition=build/kale_partition$g
top=build/kale_top$g
step build-partition make gds-kale_partition$g abstract
step build-top make gds-kale_top$g
step build-eco make eco eco-views
# the metal configurations also read the patched sources and their synthesized netlist
step build-metal make metal metal-views metal-src build/kale_partition${g}_metal/1_synth.v

# sign-off: each top starts once its partition's run has ended, since it reads that report
signoff_start=$SECONDS
runs=()
for revision in "" _eco _metal; do
  launch signoff-kale_partition$g$revision signoff/kale_partition$g$revision.toml
  runs+=(signoff-kale_partition$g$revision)
done
for revision in "" _eco _metal; do
  launch signoff-kale_top$g$revision signoff/kale_top$g$revision.toml signoff-kale_partition$g$revision
  runs+=(signoff-kale_top$g$revision)
done
for name in "${runs[@]}"; do
  report "$name"
done
wait

# own checks, base revision
step cells-partition make check-cells-kale_partition CELLS_DB_kale_partition=$partition/final.odb
step cells-top make check-cells-kale_top CELLS_DB_kale_top=$top/final.odb
step floorplan make check-floorplan-kale_partition$g check-floorplan-kale_top$g
if [ -n "$g" ]; then
  step floorplan-grades make check-grade-floorplan
fi
step flat-timing make flat-timing
step ir-split make ir-split
step spares make spare-distance-kale_partition$g spare-distance-kale_top$g
step gates-partition make scan-shift-kale_partition reset-check-kale_partition \
  GATE_NETLIST_kale_partition=$partition/final.v SCAN_CHAINS_kale_partition=$partition/scan_chains_final.txt
step gates-top make scan-shift-kale_top reset-check-kale_top GATE_NETLIST_kale_top=$top/final.v \
  SCAN_CHAINS_kale_top=$top/scan_chains_final.txt \
  GATE_NETLIST_kale_partition=$partition/final.v SCAN_CHAINS_kale_partition=$partition/scan_chains_final.txt

# own checks, late change: the patched partition inside the frozen top
eco_checks=build/checks${g}_eco
eco_gates="GATE_NETLIST_kale_partition=${partition}_eco/final.v SCAN_CHAINS_kale_partition=${partition}_eco/scan_chains.txt CHECKS=$eco_checks"
step cells-partition-eco make check-cells-kale_partition CELLS_DB_kale_partition=${partition}_eco/final.odb \
  SLVT_LIMIT=28 CHECKS=$eco_checks
step equiv-eco make equiv-eco
step flat-timing-eco make flat-timing-eco
step ir-split-eco make ir-split IR_PARTITION=kale_partition${g}_eco IR_TOP=kale_top${g}_eco
# shellcheck disable=SC2086
step gates-partition-eco make scan-shift-kale_partition reset-check-kale_partition $eco_gates
# shellcheck disable=SC2086
step gates-top-eco make scan-shift-kale_top reset-check-kale_top GATE_NETLIST_kale_top=$top/final.v \
  SCAN_CHAINS_kale_top=$top/scan_chains_final.txt $eco_gates

# own checks, the fix in metal: the patched partition inside the base top
metal_checks=build/checks${g}_metal
metal_gates="GATE_NETLIST_kale_partition=${partition}_metal/final.v SCAN_CHAINS_kale_partition=$partition/scan_chains_final.txt CHECKS=$metal_checks"
step equiv-metal make equiv-metal equiv-metal-bad
step flat-timing-metal make flat-timing-metal
step ir-split-metal make ir-split IR_PARTITION=kale_partition${g}_metal IR_TOP=kale_top${g}_metal
# shellcheck disable=SC2086
step gates-partition-metal make scan-shift-kale_partition reset-check-kale_partition $metal_gates
# shellcheck disable=SC2086
step gates-top-metal make scan-shift-kale_top reset-check-kale_top GATE_NETLIST_kale_top=$top/final.v \
  SCAN_CHAINS_kale_top=$top/scan_chains_final.txt $metal_gates

# hand-off views of every revision
step handoff make -j 4 handoff

echo "signoff: ${failed[*]:-no failures}"
[ ${#failed[@]} -eq 0 ]
