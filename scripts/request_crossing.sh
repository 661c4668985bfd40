#!/usr/bin/env bash
# ============================================================================
# request_crossing.sh : request crossing case on one RTL folder
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "request_crossing: FAIL $*"
  exit 1
}

show() {
  echo "--- last lines of $1"
  tail -n 20 "$1"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if (($# < 1 || $# > 2)); then
  fail "usage: scripts/request_crossing.sh RTL_DIR [WORK_DIR]"
fi
for tool in verilator make timeout realpath; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
rtl=$(realpath -ms "$1")

sources=(
  "$root/tb/kit_cells.sv"
  "$rtl/tsu_pkg.sv"
  "$rtl/tsu_sync.sv"
  "$rtl/tsu_ahb.sv"
  "$rtl/tsu_regs.sv"
  "$root/tests/cases/request_crossing_tb.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done

if (($# == 2)); then
  work=$(realpath -ms "$2")
  mkdir -p "$work" || fail "cannot create $work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/request_crossing.XXXXXX") || fail "cannot create a work folder"
  trap 'rm -rf "$work"' EXIT
fi

limit=${REQUEST_CROSSING_TIMEOUT:-600}
jobs=${REQUEST_CROSSING_JOBS:-2}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rm -rf "$work/obj"
start=$SECONDS
timeout "$limit" verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
  --top-module request_crossing_tb -j "$jobs" --Mdir "$work/obj" -o request_crossing \
  "${sources[@]}" >"$work/build.log" 2>&1
status=$?
build_time=$((SECONDS - start))
if ((status == 124)); then
  fail "build time-out after $limit s"
elif ((status != 0)) || [[ ! -x $work/obj/request_crossing ]]; then
  show "$work/build.log"
  fail "build error (status $status)"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$SECONDS
timeout "$limit" "$work/obj/request_crossing" >"$work/sim.log" 2>&1
status=$?
run_time=$((SECONDS - start))
if ((status == 124)); then
  fail "simulation time-out after $limit s"
elif ((status != 0)); then
  show "$work/sim.log"
  fail "simulation error (status $status)"
fi

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
grep ' ERROR ' "$work/sim.log" | head -n 10
echo "request_crossing: note $rtl, build $build_time s, simulation $run_time s"

results=$(grep -Ec '^request_crossing: (PASS|FAIL) ' "$work/sim.log")
((results == 1)) || fail "expected one result line, found $results"
result=$(grep -E '^request_crossing: (PASS|FAIL) ' "$work/sim.log")
echo "$result"
[[ $result == "request_crossing: PASS "* ]]
