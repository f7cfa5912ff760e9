#!/bin/sh
# CI checks: function sign-off beside the flow through placement, then the placed checks
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-8}

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  echo "$name $result $(( $(date +%s) - start )) s" >> "$out/steps.txt"
  echo "$name $result"
}

# Function checks need only the sources, so they run beside the flow.
step function signoff run signoff/kenilworth_mor.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/function &
function_job=$!

step flow make place THREADS=$threads
step floorplan make check-floorplan THREADS=$threads
step early make early THREADS=$threads
step xcheck make xcheck
step netlist make netlist-check
step random tb/run_random.sh 100000 1 2 3 4
wait $function_job

echo
cat "$out/steps.txt"
passed=$(grep -c ' pass ' "$out/steps.txt")
failed=$(grep -c ' FAIL ' "$out/steps.txt")
for name in $(awk '$2 == "FAIL" {print $1}' "$out/steps.txt"); do
  echo "--- $name"
  tail -15 "$out/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 7 ]
