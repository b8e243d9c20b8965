#!/usr/bin/env python3
# =============================================================================
# check_scan_flush.py : sources and chain lengths for a flush
# =============================================================================

import argparse
import os
import re
import sys

PARTITION_CHAINS = {"u_bank0": 0, "u_bank1": 4, "u_xlate": 8, "u_bank2": 12, "u_bank3": 16}
LEVEL_CHAINS = {"pmc_bank": 4, "pmc_xlate": 4, "pmc_top": 25}
MACRO_MODELS = ["rtl/macros/fakeram7_64x28.sv", "rtl/macros/fakeram_256x64.sv", "rtl/macros/fakeram_256x128.sv"]
FLAVOURS = ("L", "SL")


def fail(message):
    print(f"scan flush  {message}  FAIL")
    sys.exit(1)


def chain_lengths(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    lengths = {}
    with open(path) as report:
        for line in report:
            found = re.match(r"chain\s+(\d+)\s+\S+\s+(\d+) flops", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        fail(f"no chains in {path}")
    return lengths


# The kit ships RVT models only. LVT and SLVT copies are made by renaming
# each module, with the common primitives kept once.
def write_cell_models(model_dir, path):
    if not os.path.isdir(model_dir):
        fail(f"missing cell models in {model_dir}")
    with open(path, "w") as out:
        for name in sorted(os.listdir(model_dir)):
            if not name.endswith(".v"):
                continue
            text = open(os.path.join(model_dir, name)).read()
            out.write(text)
            modules = re.findall(r"^module .*?^endmodule", text, re.S | re.M)
            for flavour in FLAVOURS:
                for module in modules:
                    out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1) + "\n")


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(LEVEL_CHAINS))
parser.add_argument("out_dir")
parser.add_argument("--build", default="build")
parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/verilog/stdcell"))
parser.add_argument("--netlist", action="append", default=[],
                    help="LEVEL=FILE, a netlist used in place of the placed one")
args = parser.parse_args()

os.makedirs(args.out_dir, exist_ok=True)
netlists = {level: f"{args.build}/{level}/place/{level}.v" for level in LEVEL_CHAINS}
for item in args.netlist:
    level, path = item.split("=", 1)
    netlists[level] = path

# Chain lengths, partitions' chains counted at the top
lengths = chain_lengths(f"{args.build}/{args.level}/place/scan_chains.txt")
levels = [args.level]
if args.level == "pmc_top":
    bank = chain_lengths(f"{args.build}/pmc_bank/place/scan_chains.txt")
    xlate = chain_lengths(f"{args.build}/pmc_xlate/place/scan_chains.txt")
    for instance, first in PARTITION_CHAINS.items():
        source = xlate if instance == "u_xlate" else bank
        for chain in range(4):
            lengths[first + chain] = source[chain]
    levels += ["pmc_bank", "pmc_xlate"]
missing = [chain for chain in range(LEVEL_CHAINS[args.level]) if chain not in lengths]
if missing:
    fail(f"no length for chains {missing}")

for level in levels:
    if not os.path.exists(netlists[level]):
        fail(f"missing {netlists[level]}")

cells = os.path.join(args.out_dir, "cells.v")
write_cell_models(args.models, cells)

with open(os.path.join(args.out_dir, "sources.f"), "w") as sources:
    sources.write(f"+define+SCAN_DUT={args.level}\n")
    sources.write(f"+define+SCAN_CHAINS={LEVEL_CHAINS[args.level]}\n")
    if args.level == "pmc_top":
        sources.write("+define+SCAN_APB_CLOCK\n")
    for chain in sorted(lengths):
        sources.write(f"+chain_length_{chain}={lengths[chain]}\n")
    sources.write(cells + "\n")
    for model in MACRO_MODELS:
        sources.write(model + "\n")
    for level in levels:
        sources.write(netlists[level] + "\n")
    sources.write("tests/cases/pmc_scan_flush_tb.sv\n")

print(f"scan flush  {args.level}: {len(lengths)} chains, {sum(lengths.values())} flops")
