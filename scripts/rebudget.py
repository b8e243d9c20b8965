#!/usr/bin/env python3
# =============================================================================
# rebudget.py : partition port budgets from flat timing
# =============================================================================
"""Port budgets of each partition from the flat timing's port groups.

A group's budget is the largest need of the top over the copies of its
partition, plus half of the smallest flat setup slack of the group and at most
20 ps, rounded up to 5 ps. The partition then keeps the rest of the cycle,
which it meets with about the other half of the slack. Prints the budgets and
the table of every copy's need and slack, as reStructuredText.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("groups", help="port_groups.txt of the flat timing at SS, func")
    arguments = parser.parse_args()
    rows = read_groups(arguments.groups)

    partitions = {"pmc_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "pmc_xlate": ["u_xlate"]}
    for partition, copies in partitions.items():
        print(f"{partition}\n")
        print("========  ========  =========  =========  ==========")
        print("Group     Budget    Need       Slack      Copy")
        print("========  ========  =========  =========  ==========")
        groups = sorted({row[1] for row in rows if row[0] in copies})
        for group in groups:
            members = [row for row in rows if row[0] in copies and row[1] == group]
            if len(members) != len(copies):
                sys.exit(f"{partition} {group}: {len(members)} copies in the table, {len(copies)} expected")
            need = max(row[5] for row in members)
            slack = min(row[3] for row in members)
            if slack < 0:
                print(f"{group}: flat slack {slack:.1f} ps, the budget leaves the partition nothing", file=sys.stderr)
            share = min(max(slack, 0.0) * SHARE, SHARE_LIMIT)
            budget = math.ceil((need + share) / STEP) * STEP
            worst = max(members, key=lambda row: row[5])[0]
            print(f"{group:<8}  {budget:8.0f}  {need:9.1f}  {slack:9.1f}  {worst}")
        print("========  ========  =========  =========  ==========\n")


if __name__ == "__main__":
    main()
