#!/bin/bash
# Each fault planted in a copy of the placed DEF or of the flow's settings must fail the floorplan and scan target
# check with its own message. Takes PLANTED_DIR, PLACED_DEF, FLOORPLAN_DEF, FLOW_CONFIG and DEF_CMD.
set -u
status=0
rm -rf "$PLANTED_DIR"

plant() {
  local fault=$1 says=$2
  local dir=$PLANTED_DIR/$fault
  mkdir -p "$dir"
  cp "$(dirname "$FLOW_CONFIG")"/*.mk "$dir"/
  case $fault in
    stats_count)
      awk '/^export STATS_REGION_COUNT =/ { $4 += 32 } 1' "$dir/config.mk" > "$dir/config.mk.new" ;;
    stats_moved)
      sed -e 's/^export STATS_REGION_REGISTERS = .*/export STATS_REGION_REGISTERS = u_stats.gen_field?6?.near_count_q*/' \
        -e 's/^export STATS_REGION_COUNT = .*/export STATS_REGION_COUNT = 32/' "$dir/config.mk" > "$dir/config.mk.new" ;;
  esac
  [ -f "$dir/config.mk.new" ] && mv "$dir/config.mk.new" "$dir/config.mk"

  if ! FAULT=$fault PLANTED_DEF=$dir/placed.def STATS_PATTERN='u_stats.gen_field?6?.near_count_q*' \
      $DEF_CMD tests/cases/placement_faults.tcl > "$dir/plant.log" 2>&1; then
    echo "FAIL $fault: the fault could not be planted, see $dir/plant.log"
    status=1
    return
  fi
  grep '^planted' "$dir/plant.log"
  if FLOORPLAN_DEF=$FLOORPLAN_DEF PLACED_DEF=$dir/placed.def FLOW_CONFIG=$dir/$(basename "$FLOW_CONFIG") \
      $DEF_CMD flow/check_targets.tcl > "$dir/check.log" 2>&1; then
    echo "FAIL $fault: the floorplan and scan target check passed it"
    status=1
  elif ! grep -E "$says" "$dir/check.log"; then
    echo "FAIL $fault: the check failed without '$says', see $dir/check.log"
    status=1
  fi
}

plant spare_moved '^FAIL spare cells .*outside their region'
plant spare_untied '^FAIL spare connections .*is not tied'
plant spare_scan '^FAIL spare connections .*is a scan flop'
plant stats_count '^FAIL statistics region .*registers match'
plant stats_moved '^FAIL statistics region .*1 outside .*near_count_q'
exit $status
