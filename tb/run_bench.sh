#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
kit=$FLOW_HOME/platforms/asap7/verilog
period_ns=${PERIOD_NS:-1.0}
mkdir -p "$build/models" "$build/logs"

# run-time copies of kit models: the clock gate under the cell name the RTL uses, with the
# timing-check wires tied to their pins, and the plate macro with plain writes instead of OR
seq=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
awk '/^primitive altos_latch /{p=1} p{print} /^endprimitive/{if(p) exit}' "$seq" > "$build/models/icg.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$seq" \
  | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_\([A-Z]*\)/\1/g' >> "$build/models/icg.v"
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/fakeram7_2048x39.v" > "$build/models/fakeram7_2048x39.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/fakeram7_2048x39.v"

rtl=("$root/rtl/keyer_pkg.sv")
for f in "$root"/rtl/*.sv; do
  [[ $f == */keyer_pkg.sv ]] || rtl+=("$f")
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module keyer_tb \
  -Mdir "$build/obj" -o keyer_tb \
  "${rtl[@]}" "$build/models/icg.v" "$build/models/fakeram7_2048x39.v" \
  "$root/tb/models/fakeram7_64x256.sv" "$root/tb/keyer_tb_pkg.sv" "$root/tb/keyer_tb.sv" \
  > "$build/logs/build.log" 2>&1 || { grep -E '%Error' "$build/logs/build.log" | head -20; exit 1; }

cd "$root"

# --bad runs the vector test on a file with one wrong expected value, and passes only if that run fails
if [ "${1:-}" = "--bad" ]; then
  log=$build/logs/vectors_bad.log
  "$build/obj/keyer_tb" +test=vectors +vectors=tests/cases/arith_vectors_bad.mem +period_ns=$period_ns > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -1)
  grep -m2 '^ERROR' "$log" || true
  echo "$last"
  [[ $last == "BENCH FAIL"* ]]
  exit
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=handover" "+test=stalls +seed=3" "+test=markers" "+test=swap" "+test=ahb"
        "+test=video_reset +seed=5" "+test=fabric_reset +seed=7" "+test=reset_min +seed=11"
        "+test=reset_handshake" "+test=settings" "+test=vectors")
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$build/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/keyer_tb" $run +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  printf '%-32s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ]; then
    failed=1
  fi
done
exit $failed
