#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail_to_run() {
  echo "scan_shift: cannot run: $*" >&2
  exit 2
}

level=${1:-}
override=${2:-}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# LEVEL AND NETLISTS
case $level in
  grouper)
    chains=3
    netlist=${override:-build/grouper/10_final.v}
    netlists=("$netlist")
    define=LEVEL_GROUPER
    time_limit=1800
    ;;
  match_bank)
    chains=1
    netlist=${override:-build/match_bank/10_final.v}
    netlists=("$netlist")
    define=LEVEL_MATCH_BANK
    time_limit=1200
    ;;
  palisade)
    chains=8
    netlist=${override:-build/palisade/6_final.v}
    netlists=("$netlist" build/grouper/10_final.v build/match_bank/10_final.v)
    define=LEVEL_PALISADE
    # The limit stops a run that hangs. The top's run took 4,692 s (R39) and 4,900 s (R47d) on a machine that was
    # running other jobs, and stopped once at the former 5,400 s beside sign-off runs and routes (R47d).
    time_limit=9000
    ;;
  *)
    fail_to_run "usage: scripts/scan_shift.sh grouper|match_bank|palisade [NETLIST]"
    ;;
esac

# TOOLS AND FILES
for tool in iverilog vvp timeout sed grep; do
  command -v "$tool" > /dev/null || fail_to_run "$tool not found"
done
stdcells=$platform/verilog/stdcell
memory=$platform/verilog/fakeram7_256x32.v
for file in "${netlists[@]}" "$memory" model/fakeregfile_128x64.v tb/scan_shift_tb.v \
            "$stdcells/empty.v" "$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
            "$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -s "$file" ] || fail_to_run "missing $file"
done

work=build/sim/scan_shift_$level
[ -n "$override" ] && work=${work}_$(basename "$override" .v)
rm -rf "$work"
mkdir -p "$work" || fail_to_run "cannot create $work"

# CELL AND MEMORY MODELS
# The kit has behavioral models of its R cells only. The L and SL cells are the same functions,
# so run-time copies are renamed for each threshold voltage. Icarus rejects ifnone on an edge
# path (the set-reset flop) and the memory's edge path syntax, so those lines are dropped from
# the copies. Timing checks are not used in a zero-delay run.
for vt in R L SL; do
  for file in "$stdcells"/asap7sc7p5t_*.v "$stdcells/empty.v"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e '/^\s*ifnone (\(pos\|neg\)edge/d' "$file"
  done
done > "$work/cells.v" || fail_to_run "cannot write the cell models"
sed '/^\s*specify/,/^\s*endspecify/d' "$memory" > "$work/fakeram7_256x32.v" || fail_to_run "cannot copy $memory"

# SCAN FLOPS IN THE NETLIST
count_flops() {
  grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$1"
}
flops=$(count_flops "$netlist")
if [ "$level" = palisade ]; then
  groupers=$(grep -cE '^\s*grouper\s' "$netlist")
  banks=$(grep -cE '^\s*match_bank\s' "$netlist")
  flops=$((flops + groupers * $(count_flops build/grouper/10_final.v) + banks * $(count_flops build/match_bank/10_final.v)))
  echo "scan_shift: palisade holds $groupers grouper and $banks match_bank instances"
fi
[ "$flops" -gt 0 ] || fail_to_run "no SDFH scan flop in $netlist"

# COMPILE AND RUN
# A chain cannot be longer than all scan flops, so the wait for a first response ends there.
started=$(date +%s)
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -D"$define" \
  -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.LIMIT=$((flops + 64)) \
  "$work/cells.v" "$work/fakeram7_256x32.v" model/fakeregfile_128x64.v "${netlists[@]}" tb/scan_shift_tb.v \
  > "$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log" >&2
  fail_to_run "iverilog failed (see $work/compile.log)"
}

time_limit=${SCAN_SHIFT_SECONDS:-$time_limit}
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - started ))
[ "$status" -eq 124 ] && fail_to_run "simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail_to_run "vvp exited with $status (see $work/run.log)"
grep -q '\$finish called' "$work/run.log" || fail_to_run "simulation did not finish (see $work/run.log)"

# RESULT
grep -E '^chain [0-9]+:' "$work/run.log"
lengths=$(grep -cE '^LENGTH [0-9]+ ' "$work/run.log")
[ "$lengths" -eq "$chains" ] || fail_to_run "$lengths of $chains chain lengths reported (see $work/run.log)"
measured=$(awk '/^LENGTH / && $3 > 0 { sum += $3 } END { print sum + 0 }' "$work/run.log")
echo "scan_shift: $level, $measured flops on $chains chains, $flops SDFH cells in the netlist, $elapsed s"

verdict=pass
grep -q '^SCAN SHIFT PASS$' "$work/run.log" || verdict=fail
grep -q 'SCAN SHIFT FAIL' "$work/run.log" && verdict=fail

# A flop that is on no chain, or a hold race that skips one, shows up as a short total.
if [ "$measured" -ne "$flops" ]; then
  echo "scan_shift: chains hold $measured flops but the netlist has $flops SDFH cells"
  verdict=fail
fi

if [ "$verdict" = pass ]; then
  echo "SCAN SHIFT PASS $level"
  exit 0
fi
echo "SCAN SHIFT FAIL $level (see $work/run.log)"
exit 1
