#!/usr/bin/env python3
# =============================================================================
# check_ir_split.py : IR drop of top and partitions against the rail
# =============================================================================

import argparse
import json
import sys
import tomllib

RAIL_LIMIT_PCT = 3.0
PARTITIONS = ("pmc_bank", "pmc_xlate")

parser = argparse.ArgumentParser()
parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE")
parser.add_argument("--limits", default="signoff")
args = parser.parse_args()
reports = dict(item.split("=", 1) for item in args.report)

failed = False
drops = {}
for level in ("pmc_top",) + PARTITIONS:
    with open(f"{args.limits}/{level}.limits.toml", "rb") as limits:
        limit = tomllib.load(limits)["limits"]["ir_drop_pct"]
    path = reports.get(level, f"build/signoff/{level}/report.json")
    try:
        with open(path) as report:
            drop = json.load(report)["figures"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"ir  {level:<9}  no ir_drop_pct in {path} ({error.__class__.__name__})  limit {limit:.1f}%  FAIL")
        failed = True
        continue
    passed = drop <= limit
    failed |= not passed
    drops[level] = drop
    print(f"ir  {level:<9}  {drop:5.2f}%  limit {limit:.1f}%  {'PASS' if passed else 'FAIL'}")

# A cell in a partition sees the top's drop and its own partition's
if "pmc_top" in drops and all(level in drops for level in PARTITIONS):
    worst = max(PARTITIONS, key=lambda level: drops[level])
    total = drops["pmc_top"] + drops[worst]
    passed = total <= RAIL_LIMIT_PCT
    failed |= not passed
    print(f"ir  rail       {total:5.2f}%  top and {worst}  limit {RAIL_LIMIT_PCT:.1f}%  {'PASS' if passed else 'FAIL'}")
else:
    print(f"ir  rail       needs every level's figure  limit {RAIL_LIMIT_PCT:.1f}%  FAIL")
    failed = True

sys.exit(1 if failed else 0)
