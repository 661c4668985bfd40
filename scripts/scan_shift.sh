#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : flush simulation of the stitched scan chains
# ============================================================================
set -uo pipefail

usage="usage: scripts/scan_shift.sh [--netlist FILE] DATABASE.odb WORK_DIR"
netlist=""
if [[ ${1:-} == --netlist ]]; then
  netlist=${2:-}
  shift 2 || true
fi
if (($# != 2)); then
  echo "$usage"
  echo "FAIL scan shift: bad arguments"
  exit 2
fi
database=$(realpath -ms "$1")
work=$(realpath -ms "$2")
[[ -n $netlist ]] && netlist=$(realpath -ms "$netlist")
cd "$(dirname "$0")/.." || exit 2
chains_file=${database%.odb}.chains
timeout_s=${SCAN_TIMEOUT:-1800}
chain_count=8

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

kit=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$database" "$chains_file" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
            model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v \
            model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v \
            tests/scan/scan_shift_tb.sv tests/scan/write_netlist.tcl ${netlist:+"$netlist"}; do
  [[ -f $file ]] || fail "missing file $file"
done
mkdir -p "$work" || fail "cannot make $work"

# ============================================================================
# Chain lengths
# ============================================================================
# Every line of the chain file is known, and each chain runs from its own
# scan_in to its own scan_out with at least one flop.
lengths=$(awk -v count=$chain_count '
  $1 == "chain" && NF == 2 { chain = $2; open = 1; seen[chain] = 1; next }
  $1 == "in"    && NF == 2 && open && $2 == "scan_in[" chain "]" { next }
  $1 == "flop"  && NF == 2 && open { flops[chain]++; next }
  $1 == "lockup" && NF == 2 && open { next }
  $1 == "out"   && NF == 2 && open && $2 == "scan_out[" chain "]" { closed[chain] = 1; open = 0; next }
  { print "unparsed line " NR ": " $0; bad = 1; exit }
  END {
    if (bad) exit 1
    for (c = 0; c < count; c++)
      if (!seen[c] || !closed[c] || flops[c] < 1) { print "chain " c " is missing, open or empty"; exit 1 }
    for (c = 0; c < count; c++)
      printf "+chain%d=%d ", c, flops[c]
  }' "$chains_file") || fail "$chains_file: $lengths"

# ============================================================================
# Netlist
# ============================================================================
if [[ -z $netlist ]]; then
  netlist=$work/tsu_scan.v
  SCAN_DB=$database SCAN_NETLIST=$netlist timeout "$timeout_s" \
    openroad -no_init -exit tests/scan/write_netlist.tcl >"$work/write_netlist.log" 2>&1 ||
    fail "netlist not written (see $work/write_netlist.log)"
  [[ -s $netlist ]] || fail "netlist $netlist is empty"
fi

# ============================================================================
# Compile and run
# ============================================================================
# Kit flops change Q one unit after the clock, so that clock trees built of
# zero-delay buffers do not race the shift paths.
start=$SECONDS
timeout "$timeout_s" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb \
  -o "$work/scan_shift.vvp" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "$netlist" tests/scan/scan_shift_tb.sv >"$work/compile.log" 2>&1 ||
  fail "compile failed or timed out (see $work/compile.log)"
compiled=$SECONDS

# shellcheck disable=SC2086
timeout "$timeout_s" vvp -n "$work/scan_shift.vvp" $lengths >"$work/simulate.log" 2>&1
status=$?
echo "compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s"
if ((status == 124)); then
  fail "simulation timed out after $timeout_s s (see $work/simulate.log)"
fi
if ((status != 0)) || grep -q -E '^(ERROR|FATAL|Error|Fatal)' "$work/simulate.log"; then
  tail -5 "$work/simulate.log"
  fail "simulator error (see $work/simulate.log)"
fi

# ============================================================================
# Verdict
# ============================================================================
failed=0
for ((chain = 0; chain < chain_count; chain++)); do
  result=$(grep -E "^result chain $chain: " "$work/simulate.log")
  if [[ -z $result ]]; then
    echo "FAIL chain $chain: no result"
    failed=1
  elif [[ $result =~ :\ ([0-9]+)\ flops,\ ([0-9]+)\ bits\ compared,\ 0\ wrong$ ]] && ((BASH_REMATCH[2] > 0)); then
    echo "PASS chain $chain: ${result#*: }"
  else
    grep -E "^chain $chain: " "$work/simulate.log"
    echo "FAIL chain $chain: ${result#*: }"
    failed=1
  fi
done
exit $failed
