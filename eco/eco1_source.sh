#!/usr/bin/env bash
# Writes the release 1.1 sources: a copy of the release 1.0 RTL, bench and
# cases with the ECO's patches applied, and a design.json whose paths lead
# into the copy. Usage: eco/eco1_source.sh OUT (a folder under the project).
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:?usage: eco/eco1_source.sh OUT}

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests design.json "$out"/

# PATCHES
for patch in eco/eco1_rtl.patch eco/eco1_bench.patch; do
    patch --quiet --no-backup-if-mismatch -d "$out" -p1 < "$patch"
done

# DESIGN DESCRIPTION
# design.json names its files from the project's root.
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1].rstrip("/")
path = f"{out}/design.json"
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{out}/{name}" for name in design["bench"]["data"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY

# CASES
# The release 1.1 top cases are written by the model.
python3 model/top_cases.py --release 1.1 --out "$out/tests/cases" > /dev/null
