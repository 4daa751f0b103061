#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/flat_timing
modes=()
corners="slow typ fast"
spef_pattern=
export CHECK_ODB= CHECK_VERILOG= CHECK_TOP= CHECK_LIBERTY=
while [ $# -gt 0 ]; do
  case $1 in
    --verilog) CHECK_VERILOG=$2; shift 2 ;;
    --top) CHECK_TOP=$2; shift 2 ;;
    --spef) spef_pattern=$2; shift 2 ;;
    --liberty) CHECK_LIBERTY=$2; shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --cell-liberty) export CHECK_CELL_LIBERTY=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "flat_timing: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$CHECK_VERILOG" ] || [ -z "$CHECK_TOP" ] || [ ${#modes[@]} -eq 0 ]; then
  echo "flat_timing: --verilog, --top and --mode NAME=SDC are needed" >&2
  exit 2
fi
mkdir -p "$out"

# SESSIONS
# One sta session a mode and corner. CORNER in the SPEF list is replaced by
# the corner's name, and INSTANCE=FILE reads a block's SPEF below it.
failed=0
errors=0
for entry in "${modes[@]}"; do
  export CHECK_MODE=${entry%%=*} CHECK_SDC=${entry#*=}
  for corner in $corners; do
    export CHECK_CORNER=$corner CHECK_SPEF=${spef_pattern//CORNER/$corner}
    log=$out/${CHECK_MODE}_$corner.log
    status=0
    timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1 || status=$?
    grep -E '^(flat_timing|note):' "$log" || true
    case $status in
      0) ;;
      1) failed=1 ;;
      *) errors=1; echo "flat_timing: $CHECK_MODE $corner did not finish (status $status, $log)" ;;
    esac
  done
done

if [ $errors -ne 0 ]; then
  echo "FLAT_TIMING ERROR"
  exit 2
fi
if [ $failed -ne 0 ]; then
  echo "FLAT_TIMING FAIL"
  exit 1
fi
echo "FLAT_TIMING PASS"
