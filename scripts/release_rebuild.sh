#!/usr/bin/env bash
# Rebuild of an earlier release from its commit, with the GDS files and
# hand-off manifests held to the SHA-256 recorded for it in runs/
set -euo pipefail

cd "$(dirname "$0")/.."
checkout=$PWD
version=${1:?release version, 1.0 to 1.3}
cores=${NUM_CORES:-6}
case $version in
  1.0) commit=c6d018ed89a903b25ed3630396e7b8c4f0586bba ;;
  1.1) commit=e49f20902ce79555ed0c5919fb6bf59477050d00 ;;
  1.2) commit=c0fb0e2dbc034f333ed02eda4da10b04b01a5f7c ;;
  1.3) commit=3353ba066601189c36011b4d4c03e2b05932176f ;;
  *) echo "No release $version"; exit 1 ;;
esac
record=$checkout/runs/release_$version.sha256
git cat-file -e "$commit^{commit}" || { echo "FAIL commit $commit of release $version is not in this clone"; exit 1; }

# The release's files alone, outside this checkout's build folder
work=build/releases/$version
rm -rf "$work" && mkdir -p "$work"
git archive "$commit" | tar -x -C "$work"
cd "$work"
mkdir -p build

# From 1.3 the partition's hand-off SPEF is sign-off's extraction, which
# reads the memory views, and the top is the metal-only ECO on release 1.2
[ "$version" != 1.3 ] || make macro-views
make final LEVEL=cpr_part NUM_CORES=$cores
make handoff LEVEL=cpr_part NUM_CORES=$cores
[ "$version" = 1.3 ] || make final LEVEL=cpr_top NUM_CORES=$cores
case $version in
  1.0)
    make handoff LEVEL=cpr_top NUM_CORES=$cores
    ;;
  1.1)
    make eco LEVEL=cpr_top NUM_CORES=$cores
    make handoff LEVEL=cpr_top LAYOUT=eco NUM_CORES=$cores
    ;;
  1.2)
    # The top's hand-off SPEF is sign-off's extraction, and sign-off writes
    # the time of its run into the header. The copy's date is emptied, as
    # the partition's is, and the manifest written again, so that the
    # rebuilt bytes can be compared with the record.
    make macro-views
    signoff run signoff/cpr_top.toml --only parasitics -j $cores --out build/signoff/cpr_top
    make handoff LEVEL=cpr_top NUM_CORES=$cores
    sed -i '1,20s/^\*DATE .*/*DATE ""/' build/handoff/cpr_top/cpr_top.spef
    (cd build/handoff/cpr_top && sha256sum $(ls | grep -v '^log$\|^manifest')) > build/handoff/cpr_top/manifest.txt
    ;;
  1.3)
    # The ECO reads release 1.2 from build/releases/1.2 in its own tree, and
    # that tree's make release-1.2 needs git. Release 1.2 is rebuilt from
    # this checkout instead, held to its own record, and linked in.
    NUM_CORES=$cores bash "$checkout/scripts/release_rebuild.sh" 1.2
    mkdir -p build/releases
    ln -s "$checkout/build/releases/1.2" build/releases/1.2
    make eco LEVEL=cpr_top NUM_CORES=$cores
    make handoff LEVEL=cpr_top LAYOUT=eco NUM_CORES=$cores
    ;;
esac

sha256sum --check "$record"
echo "PASS release $version rebuilt from ${commit:0:7} with its recorded bytes"
