#!/bin/sh
# Four-state reset check in Icarus, on the RTL or on a netlist
# Usage: checks/reset_xcheck.sh [netlist.v] [output folder]
set -e
cd "$(dirname "$0")/.."
netlist=${1:-}
out=${2:-build/checks/xcheck}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

if [ -z "$netlist" ]; then
  design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
else
  # The kit ships Verilog for the RVT cells only, so the LVT and SLVT names are
  # made from them at run time, outside the repository.
  design=$netlist
  models=""
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    base=$(basename "$file" .v)
    for flavour in L SL; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$out/${base}_$flavour.v"
      models="$models $out/${base}_$flavour.v"
    done
    models="$models $file"
  done
fi

iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  checks/reset_xcheck_tb.v $design macros/fakeram_256x128.v macros/fakeram_256x64.v $models \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "XCHECK FAIL build"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
tail -5 "$out/run.log"
grep -q '^XCHECK PASS$' "$out/run.log"
