#!/bin/bash
set -u

placed=${1:?usage: tests/faults/floorplan_check.sh PLACED.odb [FLOORPLAN.odb] [OUTPUT_DIR]}
floorplan=${2:-$(dirname "$placed")/2_1_floorplan.odb}
out=${3:-build/constraints/floorplan_faults}
check="openroad -python -no_splash -exit checks/floorplan_check.py"
mkdir -p "$out"

$check "$placed" --floorplan "$floorplan" >"$out/clean.log" 2>&1
clean=$?
echo "clean input: exit $clean, $(tail -1 "$out/clean.log")"

# a bad input must fail with its own message, which the clean run does not print
failed=0
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^MISS .*$pattern" "$out/$name.log" && ! grep -q "^MISS .*$pattern" "$out/clean.log"; then
    echo "$name: caught, exit $status: $(grep -m1 "^MISS .*$pattern" "$out/$name.log")"
  else
    echo "$name: NOT caught (exit $status), see $out/$name.log"
    failed=1
  fi
}

openroad -python -no_splash -exit tests/faults/rotate_macro.py "$placed" "$out/rotated.odb" >"$out/rotate.log" 2>&1 || { cat "$out/rotate.log"; exit 2; }
expect rotated_macro "line1_odd read pins in the south half" $check "$out/rotated.odb" --floorplan "$floorplan"

python3 tests/faults/routing_layer.py flow/config.mk "$out/config.mk" >/dev/null || exit 2
expect routing_layer "MAX_ROUTING_LAYER M8" $check "$placed" --floorplan "$floorplan" --config "$out/config.mk"

exit $failed
