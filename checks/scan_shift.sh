#!/bin/sh
# Scan shift check of a netlist in Icarus
# Usage: checks/scan_shift.sh [netlist.v | stage.odb] [output folder] [chain list]
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/final/final.v}
out=${2:-build/checks/scan}
chain_list=${3-build/flow/reports/scan_chains.txt}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sim_limit=${SCAN_TIME_LIMIT:-3600}
mkdir -p "$out"
rm -f "$out/trace.json" "$out/plusargs" "$out/shift.vvp" "$out/build.log" "$out/run.log" "$out/summary.txt"

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
if [ -n "$chain_list" ] && [ ! -f "$chain_list" ]; then
  fail "no chain list $chain_list"
fi

# netlist from a database
case $netlist in
  *.odb)
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/netlist.v" > "$out/write_verilog.tcl"
    openroad -no_init -no_splash -exit -threads 1 "$out/write_verilog.tcl" > "$out/write_verilog.log" 2>&1 \
      || fail "write_verilog from $netlist"
    netlist=$out/netlist.v
    ;;
esac

# cell models
# The kit has Verilog for RVT only, so LVT and SLVT copies are renamed from it here. Every
# flop and latch output also gets 50 ps. Without it the zero-delay clock tree, gates and test
# mux leave some flops a few delta cycles behind their chain neighbours, and a netlist after
# clock tree synthesis shifts wrong bits.
# The timing-check gates of the sequential cells only feed specify blocks, which Icarus
# ignores, so we drop them and save about a third of the shift time.
models=""
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v"; do
  base=$(basename "$file" .v)
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.05 (\2, int_fwire_\3);/' \
        -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' \
        "$file" > "$out/${base}_$flavour.v"
    models="$models $out/${base}_$flavour.v"
  done
done
macros="macros/fakeram_256x128.v macros/fakeram_256x64.v"

# chains traced from scan_out back to scan_in
python3 checks/scan_shift.py trace "$netlist" --models $models $macros \
  ${chain_list:+--chain-list "$chain_list"} --out "$out" || fail "trace crashed"
[ -f "$out/plusargs" ] || fail "trace wrote no lengths"

# build and shift
start=$(date +%s)
timeout "$sim_limit" iverilog -g2012 -gno-assertions -o "$out/shift.vvp" -s scan_shift_tb \
  checks/scan_shift_tb.sv "$netlist" $macros $models > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build"; }
built=$(date +%s)
timeout "$sim_limit" vvp -n "$out/shift.vvp" $(cat "$out/plusargs") > "$out/run.log" 2>&1
status=$?
done_at=$(date +%s)
grep -v '^chain [0-9]* length' "$out/run.log" | grep '^chain' | head -24
echo "build $((built - start)) s, shift $((done_at - built)) s"
[ $status -eq 0 ] || { tail -5 "$out/run.log"; fail "simulation exit $status"; }

python3 checks/scan_shift.py report "$out/trace.json" "$out/run.log" > "$out/summary.txt" 2>&1
cat "$out/summary.txt"
grep -q '^SCAN PASS$' "$out/summary.txt" && exit 0
grep -q '^SCAN FAIL' "$out/summary.txt" || echo "SCAN FAIL report"
exit 1
