#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/handoff
flow=build/flow
top_build=
top_only=0
hold_pattern=
while [ $# -gt 0 ]; do
  case $1 in
    --flow) flow=$2; shift 2 ;;
    --top-build) top_build=$2; shift 2 ;;
    --top-only) top_only=1; shift ;;
    --hold-pattern) hold_pattern=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "handoff: unknown argument $1" >&2; exit 2 ;;
  esac
done
group=straw_group
top=jodhpur_src
corners="slow typ fast"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# LEVELS
# A later release of the top alone takes its layout from its own build
# folder and reads the unchanged partition's views where the flow left them.
declare -A build=([$group]=$flow/$group [$top]=${top_build:-$flow/$top})
levels="$group $top"
group_gds=$out/$group/$group.gds
group_liberty=$out/$group/${group}_slow.lib
if [ $top_only -eq 1 ]; then
  levels=$top
  group_gds=$flow/$group/final.gds
  group_liberty=$flow/$group/${group}_slow.lib
fi

# INPUTS
missing=0
for file in $flow/$group/final.{odb,gds,v} $flow/$group/final_{slow,typ,fast}.spef $flow/$group/${group}_{slow,typ,fast}.lib \
    ${build[$top]}/final.{odb,gds,v} ${build[$top]}/final_{slow,typ,fast}.spef; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing $file" >&2
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  exit 2
fi
for level in $levels logs; do
  rm -rf "$out/$level"
  mkdir -p "$out/$level"
done

# Each view has a session and a log of its own. A session that fails stops
# the hand-off.
session() {
  local name=$1 tool=$2 script=$3
  local log=$out/logs/$name.log
  local status=0
  timeout 3600 "$tool" -no_init -no_splash -exit -threads 4 "$script" > "$log" 2>&1 || status=$?
  grep -E '^(handoff_[a-z]+|pin_order|sdc_check): ' "$log" || true
  if [ $status -ne 0 ]; then
    echo "handoff: $name stopped with status $status, see $log" >&2
    exit 2
  fi
}

# LAYOUT, NETLISTS AND PARASITICS
for level in $levels; do
  cp ${build[$level]}/final.gds $out/$level/$level.gds
  cp ${build[$level]}/final.v $out/$level/$level.v
  for corner in $corners; do
    cp ${build[$level]}/final_$corner.spef $out/$level/${level}_$corner.spef
  done
done

# The partition's cell in the top's layout must equal the partition's own
# layout.
${PYTHON_EXE:-python3} - "$out/$top/$top.gds" "$group_gds" $group <<'PYTHON'
import sys
import klayout.db as db

top_gds, group_gds, name = sys.argv[1:4]
merged = db.Layout()
merged.read(top_gds)
alone = db.Layout()
alone.read(group_gds)
placed = merged.cell(name)
drawn = alone.top_cell()
if placed is None or placed.is_empty():
    sys.exit(f"handoff: the top's layout has no drawn {name} cell")
shapes = lambda layout, cell: sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
if placed.bbox() != drawn.bbox() or shapes(merged, placed) != shapes(alone, drawn):
    sys.exit(f"handoff: {name} in the top's layout differs from its own layout")
print(f"handoff_gds: {name} merged into the top, {shapes(alone, drawn)} shapes, {placed.dbbox()}")
PYTHON

# ABSTRACTS
for level in $levels; do
  ODB=${build[$level]}/final.odb OUT=$out/$level/$level.lef session ${level}_lef openroad scripts/handoff_lef.tcl
done

# TIMING MODELS
# The partition's models come from its flow. The top's are written here, one
# corner a session, from its extracted layout and the partition's models.
for corner in $corners; do
  if [ $top_only -eq 0 ]; then
    cp $flow/$group/${group}_$corner.lib $out/$group/
  fi
  BUILD_DIR=${build[$top]} CORNERS=$corner OUT=$out session ${top}_model_$corner openroad scripts/handoff_model.tcl
done

# CONSTRAINTS
# Each mode is written with its port budgets resolved, then read back in a
# fresh session from the hand-off's netlist, models and parasitics alone.
# Any warning in that session fails the hand-off.
for level in $levels; do
  for mode in func shift; do
    sdc=$out/$level/${level}_$mode.sdc
    LEVEL=$level BUILD_DIR=${build[$level]} MODE=$mode OUT=$sdc session ${level}_sdc_$mode openroad scripts/handoff_sdc.tcl
    liberty=
    if [ $level = $top ]; then
      liberty=$group_liberty
    fi
    CHECK_VERILOG=$out/$level/$level.v CHECK_TOP=$level CHECK_LIBERTY=$liberty CHECK_CORNER=slow \
      CHECK_SPEF=$out/$level/${level}_slow.spef CHECK_SDC=$sdc session ${level}_sdc_check_$mode sta scripts/handoff_sdc_check.tcl
    if grep -E '^(Warning|Error)' $out/logs/${level}_sdc_check_$mode.log; then
      echo "handoff: $(basename $sdc) does not read back cleanly" >&2
      exit 2
    fi
  done
done

# PIN ORDERS
for level in $levels; do
  ODB=${build[$level]}/final.odb OUT=$out/$level/${level}_pins.txt session ${level}_pins openroad scripts/pin_order.tcl
done

# HOLD BUFFERS
# At the fast corner in the functional mode, where hold binds. Over the
# budget, the hand-off fails with the check.
if [ $top_only -eq 0 ]; then
  scripts/hold_buffers.sh --odb $flow/$group/final.odb --spef $flow/$group/final_fast.spef --sdc flow/$group/func.sdc \
    --out $out/logs/hold_buffers_$group
fi
scripts/hold_buffers.sh --odb ${build[$top]}/final.odb --spef ${build[$top]}/final_fast.spef --sdc flow/$top/func.sdc \
  --liberty $flow/$group/${group}_fast.lib ${hold_pattern:+--pattern "$hold_pattern"} --out $out/logs/hold_buffers_$top
for level in $levels; do
  cp $out/logs/hold_buffers_$level/hold_buffers.txt $out/$level/${level}_hold_buffers.txt
  cp $out/logs/hold_buffers_$level/final.tsv $out/$level/${level}_hold_buffers.tsv
done

ls -l $(for level in $levels; do echo "$out/$level"; done)
echo "HANDOFF PASS"
