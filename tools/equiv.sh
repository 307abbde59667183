#!/usr/bin/env bash
# words: output folder, top module, synthesized netlist, laid-out database (placed or routed), RTL files
set -euo pipefail
out_arg=$1 top=$2 netlist=$3 layout_odb=$4
shift 4
tools=$(realpath "$(dirname "$0")")

# eqcheck refuses a path through a symbolic link, so every path is resolved
mkdir -p "$out_arg"
out=$(realpath "$out_arg")
netlist=$(realpath "$netlist")
layout_odb=$(realpath "$layout_odb")
stages=$(dirname "$netlist")/stages
rtl_files=()
for file in "$@"; do rtl_files+=("$(realpath "$file")"); done
liberty=()
for lib in $EQUIV_LIBERTY; do liberty+=("$(realpath "$lib")"); done

quoted_list() {
  local items=() item
  for item in "$@"; do items+=("'$item'"); done
  local IFS=,
  echo "[${items[*]}]"
}

# a job folder with the reference and the synthesis stages in in/, which eqcheck wants one folder down
prepare() {
  local folder=$out/$1
  shift
  rm -rf "$folder"
  mkdir -p "$folder/in"
  local options=(--top "$top" --threads "$EQUIV_THREADS" "$@")
  for lib in "${liberty[@]}"; do options+=(--lib "$lib"); done
  gatesyn ref "${options[@]}" --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "${rtl_files[@]}" \
    > "$folder/ref.log" 2>&1 || { cat "$folder/ref.log"; return 1; }
  if [[ -d $stages ]]; then
    cp -r "$stages" "$folder/in/stages"
  else
    echo "equiv: no stages beside $netlist, the proof runs without hints"
  fi
}

write_job() {
  local folder=$out/$1 constants=$2
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted_list "${liberty[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted_list $EQUIV_CLOCKS)"
    # the two clocks need control_rule off, which leaves pulses and crossings to timing and simulation
    echo "control_rule: off"
    if [[ -n $constants ]]; then echo "constants: $constants"; fi
    if [[ -d $folder/in/stages ]]; then echo "hints: ['in/stages']"; fi
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$folder/job.yaml"
}

# any exit but 0 fails, no answer and a timeout included, and leaves points.txt beside the job
prove() {
  local name=$1 folder=$out/$1 start seconds status=0
  start=$EPOCHREALTIME
  (cd "$folder" && timeout --kill-after=30 $((EQUIV_WALL_S + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1) \
    || status=$?
  seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
  grep -h 'Verdict:' "$folder/eqcheck.out" | sed 's/^.*\] //' || true
  if ((status == 0)); then
    printf 'equiv %s: pass in %s s\n' "$name" "$seconds"
    return 0
  fi
  if [[ -f $folder/report.json ]]; then
    python3 "$tools/equiv_points.py" "$folder/report.json" > "$folder/points.txt"
  else
    echo "no report, eqcheck ended with exit $status" > "$folder/points.txt"
  fi
  printf 'equiv %s: FAIL (exit %d) in %s s, points in %s\n' "$name" "$status" "$seconds" "$folder/points.txt"
  head -n 20 "$folder/points.txt"
  return 1
}

failed=0

# synthesized netlist
prepare synth
cp "$netlist" "$out/synth/in/net.v"
write_job synth ""
prove synth || failed=1

# netlist of the layout, with the scan flops held in function mode and the scan outputs taken off both sides,
# since the RTL ties them low and the stitched chains will drive them
remove_ports=()
for port in $EQUIV_SCAN_OUTPUTS; do remove_ports+=(--remove-port "$port"); done
prepare layout "${remove_ports[@]}"
STAGE_ODB=$layout_odb STAGE_VERILOG=$out/layout/$top.v PROVED_VERILOG=$out/layout/in/net.v \
  REMOVE_PORTS="$EQUIV_SCAN_OUTPUTS" $EQUIV_NETLIST_CMD "$tools/layout_netlist.tcl" > "$out/layout/netlist.log" 2>&1 \
  || { cat "$out/layout/netlist.log"; exit 1; }
write_job layout "{$EQUIV_SCAN_ENABLE: 0}"
prove layout || failed=1

exit $failed
