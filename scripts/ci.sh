#!/usr/bin/env bash
# CI steps, each run to its end; the summary line counts steps
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

signoff_step() {
  # signoff prints its verdict last; PARTIAL is the best an --only run gives
  "$@" | tee /dev/stderr | tail -n 1 | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

# Memory views that sign-off reads for power
step macro_views make macro-views

# The top's function checks run beside the flows from the start. The
# partition's run last in the flow sequence, once the layout steps have
# freed their cores, so that the two sequences end at about the same time.
rm -f "$out/function.result"
(
  passed=0
  failed=0
  failures=()
  step lock signoff lock
  step top_function signoff_step signoff run signoff/cpr_top_1250.toml -j 4 \
    --only lock,design,bench,mutants,coverage --out "$out/top_function"
  echo "$passed $failed ${failures[*]:-}" > "$out/function.result"
) &
function_job=$!

# The port core's unit bench, which takes the lock-loss count to
# saturation, the partition's unit benches, and the mutants of both
rm -f "$out/port_core.result"
(
  passed=0
  failed=0
  failures=()
  step port_core make port-core
  step port_core_mutants make port-core-mutants NUM_CORES=4
  step part_units make part-units
  step part_units_mutants make part-units-mutants NUM_CORES=4
  echo "$passed $failed ${failures[*]:-}" > "$out/port_core.result"
) &
port_core_job=$!

step model_studies python3 model/studies.py
step model_cases python3 model/gen_cases.py --check tests/cases
step reset_check make reset-check

# Partition through global placement, then its netlist and layout checks
step part_place make place LEVEL=cpr_part NUM_CORES=6
step part_equivalence make equivalence LEVEL=cpr_part
step part_floorplan make check-floorplan LEVEL=cpr_part
step part_scan_shift make scan-shift LEVEL=cpr_part SCAN_SHIFT_NETLIST=build/cpr_part/place/cpr_part.v
step part_early signoff_step signoff run signoff/cpr_part_1250.toml -j 4 \
  --early build/cpr_part/place/cpr_part.def --out "$out/part_early"

# Top on the placed partition's views
step top_place make place LEVEL=cpr_top NUM_CORES=6
step top_floorplan make check-floorplan LEVEL=cpr_top
step top_early signoff_step signoff run signoff/cpr_top_1250.toml -j 4 \
  --early build/cpr_top/place/cpr_top.def --out "$out/top_early"

step part_function signoff_step signoff run signoff/cpr_part_1250.toml -j 4 \
  --only lock,design,bench,mutants,coverage --out "$out/part_function"

wait "$function_job" "$port_core_job"
for sequence in function port_core; do
  if read -r sequence_passed sequence_failed sequence_failures < "$out/$sequence.result"; then
    passed=$((passed + sequence_passed))
    failed=$((failed + sequence_failed))
    function_failures="${function_failures:-} $sequence_failures"
  else
    failed=$((failed + 1))
    function_failures="${function_failures:-} $sequence sequence, which left no result"
  fi
done

echo
[ "$failed" -gt 0 ] && echo "failed: ${failures[*]:-} ${function_failures:-}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
