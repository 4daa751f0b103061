#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/clock_tree
modes=()
corners="slow typ fast"
scope=partition
latency=
skew=
export CHECK_ODB= CHECK_VERILOG= CHECK_TOP= CHECK_SPEF= CHECK_LIBERTY=
spef_pattern=
while [ $# -gt 0 ]; do
  case $1 in
    --odb) CHECK_ODB=$2; shift 2 ;;
    --verilog) CHECK_VERILOG=$2; shift 2 ;;
    --top) CHECK_TOP=$2; shift 2 ;;
    --spef) spef_pattern=$2; shift 2 ;;
    --liberty) CHECK_LIBERTY=$2; shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --scope) scope=$2; shift 2 ;;
    --latency-ns) latency=$2; shift 2 ;;
    --skew-ns) skew=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "clock_tree: unknown argument $1" >&2; exit 2 ;;
  esac
done

# LIMITS
case $scope in
  partition) export CHECK_LATENCY_NS=${latency:-2.7} CHECK_SKEW_NS=${skew:-0.6} ;;
  flat) export CHECK_LATENCY_NS=${latency:-5.1} CHECK_SKEW_NS=${skew:-0.8} ;;
  *) echo "clock_tree: scope must be partition or flat" >&2; exit 2 ;;
esac
if [ ${#modes[@]} -eq 0 ]; then
  echo "clock_tree: no --mode NAME=SDC given" >&2
  exit 2
fi
mkdir -p "$out"

# SESSIONS
# One session a mode and corner. Insertion delay and skew are judged in the
# first (functional) mode, where every tree has its own clock. Slew is
# judged in every mode.
failed=0
errors=0
judge=1
for entry in "${modes[@]}"; do
  export CHECK_MODE=${entry%%=*} CHECK_SDC=${entry#*=} CHECK_JUDGE_TREE=$judge
  for corner in $corners; do
    export CHECK_CORNER=$corner CHECK_SPEF=${spef_pattern//CORNER/$corner}
    log=$out/${CHECK_MODE}_$corner.log
    status=0
    # A netlist without a LEF stops OpenROAD (ORD-2010), so netlists go to sta.
    if [ -n "$CHECK_ODB" ]; then
      timeout 3600 openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > "$log" 2>&1 || status=$?
    else
      timeout 3600 sta -no_init -no_splash -exit scripts/clock_tree.tcl > "$log" 2>&1 || status=$?
    fi
    grep -E '^(clock_tree|note):' "$log" || true
    case $status in
      0) ;;
      1) failed=1 ;;
      *) errors=1; echo "clock_tree: $CHECK_MODE $corner did not finish (status $status, $log)" ;;
    esac
  done
  judge=0
done

if [ $errors -ne 0 ]; then
  echo "CLOCK_TREE ERROR"
  exit 2
fi
if [ $failed -ne 0 ]; then
  echo "CLOCK_TREE FAIL"
  exit 1
fi
echo "CLOCK_TREE PASS"
