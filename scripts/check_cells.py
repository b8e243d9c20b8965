#!/usr/bin/env python3
# =============================================================================
# check_cells.py : SLVT share and total placed cells
# =============================================================================

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.28
COPIES = {"pmc_top": 1, "pmc_bank": 4, "pmc_xlate": 1}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Planned placed cells of one copy, Design Specification section 1.1
PLANNED_CELLS = {"pmc_top": 45000, "pmc_bank": 18000, "pmc_xlate": 25800}
PLANNED_TOLERANCE = 0.05


# Placed standard cells of one DEF, by threshold flavour
def read_cells(path):
    flavours = Counter()
    in_components = False
    closed = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                closed = True
                break
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                found = STANDARD_CELL.search(master)
                if found and not PHYSICAL.match(master):
                    flavours[found.group(1)] += 1
    if not in_components:
        raise ValueError("no COMPONENTS section")
    if not closed:
        raise ValueError("COMPONENTS section cut off")
    return flavours


# Count against its planned figure
def compare(label, cells, planned):
    difference = cells - planned
    passed = abs(difference) <= PLANNED_TOLERANCE * planned
    print(f"cells  {label}  plan {planned:>6}  difference {difference:+6d} ({100 * difference / planned:+.1f}%)"
          f"  limit {100 * PLANNED_TOLERANCE:.0f}%  {'PASS' if passed else 'FAIL'}")
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("figure", choices=["slvt", "total"])
parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=FILE")
args = parser.parse_args()

counts = {}
for item in args.layouts:
    level, path = item.split("=", 1)
    try:
        counts[level] = read_cells(path)
    except (OSError, ValueError, IndexError) as error:
        print(f"cells  {level:<9}  cannot be read from {path}: {error}  FAIL")
        sys.exit(1)
    if not sum(counts[level].values()):
        print(f"cells  {level:<9}  no placed cells in {path}  FAIL")
        sys.exit(1)

failed = False
if args.figure == "slvt":
    whole = Counter()
    for level, flavours in counts.items():
        total = sum(flavours.values())
        share = flavours["SL"] / total
        passed = share <= SLVT_LIMIT
        failed |= not passed
        print(f"slvt  {level:<9}  {flavours['SL']:>7} of {total:>7} cells  {100 * share:5.1f}%"
              f"  limit {100 * SLVT_LIMIT:.0f}%  {'PASS' if passed else 'FAIL'}")
        for flavour, count in flavours.items():
            whole[flavour] += count * COPIES[level]
    if set(counts) == set(COPIES):
        total = sum(whole.values())
        share = whole["SL"] / total
        passed = share <= SLVT_LIMIT
        failed |= not passed
        print(f"slvt  {'design':<9}  {whole['SL']:>7} of {total:>7} cells  {100 * share:5.1f}%"
              f"  limit {100 * SLVT_LIMIT:.0f}%  {'PASS' if passed else 'FAIL'}")
    else:
        print(f"slvt  design     needs all three levels  FAIL")
        failed = True
else:
    missing = set(COPIES) - set(counts)
    if missing:
        print(f"cells  total  no layout for {', '.join(sorted(missing))}  FAIL")
        sys.exit(1)
    total = 0
    for level in COPIES:
        level_cells = sum(counts[level].values())
        total += level_cells * COPIES[level]
        failed |= not compare(f"{level:<9}  {level_cells:>7} x {COPIES[level]}", level_cells, PLANNED_CELLS[level])
    planned_total = sum(PLANNED_CELLS[level] * COPIES[level] for level in COPIES)
    failed |= not compare(f"{'total':<9}  {total:>7}    ", total, planned_total)

sys.exit(1 if failed else 0)
