#!/bin/bash
# Usage: BUILD=DIR CI_DIR=DIR scripts/run_tests.sh UNIT_BENCH...

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
ci=${CI_DIR:-$build/ci}
logs=$ci/logs
rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS

# The last line of a failed step's log that says something, make's own lines aside
reason_of() {
  grep -v -E '^make(\[[0-9]+\])?: |^\s*$' "$1" | tail -1 | cut -c1-200
}

# step NAME MAKE_ARGUMENTS...
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict
  if make -s --no-print-directory BUILD="$build" CI_DIR="$ci" "$@" > "$logs/$name.log" 2>&1; then
    verdict="PASS  $name"
  else
    verdict="FAIL  $name: $(reason_of "$logs/$name.log")"
  fi
  verdict="$verdict ($((SECONDS - start)) s)"
  echo "$verdict" > "$logs/$name.verdict"
  echo "$verdict"
}

# skip NAME REASON
skip() {
  echo "FAIL  $1: not run, $2" | tee "$logs/$1.verdict"
}

# Memory views that the sign-off configuration names, made once before the steps that read them
step views views

# Unit benches, then the testbench with mutants, beside the flow
(
  for bench in "$@"; do
    step "unit-$bench" "unit-$bench"
  done
  step function function
) &
side=$!

# The flow, then the checks of the placed design
# Later steps take the placement as it stands (-o), so that parallel makes never rebuild it.
step synth synth
if grep -q ^PASS "$logs/synth.verdict"; then
  step floorplan floorplan
else
  skip floorplan "synthesis failed"
fi
if grep -q ^PASS "$logs/floorplan.verdict"; then
  step place place
else
  skip place "the floorplan failed"
fi
placed=(early check check-faults)
if grep -q ^PASS "$logs/place.verdict"; then
  hold=(-o "$build/place/placed.odb")
  step early early EARLY_DIR="$ci/early" "${hold[@]}" &
  early=$!
  step check check "${hold[@]}"
  step check-faults check-faults "${hold[@]}"
  step cts cts "${hold[@]}"
else
  for name in "${placed[@]}"; do
    skip "$name" "placement failed"
  done
  skip cts "placement failed"
fi
if grep -q ^PASS "$logs/cts.verdict"; then
  step route route -o "$build/place/placed.odb" -o "$build/cts/cts.odb"
else
  skip route "the clock tree failed"
fi
if grep -q ^PASS "$logs/route.verdict"; then
  step eco eco -o "$build/place/placed.odb" -o "$build/cts/cts.odb" -o "$build/route/routed.odb"
else
  skip eco "routing failed"
fi
routed=(route-check clocks capture-skew equivalence scan-flush scan-faults reset-x reset-faults)
if grep -q ^PASS "$logs/eco.verdict"; then
  hold=(-o "$build/place/placed.odb" -o "$build/cts/cts.odb" -o "$build/route/routed.odb" -o "$build/eco/eco.odb")
  step equivalence equivalence EQUIVALENCE_DIR="$ci/equivalence" "${hold[@]}" &
  equivalence=$!
  step route-check route-check "${hold[@]}"
  step clocks clocks CLOCKS_DIR="$ci/clocks" "${hold[@]}"
  step capture-skew capture-skew CAPTURE_SKEW_DIR="$ci/capture_skew" CAPTURE_SKEW_RUN=ci "${hold[@]}"
  for name in scan-flush scan-faults reset-x reset-faults; do
    step $name $name GATE_DIR="$ci/gate" "${hold[@]}"
  done
  wait $equivalence
else
  for name in "${routed[@]}"; do
    skip "$name" "the ECO stage failed"
  done
fi
step clock-faults clock-faults
step capture-skew-faults capture-skew-faults
step route-faults route-faults
step abstract-faults abstract-faults
step abstract-views abstract-views
wait $early
wait $side

# Summary, in a fixed order
echo
passed=0
failed=0
for name in views $(printf 'unit-%s\n' "$@") function synth floorplan place "${placed[@]}" cts route eco "${routed[@]}" \
    clock-faults capture-skew-faults route-faults abstract-faults abstract-views; do
  if [ ! -f "$logs/$name.verdict" ]; then
    echo "FAIL  $name: no verdict"
    failed=$((failed + 1))
    continue
  fi
  cat "$logs/$name.verdict"
  if grep -q ^PASS "$logs/$name.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "total time $((SECONDS - begin)) s; logs in $logs"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
