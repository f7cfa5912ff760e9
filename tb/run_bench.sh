#!/bin/sh
# Builds the bench with Verilator and runs every run in tb/runs.txt, from the project's root.
# Usage: tb/run_bench.sh [run ...]
set -e
cd "$(dirname "$0")/.."
out=build/tb
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module kenilworth_mor_tb -Mdir "$out/obj" -o kenilworth_mor_tb \
  tb/kenilworth_mor_tb.sv rtl/*.sv macros/fakeram_256x128.v macros/fakeram_256x64.v \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
status=0
grep -v '^#' tb/runs.txt | while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed 's/.*+test=\([^ ]*\).*/\1/')
  case " $* " in "  ") ;; *" $test "*) ;; *) continue ;; esac
  start=$(date +%s.%N)
  "$out/obj/kenilworth_mor_tb" $plusargs +period_ns=0.888 > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -E '^BENCH' "$out/$name.log" | tail -1)"
done
