#!/usr/bin/env python3
# =============================================================================
# rebudget.py : partition port budgets from flat timing
# =============================================================================
"""Port budgets of each partition from flat timing and its own timing.

For a port group, the partition alone had slack S_part against the first
budget B, and the worst copy had slack S_flat in flat timing. The top then
takes B + S_part - S_flat of the budget's terms, and the new budget is that
plus half of S_flat, at most 20 ps, rounded up to 5 ps. The partition is left
with about the other half of S_flat. Prints the budgets as reStructuredText.
"""

import argparse
import math
import sys

SHARE = 0.5
SHARE_LIMIT = 20.0
STEP = 5.0


def read_groups(path):
    rows = []
    with open(path) as table:
        header = table.readline().split()
        if header != ["copy", "group", "pins", "setup_ps", "hold_ps", "need_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}: unreadable line {line!r}")
            copy, group, pins, setup, hold, need = fields
            if "untimed" in (setup, hold, need):
                sys.exit(f"{path}: {copy} {group} has an untimed value")
            rows.append((copy, group, int(pins), float(setup), float(hold), float(need)))
    if not rows:
        sys.exit(f"{path}: no port group")
    return rows


def read_alone(path):
    slacks = {}
    with open(path) as table:
        if table.readline().split() != ["group", "ports", "setup_ps"]:
            sys.exit(f"{path}: unexpected header")
        for line in table:
            fields = line.split()
            if len(fields) != 3 or fields[2] == "untimed":
                sys.exit(f"{path}: unreadable or untimed line {line!r}")
            slacks[fields[0]] = float(fields[2])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("groups", help="port_groups.txt of the flat timing at SS, func")
    parser.add_argument("--alone", action="append", required=True, metavar="LEVEL=FILE",
                        help="port slack of a partition alone against the first budget")
    parser.add_argument("--first", type=float, default=659.0, help="first budget in ps")
    arguments = parser.parse_args()
    rows = read_groups(arguments.groups)
    alone = {level: read_alone(path) for level, path in (item.split("=", 1) for item in arguments.alone)}

    partitions = {"pmc_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "pmc_xlate": ["u_xlate"]}
    for partition, copies in partitions.items():
        print(f"{partition}\n")
        print("========  ========  ==========  ==========  ==========")
        print("Group     Budget    Alone       Flat        Copy")
        print("========  ========  ==========  ==========  ==========")
        groups = sorted({row[1] for row in rows if row[0] in copies})
        for group in groups:
            members = [row for row in rows if row[0] in copies and row[1] == group]
            if len(members) != len(copies):
                sys.exit(f"{partition} {group}: {len(members)} copies in the table, {len(copies)} expected")
            if group not in alone.get(partition, {}):
                sys.exit(f"{partition} {group}: no slack of the partition alone")
            worst = min(members, key=lambda row: row[3])
            slack = worst[3]
            if slack < 0:
                print(f"{group}: flat slack {slack:.1f} ps, the budget leaves the partition nothing", file=sys.stderr)
            taken = arguments.first + alone[partition][group] - slack
            share = min(max(slack, 0.0) * SHARE, SHARE_LIMIT)
            budget = math.ceil((taken + share) / STEP) * STEP
            print(f"{group:<8}  {budget:8.0f}  {alone[partition][group]:7.1f} ps  {slack:7.1f} ps  {worst[0]}")
        print("========  ========  ==========  ==========  ==========\n")


if __name__ == "__main__":
    main()
