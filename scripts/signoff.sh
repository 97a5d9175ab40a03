#!/usr/bin/env bash
# builds every level to GDS, runs the sign-off command on each and the project's own checks across
# the levels, keeps going after a failure, and exits non-zero if any step failed
# Only the command's SIGNOFF PASS signs a level off; the own checks cover what it does not measure.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff_steps
failed=()

step() {
  local name=$1
  shift
  local log=build/signoff_steps/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  grep -h -E "^(SIGNOFF|FAIL|ok: SLVT|IR SPLIT|SCAN SHIFT|RESET CHECK|flat timing|cell check|floorplan check|func (slow|fast) (setup_registers|hold_registers|loop))" "$log" | head -n 20 | sed 's/^/    /'
}

# the verdict line must be SIGNOFF PASS
signoff_level() {
  local out=build/signoff_steps/$(basename "$1" .toml).out
  signoff run "$1" > "$out" 2>&1
  cat "$out"
  grep -q "^SIGNOFF PASS" "$out"
}

step build-partition make gds-kale_partition abstract
step signoff-partition signoff_level signoff/kale_partition.toml
step build-top make gds-kale_top
step signoff-top signoff_level signoff/kale_top.toml
step cells-partition make check-cells-kale_partition CELLS_DB_kale_partition=build/kale_partition/final.odb
step cells-top make check-cells-kale_top CELLS_DB_kale_top=build/kale_top/final.odb
step floorplan make check-floorplan-kale_partition check-floorplan-kale_top
step flat-timing make flat-timing
step ir-split make ir-split
step gates-partition make scan-shift-kale_partition reset-check-kale_partition \
  GATE_NETLIST_kale_partition=build/kale_partition/final.v
step gates-top make scan-shift-kale_top reset-check-kale_top GATE_NETLIST_kale_top=build/kale_top/final.v \
  GATE_NETLIST_kale_partition=build/kale_partition/final.v

echo "signoff: ${failed[*]:-no failures}"
[ ${#failed[@]} -eq 0 ]
