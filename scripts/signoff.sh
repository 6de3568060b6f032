#!/usr/bin/env bash
# Release build: the partition rebuilt to GDS, the top as the metal-only ECO
# on release 1.2, the whole sign-off run of each at its release bars, and
# the project's own checks. Every step runs, and the summary counts them.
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

# Partition, untouched since release 1.2: its GDS must keep that release's
# bytes. Its whole run comes before the top's, whose levels check reads it.
step part_final make final LEVEL=cpr_part
step part_gds_release sha256sum --check <(grep ' build/cpr_part/final.gds$' runs/release_1.2.sha256)
step part_handoff make handoff LEVEL=cpr_part
step part_signoff verdict signoff run signoff/cpr_part.toml -j 6 --release
step part_handoff_check make handoff-check LEVEL=cpr_part
step part_scan_shift make scan-shift LEVEL=cpr_part
step part_ir_drop make ir-drop LEVEL=cpr_part

# Top: release 1.2 rebuilt from its commit at its recorded bytes, then the
# metal-only ECO of the 1.3 change request on its routed database, signed
# off against the synthesized 1.3 RTL
step release_1.2 make release-1.2
step top_synth make synth LEVEL=cpr_top
step top_eco make eco LEVEL=cpr_top
step top_eco_paths make eco-paths LEVEL=cpr_top
step top_partition_views same_views
step top_signoff verdict signoff run signoff/cpr_top_eco.toml -j 6 --release
step top_handoff make handoff LEVEL=cpr_top LAYOUT=eco
step top_handoff_check make handoff-check LEVEL=cpr_top LAYOUT=eco
step top_scan_shift make scan-shift LEVEL=cpr_top LAYOUT=eco
step top_flat_timing make flat-timing LEVEL=cpr_top LAYOUT=eco
step top_ir_drop make ir-drop LEVEL=cpr_top LAYOUT=eco

# Whole design
step reset_check make reset-check
step vt_share make vt-share LAYOUT=eco
step port_core make port-core
step port_core_mutants make port-core-mutants

echo
[ "$failed" -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
