#!/usr/bin/env python3
"""Give every source file the date of its last content change.

A fresh checkout dates every file at checkout time, which would make make
rebuild every stage. The hash and date of each file are kept under build/,
and a file whose content is unchanged gets its recorded date back.
"""
import hashlib
import json
import os
import subprocess
import sys

record_path = os.path.join("build", "source_dates.json")

listing = subprocess.run(
    ["git", "ls-files", "--cached", "--others", "--exclude-standard"],
    capture_output=True, text=True, check=True)
files = [name for name in listing.stdout.split("\n") if name and not name.startswith("build/")]

record = {}
if os.path.exists(record_path):
    with open(record_path) as handle:
        record = json.load(handle)

for name in files:
    if not os.path.isfile(name) or os.path.islink(name):
        continue
    with open(name, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    known = record.get(name)
    if known and known["sha256"] == digest:
        os.utime(name, (known["date"], known["date"]))
    else:
        record[name] = {"sha256": digest, "date": os.stat(name).st_mtime}

os.makedirs(os.path.dirname(record_path), exist_ok=True)
with open(record_path + ".tmp", "w") as handle:
    json.dump(record, handle, indent=0, sort_keys=True)
os.replace(record_path + ".tmp", record_path)
sys.exit(0)
