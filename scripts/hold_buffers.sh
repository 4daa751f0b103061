#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/hold_buffers
export CHECK_ODB= CHECK_SPEF= CHECK_SDC= CHECK_LIBERTY= CHECK_HOLD_LIST=
export CHECK_CORNER=fast CHECK_LIMIT_PCT=10 CHECK_HOLD_PATTERN='hold* shift_hold_* uplink_hold_*'
while [ $# -gt 0 ]; do
  case $1 in
    --odb) CHECK_ODB=$2; shift 2 ;;
    --spef) CHECK_SPEF=$2; shift 2 ;;
    --sdc) CHECK_SDC=$2; shift 2 ;;
    --liberty) CHECK_LIBERTY=$2; shift 2 ;;
    --corner) CHECK_CORNER=$2; shift 2 ;;
    --list) CHECK_HOLD_LIST=$2; shift 2 ;;
    --pattern) CHECK_HOLD_PATTERN=$2; shift 2 ;;
    --limit-pct) CHECK_LIMIT_PCT=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "hold_buffers: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$CHECK_ODB" ] || [ -z "$CHECK_SDC" ]; then
  echo "hold_buffers: --odb and --sdc are needed" >&2
  exit 2
fi
mkdir -p "$out"
export CHECK_REPORT=$out/$(basename "$CHECK_ODB" .odb).tsv CHECK_SUMMARY=$out/hold_buffers.txt

# Patterns: repair_timing -hold names its cells hold*, and the top ECO's
# shift-mode and uplink sessions name theirs shift_hold_* and uplink_hold_*.
# The domain pairs come from the functional SDC at the fast corner, where
# hold binds.
status=0
timeout 3600 openroad -no_init -no_splash -exit -threads 4 scripts/hold_buffers.tcl > "$out/hold_buffers.log" 2>&1 || status=$?
grep -E '^(hold_buffers|note):' "$out/hold_buffers.log" || true
case $status in
  0) echo "HOLD_BUFFERS PASS" ;;
  1) echo "HOLD_BUFFERS FAIL"; exit 1 ;;
  *) echo "HOLD_BUFFERS ERROR (status $status, $out/hold_buffers.log)"; exit 2 ;;
esac
