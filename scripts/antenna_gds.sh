#!/usr/bin/env bash
# ============================================================================
# antenna_gds.sh : antenna ratios of a GDS measured by Magic
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  [[ -n ${report:-} ]] && rm -f "$report.part"
  echo "antenna_gds: FAIL $*"
  exit 2
}

show() {
  echo "--- last lines of $1"
  tail -n 20 "$1"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if (($# < 3 || $# > 4)); then
  fail "usage: scripts/antenna_gds.sh GDS TOPCELL OUTDIR [TIMEOUT_MINUTES]"
fi
gds=$1
top=$2
out=$3
minutes=${4:-180}

[[ $minutes =~ ^[1-9][0-9]*$ ]] || fail "time-out must be a whole number of minutes, not $minutes"
[[ -f $gds && -r $gds ]] || fail "missing GDS $gds"
[[ -n $top ]] || fail "empty top cell name"

for tool in magic timeout awk; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

rcfile=${PDK_ROOT:-}/sky130A/libs.tech/magic/sky130A.magicrc
script=$root/scripts/antenna_gds.tcl
for file in "$rcfile" "$script"; do
  [[ -f $file ]] || fail "missing file $file"
done

mkdir -p "$out/ext" || fail "cannot create $out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
report=$out/antenna.rpt
rm -f "$report" "$report.part" "$out"/ext/*.ext "$out/magic.out" "$out/magic.err"

# ----------------------------------------------------------------------------
# Magic
# ----------------------------------------------------------------------------
# Output and errors go to separate files because Magic buffers its output
# channel but not its error channel, and the violations come on the latter.
start=$SECONDS
ANTENNA_GDS=$gds ANTENNA_TOP=$top ANTENNA_DIR=$out/ext \
  timeout --kill-after=60 "${minutes}m" \
  magic -dnull -noconsole -rcfile "$rcfile" "$script" \
  </dev/null >"$out/magic.out" 2>"$out/magic.err"
status=$?
run_time=$((SECONDS - start))

if ((status == 124 || (status == 137 && run_time >= minutes * 60))); then
  fail "time-out after $minutes min"
elif grep -q '^antenna_gds: error ' "$out/magic.err"; then
  grep '^antenna_gds: error ' "$out/magic.err"
  fail "Magic script stopped"
elif ((status != 0)); then
  show "$out/magic.err"
  fail "Magic exit status $status"
fi

for marker in 'Running antenna checks.' 'antennacheck finished.' 'antenna_gds: done'; do
  count=$(grep -cxF "$marker" "$out/magic.out")
  ((count == 1)) || { show "$out/magic.out"; fail "expected one line '$marker' from Magic, found $count"; }
done
for marker in 'antenna_gds: check start' 'antenna_gds: check end'; do
  count=$(grep -cxF "$marker" "$out/magic.err")
  ((count == 1)) || { show "$out/magic.err"; fail "expected one line '$marker' from Magic, found $count"; }
done

# A layout read with the wrong layer map has no transistors, and it would
# pass, so at least one extracted device is required.
devices=$(cat "$out"/ext/*.ext 2>/dev/null | grep -c '^device ')
((devices > 0)) || fail "no devices extracted from $top"

scale=$(sed -n 's/^antenna_gds: scale \([0-9.eE+-]*\)$/\1/p' "$out/magic.out")
[[ -n $scale ]] || fail "no database scale from Magic"

# Read and extraction errors
# Two kinds of error line from the SRAM macros are harmless and let through.
# Magic drops repeated instances of one cell at one place, and it has no
# layer for the bit cells' mask add and drop shapes (cfom 22/21 22/22, cp1m
# 33/42 33/43) or their boundary (235/0), none of which joins a net. Any
# other error before the check can mean lost geometry, so it stops the check.
duplicate_error='placed on top of itself\.  Ignoring the extra one\.$'
unmapped_error='Unknown layer/datatype in [a-z]+, layer=(22 type=2[12]|33 type=4[23]|235 type=0)$'
errors=$(sed '/^antenna_gds: check start$/,$d' "$out/magic.err" |
  grep -E '^(Error|ERROR|Fatal)' | grep -vE "$duplicate_error|$unmapped_error")
if [[ -n $errors ]]; then
  echo "$errors" | head -n 20
  fail "Magic errors while reading or extracting $top"
fi
duplicates=$(grep -cE "$duplicate_error" "$out/magic.err")
unmapped=$(grep -cE "$unmapped_error" "$out/magic.err")

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------
# Every violation is five lines: the cell use holding the gate, the plane,
# the ratio against the limit, the gate and one antenna shape. Magic states
# each ratio against the largest gate limit of the technology (400), so a
# locali violation is also printed against 400 and not its own 75. Any
# other line between the markers stops the check, except the notice of two
# port names on one net, which OpenRAM cells give for every supply and bit
# line.
awk -v scale="$scale" -v report="$report.part" '
  function bad(text) {
    printf "antenna_gds: line %d not understood: %s\n", FNR, text
    failed = 1
    exit
  }
  $0 == "antenna_gds: check start" { inside = 1; next }
  $0 == "antenna_gds: check end"   { inside = 0; next }
  !inside { next }

  state == 0 && /^Warning:  Ports "[^"]+" and "[^"]+" are electrically shorted\.$/ {
    next
  }

  state == 0 && /^Cell: [^ ]+$/ {
    cell = $2; state = 1; next
  }
  state == 1 && /^Antenna violation detected at plane [a-z0-9]+( contact)?$/ {
    layer = $6
    if ($7 == "contact") layer = layer "-contact"
    state = 2; next
  }
  state == 2 && /^Effective antenna ratio [0-9.eE+-]+ > limit [0-9.eE+-]+$/ {
    ratio = $4; limit = $7; state = 3; next
  }
  state == 3 && /^Gate rect \(-?[0-9]+ -?[0-9]+\) to \(-?[0-9]+ -?[0-9]+\)$/ {
    gsub(/[()]/, "")
    x = $3 * scale; y = $4 * scale
    state = 4; next
  }
  state == 4 && /^Antenna rect \(-?[0-9]+ -?[0-9]+\) to \(-?[0-9]+ -?[0-9]+\)$/ {
    printf "%-48s %-16s ratio %10s limit %6s gate at %.3f %.3f um\n", \
      cell, layer, ratio, limit, x, y >report
    count++
    state = 0; next
  }
  { bad($0) }

  END {
    if (failed) exit 1
    if (state != 0) { print "antenna_gds: violation record cut short"; exit 1 }
    printf "violations %d\n", count >report
  }
' "$out/magic.err" || fail "cannot parse the Magic antennacheck output"

[[ -s $report.part ]] || fail "no report written"
count=$(awk 'END { if ($1 == "violations") print $2 }' "$report.part")
[[ $count =~ ^[0-9]+$ ]] || fail "report has no summary line"
mv "$report.part" "$report"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
shorted=$(grep -c '^Warning:  Ports ".*" are electrically shorted\.$' "$out/magic.err")
times=$(sed -n 's/^antenna_gds: time \([a-z]*\) \([0-9]*\)$/\1 \2 s/p' "$out/magic.out" | paste -sd, - | sed 's/,/, /g')
echo "antenna_gds: note $top, $devices devices in the extracted cells, Magic $run_time s ($times)"
echo "antenna_gds: note $duplicates repeated instances dropped, $unmapped unmapped mask shapes, $shorted port pairs shorted"
if ((count > 0)); then
  head -n 20 "$report"
  echo "antenna_gds: FAIL $count antenna violations in $top, see $report"
  exit 1
fi
echo "antenna_gds: PASS no antenna violations in $top"
