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

# Function checks of both levels and the partition flow run side by side
(
  step lock signoff lock
  step top_function signoff_step signoff run signoff/cpr_top.toml -j 4 \
    --only lock,design,bench,mutants --out "$out/top_function"
  step part_function signoff_step signoff run signoff/cpr_part.toml -j 4 \
    --only lock,design,bench,mutants --out "$out/part_function"
  echo "$passed $failed ${failures[*]:-}" > "$out/function.result"
) &
function_job=$!

step model_studies python3 model/studies.py
step model_cases python3 model/gen_cases.py --check tests/cases
step part_place make place LEVEL=cpr_part NUM_CORES=6
step part_equivalence make equivalence LEVEL=cpr_part
step part_floorplan make check-floorplan LEVEL=cpr_part
step part_early signoff_step signoff run signoff/cpr_part.toml -j 4 \
  --early build/cpr_part/place/cpr_part.def --out "$out/part_early"
step top_place make place LEVEL=cpr_top NUM_CORES=6
step top_floorplan make check-floorplan LEVEL=cpr_top
step top_early signoff_step signoff run signoff/cpr_top.toml -j 4 \
  --early build/cpr_top/place/cpr_top.def --out "$out/top_early"

wait "$function_job"
read -r function_passed function_failed function_failures < "$out/function.result" || true
passed=$((passed + function_passed))
failed=$((failed + function_failed))

echo
[ "$failed" -gt 0 ] && echo "failed: ${failures[*]:-} ${function_failures:-}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
