#!/usr/bin/env bash
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
set -uo pipefail
if [ $# -ne 3 ] || [ ! -s "$1" ]; then
  echo "antenna_strict: ERROR usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR, with a readable GDS" >&2
  exit 2
fi
gds=$(realpath "$1")
top=$2
mkdir -p "$3"
out=$(realpath "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${THREADS:-4}

# STRICT DECK
# The kit's antenna deck takes a gate as protected when any diffusion is on
# its net, even one that only a higher metal joins. This copy looks at the
# net as it stands after each layer, so a diode or driver counts only from
# the layer that reaches it, and the metal ratio limit of 200 applies below.
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
changes=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
if [ "$changes" -ne 4 ]; then
  echo "antenna_strict: ERROR the kit's antenna deck changed: $changes of 4 edits took, see $deck" >&2
  exit 2
fi

start=$(date +%s)
klayout -b -r "$deck" -rd threads="$threads" -rd run_mode=deep -rd topcell="$top" -rd input="$gds" \
  -rd report="$out/$top.lyrdb" -rd log="$out/$top.log" > "$out/$top.stdout" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || [ ! -s "$out/$top.lyrdb" ] || ! grep -q "Executing rule Ant.i" "$out/$top.stdout"; then
  echo "antenna_strict: ERROR KLayout stopped with status $status after $seconds s, see $out/$top.stdout" >&2
  exit 2
fi

# MARKERS
# Every rule marks the same gate once for each layer above the one that
# broke the limit, so the list has one line per gate with its worst
# cumulative ratio.
python3 - "$out/$top.lyrdb" "$out/markers.txt" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

gates = {}
for item in tree.parse(sys.argv[1]).getroot().iter("item"):
    rule = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((text for text in values if text.startswith("polygon:")), "")
    points = [tuple(map(float, point.split(","))) for point in re.findall(r"[-\d.]+,[-\d.]+", shape)]
    x = sum(point[0] for point in points) / max(len(points), 1)
    y = sum(point[1] for point in points) / max(len(points), 1)
    ratios = [float(number) for name, number in
              (re.match(r"\[#(\w+)\] float: ([-\d.eE+]+)", text).groups() for text in values if text.startswith("[#"))
              if name.startswith("sum_")]
    key = (cell, round(x, 3), round(y, 3))
    worst, rules = gates.get(key, (0.0, []))
    gates[key] = (max([worst] + ratios), rules + [rule])

with open(sys.argv[2], "w") as report:
    for (cell, x, y), (worst, rules) in sorted(gates.items()):
        line = f"{cell} {x:.3f} {y:.3f} ratio {worst:.1f} {rules[0]} ({len(rules)} markers)"
        print(f"antenna_strict: {line}")
        report.write(line + "\n")
EOF
if [ $? -ne 0 ]; then
  echo "antenna_strict: ERROR the report $out/$top.lyrdb could not be read" >&2
  exit 2
fi

markers=$(grep -c "<item>" "$out/$top.lyrdb" || true)
gates=$(wc -l < "$out/markers.txt")
echo "antenna_strict: $top, $markers markers on $gates gates, $seconds s on $threads threads"
if [ "$markers" -ne 0 ]; then
  echo "antenna_strict: FAIL"
  exit 1
fi
echo "antenna_strict: PASS"
