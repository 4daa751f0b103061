#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

export CHECK_ODB= CHECK_TARGET_PCT=52 CHECK_TOLERANCE_PCT=2 CHECK_HALO_UM=20
out=build/checks/utilization
while [ $# -gt 0 ]; do
  case $1 in
    --odb) CHECK_ODB=$2; shift 2 ;;
    --target-pct) CHECK_TARGET_PCT=$2; shift 2 ;;
    --tolerance-pct) CHECK_TOLERANCE_PCT=$2; shift 2 ;;
    --halo-um) CHECK_HALO_UM=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "utilization: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$CHECK_ODB" ]; then
  echo "utilization: --odb is needed" >&2
  exit 2
fi
mkdir -p "$out"

status=0
timeout 600 openroad -no_init -no_splash -exit scripts/utilization.tcl > "$out/utilization.log" 2>&1 || status=$?
grep '^utilization:' "$out/utilization.log" || true
case $status in
  0) echo "UTILIZATION PASS" ;;
  1) echo "UTILIZATION FAIL"; exit 1 ;;
  *) echo "UTILIZATION ERROR (status $status, $out/utilization.log)"; exit 2 ;;
esac
