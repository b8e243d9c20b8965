#!/usr/bin/env python3
# =============================================================================
# check_memory_plates.py : grid via plates on the memories' M4 pins
# =============================================================================
"""Each M4 plate of a grid via that lies over a memory must lie inside one of
the memory's M4 supply pins, which the top's DRC does not read. Plates whose
height is an even multiple of the M4 minimum width are counted too: alone
they break rule M4.W.3, and only a memory's pin around them makes them legal.
Reads a partition's GDS and DEF and the memories' LEF, and prints one line a
level with the verdict; a level with memories but no such plate fails.
"""

import argparse
import re
import sys

import klayout.db as db

M4 = (40, 0)
MIN_WIDTH = 0.024
TOLERANCE = 0.0005


def memory_pins(lef_paths):
    """M4 supply pin rectangles and size of each memory master."""
    masters = {}
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            rects = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for layer in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    if layer.group(1) != "M4":
                        continue
                    rects += [tuple(map(float, r)) for r in
                              re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", layer.group(2))]
            if size and rects:
                masters[name] = (float(size.group(1)), float(size.group(2)), rects)
    return masters


def placed_pins(def_path, masters):
    """Outlines and M4 supply pins of every placed memory, in the partition's microns."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outlines = []
    pins = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for _, master, x, y, orient in re.findall(pattern, text):
        if master not in masters:
            continue
        width, height, rects = masters[master]
        x, y = float(x) / units, float(y) / units
        outlines.append((x, y, x + width, y + height))
        for x0, y0, x1, y1 in rects:
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            pins.append((x + x0, y + y0, x + x1, y + y1))
    return outlines, pins


def grid_vias(def_path):
    """Names of the vias that the supply nets' special wiring uses."""
    text = open(def_path).read()
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    names = set()
    if section:
        names = set(re.findall(r"\)\s+([A-Za-z]\w*)", section.group(0)))
    return names


def even_height(box):
    multiple = (box[3] - box[1]) / MIN_WIDTH
    return abs(multiple - round(multiple)) < TOLERANCE and round(multiple) % 2 == 0


def overlaps(box, rects):
    return any(box[0] < r[2] and box[2] > r[0] and box[1] < r[3] and box[3] > r[1] for r in rects)


def plates(gds_path, outlines, vias):
    """M4 shapes of grid vias over a memory's outline."""
    layout = db.Layout()
    layout.read(gds_path)
    layer = layout.find_layer(*M4)
    top = layout.top_cell()
    found = []
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("VIA_") or cell.name[4:] not in vias or layer is None:
            continue
        for shape in cell.shapes(layer).each():
            box = shape.dbbox().transformed(instance.dcplx_trans)
            box = (box.left, box.bottom, box.right, box.top)
            if overlaps(box, outlines):
                found.append(box)
    return found


def inside(box, rects):
    return any(box[0] >= r[0] - TOLERANCE and box[1] >= r[1] - TOLERANCE and
               box[2] <= r[2] + TOLERANCE and box[3] <= r[3] + TOLERANCE for r in rects)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    masters = memory_pins(arguments.lef)
    if not masters:
        sys.exit(f"memory plates  {arguments.level}  no memory supply pin on M4 in the LEF  FAIL")
    outlines, pins = placed_pins(arguments.def_path, masters)
    vias = grid_vias(arguments.def_path)
    if not vias:
        sys.exit(f"memory plates  {arguments.level}  no via in the DEF's supply wiring  FAIL")
    found = plates(arguments.gds, outlines, vias)
    outside = [box for box in found if not inside(box, pins)]
    even = sum(map(even_height, found))
    status = "PASS" if pins and found and not outside else "FAIL"
    print(f"memory plates  {arguments.level:<9}  {len(found)} via plates over {len(outlines)} memories,"
          f" {even} of even height, {len(outside)} off a memory pin,"
          f"  {len(pins)} memory pins  limit 0 off  {status}")
    for box in outside[:5]:
        print(f"memory plates  {arguments.level:<9}  off a memory pin at ({box[0]:.3f}, {box[1]:.3f})"
              f" to ({box[2]:.3f}, {box[3]:.3f})")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
