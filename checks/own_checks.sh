#!/bin/sh
# The project's own checks of the final layout, for the targets that signoff does not measure
cd "$(dirname "$0")/.."
out=build/checks
mkdir -p "$out"
rm -f "$out/own_checks.txt"
final=build/flow/final

check() {
  name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  echo "$name $result" >> "$out/own_checks.txt"
  echo "$name $result: $(tail -1 "$out/$name.log")"
}

check floorplan make check-floorplan
check reset_rtl checks/reset_xcheck.sh
check reset_netlist checks/reset_xcheck.sh $final/final.v build/checks/xcheck_final
check netlist python3 checks/netlist_stats.py $final/final.v
check scan_shift checks/scan_shift.sh $final/final.v
check power python3 checks/power_ratio.py --threads ${THREADS:-4}

passed=$(grep -c ' pass$' "$out/own_checks.txt")
failed=$(grep -c ' FAIL$' "$out/own_checks.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
