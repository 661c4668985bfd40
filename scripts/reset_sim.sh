#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh : four-state reset simulation of a tsu netlist
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "reset_sim: FAIL $*"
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
  fail "usage: scripts/reset_sim.sh NETLIST [WORK_DIR]"
fi
netlist=$1
[[ -f $netlist && -r $netlist ]] || fail "missing netlist $netlist"

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources=(
  "$root/tests/reset/reset_tb.v"
  "$netlist"
  "$root/model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$root/model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done

if (($# == 2)); then
  work=$2
  mkdir -p "$work" || fail "cannot create $work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/reset_sim.XXXXXX") || fail "cannot create a work folder"
  trap 'rm -rf "$work"' EXIT
fi

limit=${RESET_SIM_TIMEOUT:-300}
cycles=${RESET_SIM_CYCLES:-200}

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# The testbench is compiled first because its timescale carries over to the
# netlist and the memory models, which have none. The cell models are used in
# their FUNCTIONAL form with a unit flop delay to keep buffered clocks from
# racing the data. Any compiler warning fails the run, because it can mean a
# missing delay define or a port of the wrong width.
start=$SECONDS
timeout "$limit" iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_tb \
  -o "$work/reset_sim.vvp" "${sources[@]}" >"$work/compile.log" 2>&1
status=$?
compile_time=$((SECONDS - start))
if ((status == 124)); then
  fail "compile time-out after $limit s"
elif ((status != 0)); then
  show "$work/compile.log"
  fail "compile error (status $status)"
elif grep -qi "warning" "$work/compile.log"; then
  show "$work/compile.log"
  fail "compile warnings"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
start=$SECONDS
timeout "$limit" vvp -n "$work/reset_sim.vvp" "+cycles=$cycles" >"$work/sim.log" 2>&1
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
# Any simulator message other than the testbench lines and the $finish notice
# fails the run.
unexpected=$(grep -Ev '^reset_sim: (note|PASS|FAIL) |\$finish called at' "$work/sim.log")
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -n 20
  fail "unexpected simulator output"
fi

grep '^reset_sim: note ' "$work/sim.log"
echo "reset_sim: note compile $compile_time s, simulation $run_time s"

results=$(grep -Ec '^reset_sim: (PASS|FAIL) ' "$work/sim.log")
((results == 1)) || fail "expected one result line, found $results"
result=$(grep -E '^reset_sim: (PASS|FAIL) ' "$work/sim.log")
echo "$result"
[[ $result == "reset_sim: PASS "* ]]
