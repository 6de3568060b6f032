#!/usr/bin/env bash
# Release build: both levels to GDS, the whole sign-off run of each at its
# release bars, and the project's own checks. Every step runs, and the
# summary counts them.
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/release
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

# The sign-off command's verdict is its last line
verdict() {
  "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# Memory views for sign-off's power
step macro_views make macro-views

# Partition, then its whole run, which the top's levels check reads
step part_final make final LEVEL=cpr_part
step part_handoff make handoff LEVEL=cpr_part
step part_signoff verdict signoff run signoff/cpr_part.toml -j 6 --release
step part_scan_shift make scan-shift LEVEL=cpr_part
step part_ir_drop make ir-drop LEVEL=cpr_part

# Release 1.0 of the top, rebuilt on the routed partition's views, and both
# levels' GDS held to the bytes of that release
step top_release_1_0 make release-1.0

# Release 1.1: the lock-loss ECO on the release 1.0 top, its views and its
# whole sign-off run
step top_eco make eco LEVEL=cpr_top
step top_handoff make handoff LEVEL=cpr_top LAYOUT=eco
step top_signoff verdict signoff run signoff/cpr_top_eco.toml -j 6 --release
step top_handoff_check make handoff-check LEVEL=cpr_top LAYOUT=eco
step top_scan_shift make scan-shift LEVEL=cpr_top LAYOUT=eco
step top_flat_timing make flat-timing LEVEL=cpr_top LAYOUT=eco
step top_ir_drop make ir-drop LEVEL=cpr_top LAYOUT=eco

# Whole design, with the ECO's sources and netlist
step reset_check make reset-check LAYOUT=eco
step vt_share make vt-share LAYOUT=eco

echo
[ "$failed" -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
