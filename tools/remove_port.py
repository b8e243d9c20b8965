#!/usr/bin/env python3
# =============================================================================
# remove_port.py : take an output port off a flat netlist
# =============================================================================

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
text = re.sub(r"(\bmodule\s+\w+\s*\()([^;]*?)(\);)",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != port) + m.group(3),
              text, count=1, flags=re.S)
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text, count=1)
open(target, "w").write(text)
