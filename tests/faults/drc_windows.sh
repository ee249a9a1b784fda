#!/bin/bash
# checks/drc_windows.py must refuse a draw whose window layouts and marker databases
# do not agree: two windows far apart get each other's markers
set -u
run=${1:?usage: tests/faults/drc_windows.sh SIGNOFF_DRC_RUN_FOLDER [OUTPUT_DIR]}
out=${2:-build/checks/drc_windows_faults}
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out/clean/drc" "$out/swapped/drc"

# two window files of the draw whose windows lie furthest apart
$python checks/drc_windows.py "$run" --total 513 --map >"$out/map.log" 2>&1 || { cat "$out/map.log"; exit 2; }
read -r first second < <(sed -n 's/^  \(window[0-9]*\)\.gds column \([0-9]*\) row \([0-9]*\)$/\1 \2 \3/p' "$out/map.log" |
  sort -k2,2n -k3,3n | sed -n '1p;$p' | awk '{printf "%s ", $1}')
if [ -z "${first:-}" ] || [ -z "${second:-}" ]; then
  echo "drc_windows fault: no window map in $out/map.log"
  exit 2
fi
for name in "$first" "$second"; do
  cp "$run/drc/$name.gds" "$out/clean/drc/"
  cp "$run/drc/$name.lyrdb" "$out/clean/drc/"
  cp "$run/drc/$name.gds" "$out/swapped/drc/"
done
cp "$run/drc/$first.lyrdb" "$out/swapped/drc/$second.lyrdb"
cp "$run/drc/$second.lyrdb" "$out/swapped/drc/$first.lyrdb"

$python checks/drc_windows.py "$out/clean" --total 513 >"$out/clean.log" 2>&1
clean=$?
$python checks/drc_windows.py "$out/swapped" --total 513 >"$out/swapped.log" 2>&1
swapped=$?
echo "clean pair ($first, $second): exit $clean; swapped markers: exit $swapped, $(tail -1 "$out/swapped.log")"
if [ $clean -eq 0 ] && [ $swapped -ne 0 ] && grep -q "outside its window" "$out/swapped.log"; then
  echo "drc_windows fault: caught"
  exit 0
fi
echo "drc_windows fault: NOT caught"
exit 1
