#!/usr/bin/env bash
# Equivalence of a layout's netlist with the RTL: a gatesyn reference, an
# eqcheck job, and only exit status 0 passes
set -euo pipefail

netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
tools=$(dirname "$(realpath "$0")")
stages=$(realpath "$(dirname "$netlist")/../synth/stages")

# eqcheck refuses inputs in its own folder and paths through links
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

parameters=()
set -- $VERILOG_TOP_PARAMS
while [ $# -ge 2 ]; do parameters+=(-G "$1=$2"); shift 2; done
libraries=()
for library in $SYNTH_LIB_FILES; do libraries+=(--lib "$library"); done
removed=()
for port in $EQ_REMOVED_OUTPUTS; do removed+=(--remove-port "$port"); done

"$SYNTH_EXE" ref --top "$DESIGN_NAME" "${libraries[@]}" "${parameters[@]}" "${removed[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $VERILOG_FILES

python3 "$tools/eqcheck_netlist.py" "$netlist" "$work/in/net.v" "$EQ_REMOVED_OUTPUTS" "$EQ_IGNORED_CELLS"

quoted() { local items=(); for item in "$@"; do items+=("'$item'"); done; local IFS=,; echo "${items[*]}"; }
constants=$(for pair in $EQ_CONSTANTS; do printf '%s, ' "${pair/:/: }"; done | sed 's/, $//')
sed -e "s|@TOP@|$DESIGN_NAME|" \
    -e "s|@LIBERTY@|$(quoted $SYNTH_LIB_FILES)|" \
    -e "s|@CLOCKS@|$(quoted $EQ_CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$NUM_CORES|" \
    -e "s|@BUDGET@|$EQ_BUDGET_S|" \
    "$tools/eqcheck_job.yaml" > "$work/job.yaml"

cd "$work"
status=0
"$EQCHECK_EXE" --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
echo "eqcheck exit status $status"
exit $status
