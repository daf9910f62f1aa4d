#!/bin/sh
set -u
netlist=$1
chain_report=$2
work=$3
chains=${SCAN_CHAINS:-8}
period=${SCAN_SHIFT_PERIOD:-50.0}
models=${SCAN_MODELS:-}

fail() {
  echo "scan-shift: $*"
  echo "scan-shift: FAIL"
  exit 1
}

test -n "${SIM_GATE_RUN:-}" || fail "no simulator command (SIM_GATE_RUN)"
test -n "${SIM_LIST:-}" || fail "no file list command (SIM_LIST)"
test -n "$models" || fail "no cell models (SCAN_MODELS)"
for file in "$netlist" "$chain_report" $models tb/scan_shift_tb.sv; do
  test -s "$file" || fail "$file is missing or empty"
done
mkdir -p "$work" || fail "cannot make $work"
echo "scan-shift: netlist $netlist"
echo "scan-shift: chains from $chain_report"

# SPARE FLOPS
# Spare flops (SPARE_CELLS) stand in no chain and are held in reset by tie cells, so they are counted
# and shift nothing.
if [ -n "${SPARE_CELLS:-}" ]; then
  spares=$(grep -c -E "^ *sg13g2_sdf[a-z0-9_]* +\\\\?${SPARE_CELLS%\*}" "$netlist")
  echo "scan-shift: $spares spare flops in the netlist, held in reset and in no chain"
fi

# CHAIN LENGTHS
# Every line but the header must be a chain with a positive length, and every chain must be there once.
lengths=$(awk -v chains="$chains" -F'\t' '
  NR == 1 { if ($1 != "chain" || $3 != "length") { print "unknown header"; bad = 1; exit 1 } next }
  NF < 3 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ { print "unparsed line " NR; bad = 1; exit 1 }
  $1 + 0 >= chains { print "chain " $1 " beyond " chains " chains"; bad = 1; exit 1 }
  { if ($1 in length_of) { print "chain " $1 " twice"; bad = 1; exit 1 } length_of[$1] = $3 }
  END {
    if (bad) exit 1
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) { print "chain " chain " missing"; exit 1 }
      if (length_of[chain] + 0 == 0) { print "chain " chain " has length 0"; exit 1 }
      plusargs = plusargs sprintf("+length%d=%d ", chain, length_of[chain])
    }
    print plusargs
  }' "$chain_report") || fail "$chain_report: $lengths"
echo "scan-shift: $lengths"

# FILE LIST
SIM_TOP=scan_shift_tb SIM_TIMESCALE=1ns/1ps $SIM_LIST "$work/files.f" $models "$netlist" tb/scan_shift_tb.sv \
  || fail "cannot write $work/files.f"

# SHIFT
# Every flop starts at x, so nothing before the first pattern bit reaches scan_out is judged, and a
# chain that never flushes its x fails. The run takes seconds, so the 15-minute limit only stops a hang.
timeout 900 $SIM_GATE_RUN "$work/files.f" $lengths +period_ns="$period" > "$work/shift.log" 2>&1
status=$?
grep '^SCAN' "$work/shift.log"
last=$(grep '^SCAN \(PASS\|FAIL\)' "$work/shift.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  grep -m 10 -i -E 'error|fatal' "$work/shift.log"
  fail "exit $status, see $work/shift.log"
fi
echo "scan-shift: PASS"
