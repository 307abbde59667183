#!/usr/bin/env bash
# words: output folder, top module, released netlist, resynthesized netlist, patched RTL files
# eqcheck compares the two netlists; its report gives the ECO points, written to points.txt
set -euo pipefail
out_arg=$1 top=$2 released=$3 patched=$4
shift 4
tools=$(realpath "$(dirname "$0")")

mkdir -p "$out_arg"
out=$(realpath "$out_arg")
rm -rf "$out/in" "$out/report.json" "$out/points.txt"
mkdir -p "$out/in"
liberty=()
for lib in $EQUIV_LIBERTY; do liberty+=("$(realpath "$lib")"); done
options=(--top "$top" --threads "$EQUIV_THREADS")
for lib in "${liberty[@]}"; do options+=(--lib "$lib"); done
rtl_files=()
for file in "$@"; do rtl_files+=("$(realpath "$file")"); done

# the reference's box list names the memories for both netlists
gatesyn ref "${options[@]}" --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${rtl_files[@]}" > "$out/ref.log" 2>&1 \
  || { cat "$out/ref.log"; exit 1; }
cp "$(realpath "$released")" "$out/in/released.v"
cp "$(realpath "$patched")" "$out/in/patched.v"
libraries=$(printf "'%s'," "${liberty[@]}")
clocks=$(printf "'%s'," $EQUIV_CLOCKS)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/released.v', 'in/ref.v.boxes']
  - ['in/patched.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%,}]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%,}]
control_rule: off
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# exit 1 is the expected verdict, since the function changed; anything else decides nothing
status=0
(cd "$out" && timeout --kill-after=30 $((EQUIV_WALL_S + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
if ((status == 0)); then
  echo "eco points: the patched netlist equals the released one, so there is nothing to patch"
  exit 1
fi
if ((status != 1)) || [[ ! -f $out/report.json ]]; then
  echo "eco points: eqcheck ended with exit $status, see $out/eqcheck.out"
  exit 1
fi
python3 "$tools/eco_points.py" "$out/report.json" > "$out/points.txt"
cat "$out/points.txt"
