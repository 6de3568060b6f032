#!/usr/bin/env bash
# Release build: both levels of the 1.25 GHz grade rebuilt to GDS, the whole
# sign-off run of each at its release bars, the project's own checks, and
# release 1.3 rebuilt from its commit. Every step runs, and the summary
# counts them.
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

# The top reads the partition's hand-off views, which its flow writes again
# from the same database and settings
same_views() {
  local view
  for view in cpr_part.lef cpr_part_SS.lib cpr_part_FF.lib cpr_part_TT.lib; do
    cmp build/cpr_part/abstract/$view build/handoff/cpr_part/$view || return 1
    echo "same $view"
  done
}

# Memory views for sign-off's power
step macro_views make macro-views

# Partition of the 1.25 GHz grade. Its whole run comes before the top's,
# whose levels check reads it.
step part_final make final LEVEL=cpr_part
step part_handoff make handoff LEVEL=cpr_part
step part_signoff verdict signoff run signoff/cpr_part_1250.toml -j 6 --release
step part_handoff_check make handoff-check LEVEL=cpr_part
step part_scan_shift make scan-shift LEVEL=cpr_part
step part_ir_drop make ir-drop LEVEL=cpr_part

# Top of the 1.25 GHz grade, on the partition's hand-off views
step top_final make final LEVEL=cpr_top
step top_partition_views same_views
step top_signoff verdict signoff run signoff/cpr_top_1250.toml -j 6 --release
step top_handoff make handoff LEVEL=cpr_top
step top_handoff_check make handoff-check LEVEL=cpr_top
step top_scan_shift make scan-shift LEVEL=cpr_top
step top_flat_timing make flat-timing LEVEL=cpr_top
step top_ir_drop make ir-drop LEVEL=cpr_top

# The same GDS and hand-off bytes as the build that recorded them
step release_bytes sha256sum --check runs/release_1.5.sha256

# Release 1.3, the 1.125 GHz grade with its metal-only ECO, rebuilt from its
# commit at its recorded bytes
step release_1.3 make release-1.3

# Whole design
step reset_check make reset-check
step vt_share make vt-share
step port_core make port-core
step port_core_mutants make port-core-mutants
step part_units make part-units
step part_units_mutants make part-units-mutants

echo
[ "$failed" -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
