#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

release=0f295ca
bench=tests/lockstep/frame_buffer_lockstep_tb.sv
patch_file=
commit=
out=build/lockstep/frame_buffer
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --commit) commit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "frame buffer lockstep: unknown argument $1 (--patch FILE, --commit REV, --out DIR, +resets=N, +seed=N)" >&2; exit 2 ;;
  esac
done

stop() {
  echo "frame buffer lockstep: cannot run: $*" >&2
  echo "0 passed, 1 failed"
  exit 2
}

case $out in
  build/*) ;;
  *) stop "--out must be a folder under build/" ;;
esac
for tool in git patch python3 verilator timeout; do
  command -v $tool > /dev/null || stop "$tool not found"
done
[ -n "$patch_file" ] && [ ! -f "$patch_file" ] && stop "no patch $patch_file"
models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" ] || stop "PDK_ROOT does not hold the IHP SG13G2 SRAM models"
rm -rf "$out"
mkdir -p "$out/release_1_1" "$out/release_2_0"

# RELEASE 1.1
git cat-file -e "$release^{commit}" 2> /dev/null || stop "commit $release (release 1.1) is not in this clone"
git archive "$release" rtl eco/eco1_rtl.patch | tar -x -C "$out/release_1_1" || stop "git archive of $release failed"
patch -s --no-backup-if-mismatch -p1 -d "$out/release_1_1" < "$out/release_1_1/eco/eco1_rtl.patch" \
  || stop "eco/eco1_rtl.patch of $release does not apply"

# RELEASE 2.0
if [ -n "$commit" ]; then
  git archive "$commit" rtl | tar -x -C "$out/release_2_0" || stop "git archive of $commit failed"
else
  cp -r rtl "$out/release_2_0/"
fi
if [ -n "$patch_file" ]; then
  patch -s --no-backup-if-mismatch -p1 -d "$out/release_2_0" < "$patch_file" || stop "$patch_file does not apply"
fi

# RENAMED SOURCES
# The lockstep comparison's own renaming, so that both releases' modules can
# stand in one simulation.
python3 - "$out" << 'EOF' || stop "sources not written"
import sys
sys.path.insert(0, "scripts")
import lockstep_sources as sources

out = sys.argv[1]
patterns = ["rtl/lib/*.sv", "rtl/top/clock_control.sv", "rtl/top/frame_buffer.sv"]
with open(f"{out}/files.f", "w") as listing:
    for tree, prefix in ((f"{out}/release_2_0", sources.NEW_PREFIX), (f"{out}/release_1_1", sources.REFERENCE_PREFIX)):
        try:
            files = sources.expand(tree, patterns)
        except sources.Stop as error:
            sys.exit(f"frame buffer lockstep: {error}")
        names = sources.declared_names(files)
        for path in sources.write_copy(tree, files, prefix, names, f"{out}/sources_{prefix.rstrip('_')}"):
            listing.write(path + "\n")
EOF

# BUILD
start=$SECONDS
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module frame_buffer_lockstep_tb --Mdir "$out/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tests/lockstep/kit_cells.sv -v "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" -v "$models/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  -f "$out/files.f" "$bench" > "$out/build.log" 2>&1 < /dev/null
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  stop "build failed ($out/build.log)"
fi
echo "frame buffer lockstep: built in $((SECONDS - start)) s"

# RUN
# The verdict is the bench's closing line, and any error, crash or time-out
# fails the run.
log=$out/run.log
timeout 300 "$out/obj/bench" +verilator+seed+1 "${plusargs[@]}" > "$log" 2>&1 < /dev/null
status=$?
grep '^MISMATCH\|^reset \|^frame buffer lockstep\|^no \|^nothing\|^watchdog\|%Error' "$log" | head -n 30
closing=$(tail -n 20 "$log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1)
if [ $status -ne 0 ] || [ -z "$closing" ] || grep -q '%Error\|Assertion failed' "$log"; then
  echo "frame buffer lockstep: the run failed with status $status ($log)"
  echo "${closing:-0 passed, 1 failed}" | awk '{print $1, "passed,", $3 + 1, "failed"}'
  exit 1
fi
echo "$closing"
[ "$(echo "$closing" | awk '{print $3}')" -eq 0 ]
