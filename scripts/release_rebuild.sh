#!/usr/bin/env bash
# Rebuild of an earlier release from its commit, with the GDS files and
# hand-off manifests held to the SHA-256 recorded for it in runs/
set -euo pipefail

cd "$(dirname "$0")/.."
version=${1:?release version, 1.0 or 1.1}
cores=${NUM_CORES:-6}
case $version in
  1.0) commit=c6d018ed89a903b25ed3630396e7b8c4f0586bba ;;
  1.1) commit=e49f20902ce79555ed0c5919fb6bf59477050d00 ;;
  *) echo "No release $version"; exit 1 ;;
esac
record=$PWD/runs/release_$version.sha256
git cat-file -e "$commit^{commit}" || { echo "FAIL commit $commit of release $version is not in this clone"; exit 1; }

# The release's files alone, outside this checkout's build folder
work=build/releases/$version
rm -rf "$work" && mkdir -p "$work"
git archive "$commit" | tar -x -C "$work"
cd "$work"
mkdir -p build

make final LEVEL=cpr_part NUM_CORES=$cores
make handoff LEVEL=cpr_part NUM_CORES=$cores
make final LEVEL=cpr_top NUM_CORES=$cores
if [ "$version" = 1.0 ]; then
  make handoff LEVEL=cpr_top NUM_CORES=$cores
else
  make eco LEVEL=cpr_top NUM_CORES=$cores
  make handoff LEVEL=cpr_top LAYOUT=eco NUM_CORES=$cores
fi

sha256sum --check "$record"
echo "PASS release $version rebuilt from ${commit:0:7} with its recorded bytes"
