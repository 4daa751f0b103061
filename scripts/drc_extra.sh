#!/usr/bin/env bash
# Usage: scripts/drc_extra.sh GDS TOPCELL OUTDIR
set -uo pipefail
if [ $# -ne 3 ] || [ ! -s "$1" ]; then
  echo "drc_extra: ERROR usage: scripts/drc_extra.sh GDS TOPCELL OUTDIR, with a readable GDS" >&2
  exit 2
fi
gds=$(realpath "$1")
top=$2
mkdir -p "$3"
out=$(realpath "$3")
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc

# The kit's extra rules alone, which sign-off leaves out above 10,000 cells.
# KLayout 0.30.8 crashed on this deck with more than one thread, so it runs
# on one.
start=$(date +%s)
klayout -b -r "$deck/rule_decks/sg13g2_maximal.drc" -rd threads=1 \
  -rd drc_json_default="$deck/rule_decks/sg13g2_tech_default.json" \
  -rd drc_json="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json" \
  -rd run_mode=deep -rd precheck_drc=false -rd disable_extra_rules=false -rd no_feol=true -rd no_beol=true \
  -rd no_offgrid=false -rd no_angle=false -rd density_sanity=false -rd density=false -rd no_forbidden=true \
  -rd no_pin=true -rd no_recommended=false -rd topcell="$top" -rd input="$gds" \
  -rd report="$out/$top.lyrdb" -rd log="$out/$top.log" > "$out/$top.stdout" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || [ ! -s "$out/$top.lyrdb" ]; then
  echo "drc_extra: ERROR KLayout stopped with status $status after $seconds s, see $out/$top.stdout" >&2
  exit 2
fi

markers=$(grep -c "<item>" "$out/$top.lyrdb" || true)
echo "drc_extra: $top, $markers markers of the extra rules, $seconds s"
if [ "$markers" -ne 0 ]; then
  grep -o "<category>[^<]*</category>" "$out/$top.lyrdb" | sort | uniq -c | head -20
  echo "drc_extra: FAIL"
  exit 1
fi
echo "drc_extra: PASS"
