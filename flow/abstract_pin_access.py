#!/usr/bin/env python3
# =============================================================================
# abstract_pin_access.py : open partition obstructions at edge pins
# =============================================================================
"""Cut the obstruction of a partition LEF back from its edge pins.

The abstract blocks every routing layer over the whole outline and a little
beyond it, pins included, so a wire that reaches an edge pin from outside
shorts to the obstruction. Each edge pin gets a notch on its own layer: the
pin's width plus a clearance on either side, from the inner end of the pin out
past the outline. The clearance is the layer's spacing to a wide shape, which
the obstruction is: 0.018 um on M3 and 0.072 um on M4 and M5.
"""

import argparse
import re
import sys

CLEARANCE = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.072, "M5": 0.072}
EDGE_TOLERANCE = 0.001
OUTSIDE = 0.1


def read_rect(line):
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    return tuple(float(value) for value in match.groups()) if match else None


def subtract(rect, holes):
    """Rectangles covering rect less the union of holes, in x slabs."""
    x0, y0, x1, y1 = rect
    cuts = [h for h in holes if h[0] < x1 and h[2] > x0 and h[1] < y1 and h[3] > y0]
    if not cuts:
        return [rect]
    edges = sorted({x0, x1} | {min(max(h[0], x0), x1) for h in cuts} | {min(max(h[2], x0), x1) for h in cuts})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        if right - left <= 1e-9:
            continue
        covered = sorted((max(h[1], y0), min(h[3], y1)) for h in cuts if h[0] < right and h[2] > left)
        y = y0
        for low, high in covered:
            if low > y:
                pieces.append((left, y, right, low))
            y = max(y, high)
        if y < y1:
            pieces.append((left, y, right, y1))
    # Join slabs that continue each other with the same y span
    pieces.sort(key=lambda p: (p[1], p[3], p[0]))
    joined = []
    for piece in pieces:
        if joined and joined[-1][1] == piece[1] and joined[-1][3] == piece[3] \
                and abs(joined[-1][2] - piece[0]) < 1e-9:
            joined[-1] = (joined[-1][0], piece[1], piece[2], piece[3])
        else:
            joined.append(piece)
    return joined


def notch(layer, rect, width, height):
    x0, y0, x1, y1 = rect
    space = CLEARANCE[layer]
    if y1 >= height - EDGE_TOLERANCE:
        return (x0 - space, y0, x1 + space, height + OUTSIDE)
    if y0 <= EDGE_TOLERANCE:
        return (x0 - space, -OUTSIDE, x1 + space, y1)
    if x1 >= width - EDGE_TOLERANCE:
        return (x0, y0 - space, width + OUTSIDE, y1 + space)
    if x0 <= EDGE_TOLERANCE:
        return (-OUTSIDE, y0 - space, x1, y1 + space)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract LEF, rewritten in place")
    arguments = parser.parse_args()

    lines = open(arguments.lef).read().splitlines()
    text = "\n".join(lines)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{arguments.lef}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Signal pins on the outline
    holes = {}
    pin, use, layer = None, None, None
    for line in lines:
        if match := re.match(r"\s*PIN\s+(\S+)", line):
            pin, use, layer = match.group(1), "SIGNAL", None
        elif pin and (match := re.match(r"\s*USE\s+(\S+)\s*;", line)):
            use = match.group(1)
        elif pin and (match := re.match(r"\s*LAYER\s+(\S+)\s*;", line)):
            layer = match.group(1)
        elif pin and use == "SIGNAL" and layer in CLEARANCE and (rect := read_rect(line)):
            if (hole := notch(layer, rect, width, height)):
                holes.setdefault(layer, []).append(hole)
        elif pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
    if not holes:
        sys.exit(f"{arguments.lef}: no signal pin on the outline")

    # Obstructions less the notches
    output, in_obstruction, layer, cut = [], False, None, 0
    for line in lines:
        if re.match(r"\s*OBS\s*$", line):
            in_obstruction = True
        elif in_obstruction and re.match(r"\s*END\s*$", line):
            in_obstruction = False
        elif in_obstruction and (match := re.match(r"\s*LAYER\s+(\S+)\s*;", line)):
            layer = match.group(1)
        elif in_obstruction and layer in holes and (rect := read_rect(line)):
            pieces = subtract(rect, holes[layer])
            if pieces != [rect]:
                cut += 1
            output.extend(f"     RECT  {p[0]:.3f} {p[1]:.3f} {p[2]:.3f} {p[3]:.3f} ;" for p in pieces)
            continue
        output.append(line)
    open(arguments.lef, "w").write("\n".join(output) + "\n")
    pins = sum(len(layer_holes) for layer_holes in holes.values())
    print(f"pin access: {pins} edge pins, {cut} obstruction rectangles cut")


if __name__ == "__main__":
    main()
