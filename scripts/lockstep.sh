#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

release=0f295ca
configs=(signoff/straw_group.toml signoff/jodhpur_src.toml)
jobs=4
patch_file=
mend=tests/lockstep/release_1_1_trigger_refusal.patch
commit=
out=
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --commit) commit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --unmended) mend=; shift ;;
    *) echo "lockstep: unknown argument $1 (--patch FILE, --commit REV, --out DIR, --jobs N, --unmended)" >&2; exit 2 ;;
  esac
done
if [ -z "$out" ]; then
  out=build/lockstep/main
  [ -n "$patch_file" ] && out=build/lockstep/fault
fi

stop() {
  echo "lockstep: cannot run: $*" >&2
  echo "lockstep: 0 passed, 1 failed"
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
[ -n "$mend" ] && [ ! -f "$mend" ] && stop "no patch $mend"
[ -d "${PDK_ROOT:-}/ihp-sg13g2" ] || stop "PDK_ROOT does not hold the IHP SG13G2 kit"
rm -rf "$out"
mkdir -p "$out"
record=$out/summary.txt

say() {
  echo "$*" | tee -a "$record"
}

# RELEASE 1.1
# The release commit's RTL with the ECO's RTL patch applied, which is what
# release 1.1 was signed off on.
git rev-parse --git-dir > /dev/null 2>&1 || stop "not a git checkout"
git cat-file -e "$release^{commit}" 2> /dev/null || stop "commit $release (release 1.1) is not in this clone"
mkdir -p "$out/release_1_1"
git archive "$release" rtl eco/eco1_rtl.patch | tar -x -C "$out/release_1_1" || stop "git archive of $release failed"
patch -s --no-backup-if-mismatch -p1 -d "$out/release_1_1" < "$out/release_1_1/eco/eco1_rtl.patch" \
  || stop "eco/eco1_rtl.patch of $release does not apply"

# The one change of function since release 1.1: a trigger sampled in the
# last two clk_bx edges of a core reset was accepted there and is refused
# now. Release 1.1 gets the same mend, so that every other port cycle is
# still compared; --unmended leaves it out.
if [ -n "$mend" ]; then
  patch -s --no-backup-if-mismatch -p1 -d "$out/release_1_1" < "$mend" || stop "$mend does not apply to release 1.1"
  say "lockstep: release 1.1 with $mend"
else
  say "lockstep: release 1.1 as signed off, without the trigger refusal mend"
fi

# RELEASE 2.0
# The checkout's rtl/, or that of a commit.
mkdir -p "$out/release_2_0"
if [ -n "$commit" ]; then
  git archive "$commit" rtl | tar -x -C "$out/release_2_0" || stop "git archive of $commit failed"
else
  cp -r rtl "$out/release_2_0/"
fi
if [ -n "$patch_file" ]; then
  patch -s --no-backup-if-mismatch -p1 -d "$out/release_2_0" < "$patch_file" || stop "$patch_file does not apply"
fi

# SOURCES
# Both releases are renamed with a prefix each, and a wrapper with the
# design's name and ports runs them side by side.
arguments=()
for config in "${configs[@]}"; do
  arguments+=(--config "$config")
done
python3 scripts/lockstep_sources.py "${arguments[@]}" --new "$out/release_2_0" --reference "$out/release_1_1" \
  --faults tests/lockstep/lockstep_faults.sv --cells tests/lockstep/kit_cells.sv --out "$out" || stop "sources not written"

# BENCHES
passed=0
failed=0
mismatched=0
while read -r bench; do
  folder=$out/$bench
  top=$(sed -n 's/^top=//p' "$folder/bench")
  timescale=$(sed -n 's/^timescale=//p' "$folder/bench")
  period=$(sed -n 's/^period=//p' "$folder/bench")
  seconds=$(sed -n 's/^seconds=//p' "$folder/bench")
  runs=$(wc -l < "$folder/runs")

  start=$SECONDS
  verilator --binary --timing -j "$jobs" --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$folder/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -f "$folder/files.f" > "$folder/build.log" 2>&1 < /dev/null
  if [ $? -ne 0 ] || [ ! -x "$folder/obj/bench" ]; then
    say "lockstep $bench: build FAIL, $runs runs not run ($folder/build.log)"
    failed=$((failed + runs))
    continue
  fi
  say "lockstep $bench: built in $((SECONDS - start)) s"

  while IFS=$'\t' read -r name plusargs; do
    log=$folder/run.$name.log
    start=$SECONDS
    # An assertion does not stop the run, so that a mismatch after it is still
    # seen. The bench fails on the assertion all the same.
    # shellcheck disable=SC2086
    timeout $((seconds * 4)) "$folder/obj/bench" +verilator+seed+1 +verilator+error+limit+1000 $plusargs \
      +period_ns="$period" > "$log" 2>&1 < /dev/null
    status=$?
    elapsed=$((SECONDS - start))

    # The bench passes as signoff judges it: its last line before $finish
    # is BENCH PASS, and no error or failed assertion is printed.
    bench_verdict=FAIL
    last=$(sed -n '/Verilog \$finish/q;/^\s*$/d;p' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      bench_verdict=PASS
    fi
    [ $status -eq 124 ] && bench_verdict="time-out"

    summary=$(grep -m 1 '^LOCKSTEP [0-9]* compares' "$log")
    compares=$(echo "$summary" | awk '{print $2}')
    mismatches=$(echo "$summary" | awk '{print $4}')
    first=$(grep -m 1 '^LOCKSTEP MISMATCH' "$log" | sed 's/^LOCKSTEP MISMATCH //')

    if [ -n "$first" ] && [ -n "$summary" ]; then
      verdict="MISMATCH: $mismatches in $compares compares, first $first; bench $bench_verdict"
      mismatched=$((mismatched + 1))
    elif [ -n "$first" ]; then
      verdict="MISMATCH: first $first; the run stopped before its end; bench $bench_verdict"
      mismatched=$((mismatched + 1))
    elif [ -z "$summary" ]; then
      verdict="FAIL: the run stopped before its comparison summary, bench $bench_verdict"
    elif [ "$compares" -eq 0 ]; then
      verdict="FAIL: no clock edge compared, bench $bench_verdict"
    elif [ $bench_verdict != PASS ]; then
      verdict="FAIL: outputs equal, bench $bench_verdict"
    else
      verdict="pass, $compares compares equal, bench PASS"
    fi
    case $verdict in
      pass*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
    say "lockstep $bench $name: $verdict ($elapsed s, $log)"
  done < "$folder/runs"
done < "$out/benches"

[ $mismatched -gt 0 ] && say "lockstep: $mismatched runs with a mismatch"
say "lockstep: $passed passed, $failed failed"
[ $failed -eq 0 ]
