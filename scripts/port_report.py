#!/usr/bin/env python3
# =============================================================================
# port_report.py : final port budgets against flat slack
# =============================================================================
"""Table of every partition copy's port groups: budget and flat slack.

Reads the budgets from the partitions' port constraints and the slacks from
the flat timing's port groups at SS (setup) and FF (hold), and prints a
reStructuredText table. A group without a budget or a slack fails the run.
"""

import argparse
import re
import sys

VARIABLES = {
    "req_in": "request_in_max", "req_out": "request_out_max",
    "rsp_in": "response_in_max", "rsp_out": "response_out_max",
    "res_in": "result_in_max", "res_out": "result_out_max",
    "mem_in": "memory_in_max", "mem_out": "memory_out_max",
    "ctl_in": "control_in_max", "sts_out": "status_out_max",
}
LEVELS = {"u_bank0": "pmc_bank", "u_bank1": "pmc_bank", "u_bank2": "pmc_bank",
          "u_bank3": "pmc_bank", "u_xlate": "pmc_xlate"}


def budgets(path):
    values = dict(re.findall(r"^set\s+(\w+_max)\s+(\d+(?:\.\d+)?)\s*$", open(path).read(), re.M))
    if not values:
        sys.exit(f"{path}: no budget variables")
    return {name: float(value) for name, value in values.items()}


def groups(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:5] != ["copy", "group", "pins", "setup_ps", "hold_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.split()
            if len(fields) < 5:
                sys.exit(f"{path}: unreadable line {line!r}")
            rows[(fields[0], fields[1])] = (int(fields[2]), fields[3], fields[4])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", default="build/flat/ss_func/port_groups.txt")
    parser.add_argument("--fast", default="build/flat/ff_func/port_groups.txt")
    parser.add_argument("--constraints", default="constraints")
    arguments = parser.parse_args()

    level_budgets = {level: budgets(f"{arguments.constraints}/{level}.ports.sdc")
                     for level in sorted(set(LEVELS.values()))}
    slow, fast = groups(arguments.slow), groups(arguments.fast)
    failed = False
    print("========  ========  ======  ========  ==========  ==========")
    print("Copy      Group     Pins    Budget    Setup, SS   Hold, FF")
    print("========  ========  ======  ========  ==========  ==========")
    for (copy, group), (pins, setup, _) in slow.items():
        variable = VARIABLES.get(group)
        budget = level_budgets[LEVELS[copy]].get(variable) if variable else None
        hold = fast.get((copy, group), (0, "", "missing"))[2]
        if budget is None or "untimed" in (setup, hold) or hold == "missing":
            failed = True
        budget_text = f"{budget:.0f} ps" if budget is not None else "none"
        print(f"{copy:<8}  {group:<8}  {pins:>6}  {budget_text:>8}  {setup:>7} ps  {hold:>7} ps")
    print("========  ========  ======  ========  ==========  ==========")
    if failed:
        sys.exit("port report: a group has no budget or no slack")


if __name__ == "__main__":
    main()
