#!/usr/bin/env python3
# =============================================================================
# check_handoff.py : hand-off folder against its manifest
# =============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES   = ("func", "shift")
FLAT    = ("ss_func", "ff_func", "ss_shift", "ff_shift")

LEVEL_VIEWS = (["gds", "lef", "netlist"] + [f"liberty_{corner}" for corner in CORNERS]
               + [f"spef_{corner}" for corner in CORNERS] + [f"sdc_{mode}" for mode in MODES])
REQUIRED = {
    "pmc_bank":  LEVEL_VIEWS,
    "pmc_xlate": LEVEL_VIEWS,
    "pmc_top":   LEVEL_VIEWS,
    "macros":    ["lef", "liberty_tt"],
    "flat":      [f"timing_{run}" for run in FLAT] + ["port_report"],
    "handoff":   ["notes"],
}
SIGNED_LEVELS = ("pmc_bank", "pmc_xlate", "pmc_top")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        while block := data.read(8 << 20):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("manifest", nargs="?", default="build/handoff/MANIFEST.json")
parser.add_argument("--root", help="folder of the files, the manifest's own by default")
args = parser.parse_args()
root = Path(args.root or Path(args.manifest).parent)

try:
    manifest = json.loads(Path(args.manifest).read_text())
    files = manifest["files"]
    if not isinstance(files, list):
        raise TypeError("files is not a list")
    runs = manifest["signoff"] if isinstance(manifest["signoff"], dict) else {}
    commit = manifest["commit"]
    dirty = manifest["dirty"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"handoff  manifest {args.manifest} cannot be read ({error.__class__.__name__}: {error})  FAIL")
    sys.exit(1)

failed = False


def fail(text):
    global failed
    failed = True
    print(f"handoff  {text}  FAIL")


# Build record
if not isinstance(commit, str) or not re.fullmatch(r"[0-9a-f]{40}", commit) or not isinstance(dirty, bool):
    fail(f"commit {commit!r} or dirty flag {dirty!r} not recorded")
for level in SIGNED_LEVELS:
    run = runs.get(level)
    if not isinstance(run, dict) or not run.get("verdict") or not re.fullmatch(r"[0-9a-f]{64}", str(run.get("sha256"))):
        fail(f"{level:<9}  no sign-off run recorded")

# Every file named
listed = set()
for entry in files:
    try:
        name, level, view, size, digest = (entry[key] for key in ("path", "level", "view", "bytes", "sha256"))
    except (KeyError, TypeError):
        fail(f"entry {entry!r} lacks a field")
        continue
    listed.add(name)
    path = root / name
    label = f"{level:<9}  {view:<14}  {name}"
    if not path.is_file():
        fail(f"{label}  missing file")
    elif path.stat().st_size == 0 or size == 0:
        fail(f"{label}  empty")
    elif path.stat().st_size != size:
        fail(f"{label}  {path.stat().st_size} bytes, manifest {size}")
    elif sha256(path) != digest:
        fail(f"{label}  checksum differs")

# Every view of every level
present = {(entry.get("level"), entry.get("view")) for entry in files if isinstance(entry, dict)}
for level, views in REQUIRED.items():
    absent = [view for view in views if (level, view) not in present]
    for view in absent:
        fail(f"{level:<9}  {view:<14}  missing from the manifest")
    if not absent:
        entries = [entry for entry in files if isinstance(entry, dict) and entry.get("level") == level]
        size = sum(entry.get("bytes", 0) for entry in entries)
        print(f"handoff  {level:<9}  {len(views):2d} views  {len(entries):2d} files  {size / 1e6:8.1f} MB")

# Nothing unlisted
for path in sorted(root.rglob("*")):
    name = path.relative_to(root).as_posix()
    if path.is_file() and name != "MANIFEST.json" and name not in listed:
        fail(f"{name}  not in the manifest")

for level in SIGNED_LEVELS:
    run = runs.get(level)
    if isinstance(run, dict) and run.get("line"):
        print(f"handoff  {level:<9}  run of {run.get('finished')}, report {str(run.get('sha256'))[:12]}  {run['line']}")
total = sum(entry.get("bytes", 0) for entry in files if isinstance(entry, dict))
state = "dirty" if dirty else "clean"
print(f"handoff  {len(files)} files  {total / 1e6:.1f} MB  commit {str(commit)[:12]} {state}  "
      f"{'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
