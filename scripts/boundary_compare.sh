#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/boundary_compare
flow=build/flow
top_verilog=$flow/jodhpur_src/final.v
group_verilog=$flow/straw_group/final.v
top_spef=$flow/jodhpur_src/final_CORNER.spef
group_spef=$flow/straw_group/final_CORNER.spef
group_liberty=$flow/straw_group/straw_group_CORNER.lib
modes=()
corners="slow fast"
export CHECK_TOP=jodhpur_src CHECK_GROUP=straw_group CHECK_COUNT=20
while [ $# -gt 0 ]; do
  case $1 in
    --top-verilog) top_verilog=$2; shift 2 ;;
    --group-verilog) group_verilog=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --group-spef) group_spef=$2; shift 2 ;;
    --group-liberty) group_liberty=$2; shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --count) CHECK_COUNT=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "boundary_compare: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ ${#modes[@]} -eq 0 ]; then
  modes=(func=flow/$CHECK_TOP/func.sdc shift=flow/$CHECK_TOP/shift.sdc)
fi

# INPUTS
missing=0
files="$top_verilog $group_verilog"
for entry in "${modes[@]}"; do
  files="$files ${entry#*=}"
done
for corner in $corners; do
  files="$files ${top_spef//CORNER/$corner} ${group_spef//CORNER/$corner} ${group_liberty//CORNER/$corner}"
done
for file in $files; do
  if [ ! -s "$file" ]; then
    echo "boundary_compare: missing $file" >&2
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "BOUNDARY_COMPARE ERROR"
  exit 2
fi
instances=$(awk -v cell=$CHECK_GROUP '$1 == cell { print $2 }' "$top_verilog")
if [ -z "$instances" ]; then
  echo "boundary_compare: no $CHECK_GROUP instance in $top_verilog" >&2
  echo "BOUNDARY_COMPARE ERROR"
  exit 2
fi
mkdir -p "$out"

session() {
  local log=$1
  local status=0
  timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/boundary_compare.tcl > "$log" 2>&1 || status=$?
  grep -E '^boundary_compare:' "$log" || true
  if [ $status -ne 0 ]; then
    echo "boundary_compare: session stopped with status $status, see $log"
    echo "BOUNDARY_COMPARE ERROR"
    exit 2
  fi
}

# SESSIONS
# For each mode and corner, the top is first timed on the partition models
# with its own SPEF, then flat with each partition copy under its own SPEF
# and the constraints as the first session resolved them.
for entry in "${modes[@]}"; do
  export CHECK_SDC=${entry#*=}
  mode=${entry%%=*}
  for corner in $corners; do
    export CHECK_CORNER=$corner CHECK_PATHS=$out/${mode}_${corner}_abstract.tsv CHECK_RESULT=$out/${mode}_$corner.tsv
    export CHECK_RESOLVED_SDC=$out/${mode}_$corner.sdc

    CHECK_VIEW=abstract CHECK_VERILOG=$top_verilog CHECK_LIBERTY=${group_liberty//CORNER/$corner} \
      CHECK_SPEF=${top_spef//CORNER/$corner} session $out/${mode}_${corner}_abstract.log

    spef=${top_spef//CORNER/$corner}
    for instance in $instances; do
      spef="$spef $instance=${group_spef//CORNER/$corner}"
    done
    CHECK_VIEW=flat CHECK_VERILOG="$top_verilog $group_verilog" CHECK_SPEF=$spef CHECK_SDC=$CHECK_RESOLVED_SDC session $out/${mode}_${corner}_flat.log
  done
done

# TABLE
# The difference is flat less abstract, so a positive figure means that the
# models are pessimistic there.
for entry in "${modes[@]}"; do
  mode=${entry%%=*}
  for corner in $corners; do
    awk -F '\t' -v mode=$mode -v corner=$corner '{ print mode "\t" corner "\t" $0 }' "$out/${mode}_$corner.tsv"
  done
done > "$out/compare.tsv"
awk -F '\t' '
  BEGIN {
    printf "%-5s %-4s %-5s %-56s %-34s %9s %9s %9s\n", "mode", "view", "check", "endpoint (abstract)", "boundary pin", "abstract", "flat", "flat-abs"
  }
  {
    pins = $6
    gsub(/ /, ",", pins)
    if ($8 == "none") {
      unmatched++
      printf "%-5s %-4s %-5s %-56s %-34s %9.3f %9s %9s\n", $1, $2, $3, $5, pins, $7, "none", "-"
      next
    }
    difference = $8 - $7
    printf "%-5s %-4s %-5s %-56s %-34s %9.3f %9.3f %9.3f\n", $1, $2, $3, $5, pins, $7, $8, difference
    size = difference < 0 ? -difference : difference
    if (size > largest) {
      largest = size
      worst = sprintf("%+.3f ns, %s %s %s at %s", difference, $1, $2, $3, $5)
    }
    compared++
  }
  END {
    printf "boundary_compare: %d paths compared, %d without a flat match\n", compared, unmatched
    printf "boundary_compare: largest difference %s\n", worst
  }
' "$out/compare.tsv" | tee "$out/compare.txt"
echo "BOUNDARY_COMPARE DONE"
