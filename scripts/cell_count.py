#!/usr/bin/env python3
# =============================================================================
# cell_count.py : cell counts and threshold mix of a netlist
# =============================================================================

import re
import sys
from collections import Counter

SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")

masters = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[found.group(1)] += 1

cells = {name: count for name, count in masters.items() if name.endswith(("_L", "_R", "_SL")) and not SKIP.match(name)}
macros = {name: count for name, count in masters.items() if name.startswith("fakeram") or name.startswith("pmc_")}
total = sum(cells.values())
slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
lvt = sum(count for name, count in cells.items() if name.endswith("_L"))
flops = sum(count for name, count in cells.items() if name.startswith(("DFF", "SDF")))

print(f"cells        {total}")
print(f"flops        {flops}")
print(f"lvt          {lvt}  ({100.0 * lvt / max(total, 1):.1f}%)")
print(f"slvt         {slvt}  ({100.0 * slvt / max(total, 1):.1f}%)")
for name, count in sorted(macros.items()):
    print(f"macro        {name} x{count}")
