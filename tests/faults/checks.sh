#!/bin/bash
set -u

usage="usage: tests/faults/checks.sh FINAL_NETLIST FINAL_DATABASE FINAL_SPEF FLOORPLAN_DATABASE [OUTPUT_DIR]"
netlist=${1:?$usage}
database=${2:?$usage}
spef=${3:?$usage}
floorplan=${4:?$usage}
out=${5:-build/checks/faults}
python=${PYTHON:-python3}
mkdir -p "$out"

# the clean input must pass, and the bad one fail with a message of its own
failed=0
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  local clean_status
  clean_status=$(cat "$out/$name.clean.status")
  if [ "$clean_status" -ne 0 ]; then
    echo "$name: NOT caught, the clean input fails too (exit $clean_status), see $out/$name.clean.log"
    failed=1
  elif [ $status -eq 1 ] && grep -q -- "$pattern" "$out/$name.log" && ! grep -q -- "$pattern" "$out/$name.clean.log"; then
    echo "$name: caught, exit $status: $(grep -m1 -- "$pattern" "$out/$name.log")"
  else
    echo "$name: NOT caught (exit $status), see $out/$name.log"
    failed=1
  fi
}

clean() {
  local name=$1
  shift
  "$@" >"$out/$name.clean.log" 2>&1
  echo $? > "$out/$name.clean.status"
  echo "$name clean input: exit $(cat "$out/$name.clean.status"), $(grep -E -m1 '(PASS|FAIL)' "$out/$name.clean.log")"
}

make_fault() {
  "$@" >"$out/make_fault.log" 2>&1 || { cat "$out/make_fault.log"; exit 2; }
  grep "^fault:" "$out/make_fault.log"
}

# clock tree: one flare bank's clock pin behind six more buffers on the routed database
clock_tree() {
  CLOCK_TREE_CORNER=slow CLOCK_TREE_DATABASE=$1 CLOCK_TREE_SPEF=$2 openroad -no_init -no_splash -exit checks/clock_tree.tcl
}
clean clock_tree clock_tree "$database" "$spef"
make_fault env FAULT_INPUT="$database" FAULT_OUTPUT="$out/clock_tree_delay.odb" FAULT_ESTIMATE="$out/clock_tree_estimate.spef" \
  openroad -no_init -no_splash -exit tests/faults/clock_tree_delay.tcl
nets=$(sed -n 's/^fault: estimated nets //p' "$out/make_fault.log")
bank=$(sed -n 's/^fault: six buffers in front of \(.*\)$/\1/p' "$out/make_fault.log")
make_fault $python tests/faults/spef_merge.py "$spef" "$out/clock_tree_estimate.spef" --nets $nets --output "$out/clock_tree_delay.spef"
expect clock_tree "clock_tree FAIL: insertion .* at $bank" clock_tree "$out/clock_tree_delay.odb" "$out/clock_tree_delay.spef"
before=$(awk -v pin="$bank" '$1 == "macro" && $3 == pin {print $2}' "$out/clock_tree.clean.log")
after=$(awk -v pin="$bank" '$1 == "macro" && $3 == pin {print $2}' "$out/clock_tree.log")
echo "clock_tree: $bank insertion ${before:-none} ps clean, ${after:-none} ps with the buffers"
if [ -z "$before" ] || [ -z "$after" ] || ! awk -v a="$before" -v b="$after" 'BEGIN {exit !(b > a + 30)}'; then
  echo "clock_tree: the buffers did not show at $bank"
  failed=1
fi

# scan shift: one scan input of chain 3 left open
clean scan_shift $python checks/scan_shift/run.py "$netlist" --output "$out/scan_shift_clean"
make_fault $python tests/faults/scan_cut.py "$netlist" "$out/scan_cut.v"
expect scan_shift "chain 3 is broken" $python checks/scan_shift/run.py "$out/scan_cut.v" --output "$out/scan_shift_cut"
cp "$out/scan_shift.clean.log" "$out/scan_shift_report.clean.log"
cp "$out/scan_shift.clean.status" "$out/scan_shift_report.clean.status"
expect scan_shift_report "^chain 3 .*FAIL" $python checks/scan_shift/run.py "$out/scan_cut.v" --output "$out/scan_shift_report" \
  --chains "$out/scan_shift_clean/chains.txt"

# four-state: the flop of out_valid without its reset
clean four_state $python checks/four_state/run.py "$netlist" --output "$out/four_state_clean"
make_fault $python tests/faults/four_state_unreset.py "$netlist" "$out/four_state_unreset.v"
expect four_state "output out_valid: FAIL" $python checks/four_state/run.py "$out/four_state_unreset.v" --output "$out/four_state_unreset"

# vt share: LVT cells swapped to SLVT up to 40%
clean vt_share $python checks/vt_share.py "$netlist"
make_fault $python tests/faults/vt_swap.py "$netlist" "$out/vt_swap.v"
expect vt_share "vt_share FAIL" $python checks/vt_share.py "$out/vt_swap.v"

# utilization: the floorplan 10% wider
clean utilization openroad -python -no_splash -exit checks/utilization.py "$floorplan"
make_fault env FAULT_INPUT="$floorplan" FAULT_OUTPUT="$out/utilization_wide.odb" openroad -no_init -no_splash -exit tests/faults/utilization_widen.tcl
expect utilization "utilization FAIL" openroad -python -no_splash -exit checks/utilization.py "$out/utilization_wide.odb"

exit $failed
