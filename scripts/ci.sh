#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

for tool in signoff verilator yosys openroad sta iverilog magic python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "ci: missing tool $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# a check shown failing on a bad input: a nonzero exit with the expected line
refuses() {
  local expected=$1
  shift
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output" | tail -20
  if ((status == 0)); then
    echo "ci: the check passed a bad input"
    return 1
  fi
  if ! grep -qE "$expected" <<<"$output"; then
    echo "ci: the check failed, but not with '$expected'"
    return 1
  fi
}

jobs=${CI_JOBS:-8}
placed=build/ci/3_1_legal.odb
mkdir -p build/ci

# function: lock, design, bench, coverage and mutants. They need no flow
# result, so they run beside synthesis and placement, on the cores that the
# flow leaves (its stages take NUM_CORES of them).
(
  start=$SECONDS
  signoff run signoff/tsu.toml -j "$jobs" --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function
  status=$?
  echo "=== function: ran $((SECONDS - start)) s beside the flow"
  exit $status
) >build/ci/function.log 2>&1 &
function_pid=$!
function_result() {
  local status=0
  wait "$function_pid" || status=$?
  cat build/ci/function.log
  return $status
}

# flow through global placement, with the landing gate on each constraint set.
# The timing-driven second placement (GPL_TIMING_DRIVEN) is left out here: it
# adds over an hour, and the checks below (constraints, taps, macros, pins,
# supplies, chains) do not depend on where the placer puts the cells.
step flow make --no-print-directory -f flow/flow.mk ci GPL_TIMING_DRIVEN=0
step function function_result

# four-state reset simulation of the synthesized netlist, and of a bad one
synth_netlist=build/flow/results/1_synth.v
step reset scripts/reset_sim.sh "$synth_netlist" build/ci/reset
sed -f tests/cases/bad_reset.sed "$synth_netlist" >build/ci/bad_reset.v
step reset_bad_input refuses "FAIL unknown control outputs: ahb_hresp" \
  scripts/reset_sim.sh build/ci/bad_reset.v build/ci/reset_bad

# request crossing with its delays, on the RTL and on a register file that
# copies the write data at the edge at which the request is seen
step request_crossing scripts/request_crossing.sh rtl build/ci/request_crossing
rm -rf build/ci/bad_rtl && cp -r rtl build/ci/bad_rtl
sed -f tests/cases/bad_request_crossing.sed rtl/tsu_regs.sv >build/ci/bad_rtl/tsu_regs.sv
step request_crossing_bad_input refuses "request_crossing: FAIL 8 errors" \
  scripts/request_crossing.sh build/ci/bad_rtl build/ci/request_crossing_bad

# legal placement, without repair, for the checks below
legalize() {
  STAGE_OUT=$PWD/$placed make --no-print-directory -f flow/flow.mk run \
    SCRIPT=flow/scripts/legalize.tcl STAGE_IN="$PWD/build/flow/results/3_1_gpl.odb"
}
step legalize legalize

# constraints and taps on the placed database
step early signoff run signoff/tsu.toml -j "$jobs" --early "$placed" --out build/signoff/ci_early

# floorplan and scan targets, on the placed database and on a bad setting
sed -f tests/cases/bad_floorplan.sed flow/config.mk >build/ci/bad_floorplan.mk
sed -f tests/cases/bad_func.sed flow/constraints/tsu_func.sdc >build/ci/bad_func.sdc
check_floorplan() {
  CHECK_DB=$placed CHECK_CONFIG=$1 CHECK_NETLIST_DB=build/flow/results/2_5_scan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
}
step floorplan check_floorplan flow/config.mk
step floorplan_bad_input refuses "FAIL  pin scan_clk" check_floorplan build/ci/bad_floorplan.mk
step flow_gate_bad_input refuses "names objects that do not exist" make --no-print-directory -f flow/flow.mk ci CI_SDC="$PWD/build/ci/bad_func.sdc"

# second stepping: the patched bench with the rotation cases, the same
# cases failing on the base RTL, and the cell count on a bad database dump
step eco_bench make --no-print-directory -f flow/eco.mk eco_bench ECO_BUILD=$PWD/build/ci/eco NUM_CORES=4
step eco_bench_base make --no-print-directory -f flow/eco.mk eco_bench_base ECO_BUILD=$PWD/build/ci/eco NUM_CORES=4
step eco_count_bad_input refuses "FAIL eco_count: .*unparsed placement" \
  python3 scripts/eco_count.py tests/cases/eco_count_bad.def tests/cases/eco_count_bad.def

# antenna ratios on a GDS, on generated layouts that pass and fail
antenna=build/ci/antenna
mkdir -p $antenna
step antenna_cases "${PYTHON_EXE:-python3}" tests/cases/antenna_bad.py $antenna/antenna.gds
step antenna_gds_good scripts/antenna_gds.sh $antenna/antenna.gds antenna_good $antenna/good 10
step antenna_gds_driven scripts/antenna_gds.sh $antenna/antenna.gds antenna_driven_m1 $antenna/driven_m1 10
step antenna_gds_bad_input refuses "FAIL 1 antenna violations in antenna_bad" \
  scripts/antenna_gds.sh $antenna/antenna.gds antenna_bad $antenna/bad 10
step antenna_gds_bad_join refuses "FAIL 1 antenna violations in antenna_driven_m2" \
  scripts/antenna_gds.sh $antenna/antenna.gds antenna_driven_m2 $antenna/driven_m2 10
step antenna_gds_bad_inner refuses "FAIL 1 antenna violations in antenna_inner" \
  scripts/antenna_gds.sh $antenna/antenna.gds antenna_inner $antenna/inner 10

if ((failed)); then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $SECONDS s"
((failed == 0))
