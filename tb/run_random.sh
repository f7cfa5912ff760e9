#!/bin/sh
# Builds the random bench and runs it from each seed given (default 1 to 4), from the project's root.
# Usage: tb/run_random.sh [cycles] [seed ...]
cd "$(dirname "$0")/.."
out=build/random_tb
mkdir -p "$out"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module random_tb -Mdir "$out/obj" -o random_tb \
  tb/random_tb.sv rtl/*.sv macros/fakeram_256x128.v macros/fakeram_256x64.v \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
cycles=${1:-100000}
[ $# -gt 0 ] && shift
seeds=${*:-1 2 3 4}
status=0
for seed in $seeds; do
  "$out/obj/random_tb" +seed="$seed" +cycles="$cycles" > "$out/seed$seed.log" 2>&1
  if grep -q '^RANDOM PASS' "$out/seed$seed.log"; then
    echo "seed $seed pass"
  else
    echo "seed $seed FAIL: $(grep -m1 -E 'Error|Assertion' "$out/seed$seed.log")"
    status=1
  fi
done
exit $status
