#!/usr/bin/env python3
# =============================================================================
# pin_spans.py : signal pins of a block's DEF by edge and by port group
# =============================================================================
"""Signal pins of a routed block by edge, layer and port group.

Reads the PINS section of a DEF and prints, as reStructuredText tables, the
pins of each edge with their layers and least pitch on one layer, and the span
of each port group along its edge (centre of the first pin to centre of the
last). The Integration Notes (section 2.2) give these tables.
"""

import argparse
import fnmatch
import re
import sys

GROUPS = {
    "north": [("``cl0_rsp_*``", ["cl0_rsp_*"]), ("``cl0_req_*``", ["cl0_req_*"]),
              ("``cl1_req_*``", ["cl1_req_*"]), ("``cl1_rsp_*``", ["cl1_rsp_*"]),
              ("``cl2_req_*``", ["cl2_req_*"]), ("``cl2_rsp_*``", ["cl2_rsp_*"]),
              ("``cl3_req_*``", ["cl3_req_*"]), ("``cl3_rsp_*``", ["cl3_rsp_*"])],
    "south": [("``pm_ar*`` (AR)", ["pm_ar*"]), ("``pm_w*`` (W)", ["pm_w*"]),
              ("``pm_aw*`` (AW)", ["pm_aw*"]), ("``pm_r*`` (R)", ["pm_r*"]),
              ("``pm_b*`` (B)", ["pm_b*"]), ("``clk``", ["clk"]), ("``rst_n``", ["rst_n"])],
    "west": [("``scan_in[24:23]``", ["scan_in[[]24]", "scan_in[[]23]"]),
             ("``scan_out[24:20]``", [f"scan_out[[]{n}]" for n in range(20, 25)]),
             ("``apb_*``, with ``apb_clk`` and ``apb_rst_n``", ["apb_*"]),
             ("``scan_en``", ["scan_en"]),
             ("``scan_in[11:8]``, ``scan_out[11:8]``", [f"scan_{d}[[]{n}]" for d in ("in", "out") for n in range(8, 12)]),
             ("``scan_in``, ``scan_out`` of the bank chains",
              [f"scan_{d}[[]{n}]" for d in ("in", "out") for n in list(range(0, 8)) + list(range(12, 20))]),
             ("``scan_in[22:20]``", [f"scan_in[[]{n}]" for n in range(20, 23)])],
}
LAYERS = {"north": ("M5", "M7"), "south": ("M5", "M7"), "west": ("M4", "M6")}


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "USE SIGNAL" not in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and place):
            sys.exit(f"{path}: pin {name} has no layer or place")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        edge = min((("west", x), ("east", width - x), ("south", y), ("north", height - y)),
                   key=lambda item: item[1])[0]
        along = x if edge in ("north", "south") else y
        pins.append((name, layer.group(1), edge, along))
    if not pins:
        sys.exit(f"{path}: no signal pin")
    return pins


def least_pitch(places):
    places = sorted(places)
    gaps = [b - a for a, b in zip(places, places[1:])]
    return min(gaps) if gaps else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    pins = read_pins(parser.parse_args().def_file)
    print(f"signal pins: {len(pins)}\n")
    print("=====  =======  ========  ==================  ==============================")
    print("Edge   Pins     Layers    Pins on each layer  Least pitch on one layer")
    print("=====  =======  ========  ==================  ==============================")
    for edge in ("north", "south", "west", "east"):
        mine = [pin for pin in pins if pin[2] == edge]
        layers = sorted({pin[1] for pin in mine})
        counts = " and ".join(str(sum(1 for pin in mine if pin[1] == layer)) for layer in layers) or "none"
        pitches = [least_pitch([pin[3] for pin in mine if pin[1] == layer]) for layer in layers]
        pitch = " and ".join(f"{p:.3f} um" for p in pitches if p is not None) or "n/a"
        print(f"{edge.capitalize():<5}  {len(mine):<7,}  {', '.join(layers) or 'none':<8}  {counts:<18}  {pitch}")
    print("=====  =======  ========  ==================  ==============================\n")
    for edge, groups in GROUPS.items():
        low_layer, high_layer = LAYERS[edge]
        print(f"{edge} edge, in the order of the first pin\n")
        rule = "==============================================  =====  ====  ====  ===========  ===========  =========="
        print(rule)
        print(f"{'Group':<46}  Pins   {low_layer:<4}  {high_layer:<4}  From (um)    To (um)      Span (um)")
        print(rule)
        rows = []
        for label, patterns in groups:
            mine = [pin for pin in pins if pin[2] == edge and any(fnmatch.fnmatchcase(pin[0], p) for p in patterns)]
            if not mine:
                sys.exit(f"{label}: no pin on the {edge} edge")
            places = [pin[3] for pin in mine]
            lower = sum(1 for pin in mine if pin[1] == low_layer)
            upper = sum(1 for pin in mine if pin[1] == high_layer)
            if lower + upper != len(mine):
                sys.exit(f"{label}: a pin on another layer")
            low, high = min(places), max(places)
            span = f"{high - low:.3f}" if high > low else "0"
            rows.append((low, f"{label:<46}  {len(mine):<5}  {lower:<4}  {upper:<4}  {low:<11.3f}  {high:<11.3f}  {span}"))
        for _, row in sorted(rows):
            print(row)
        print(rule + "\n")
    clusters = []
    for n in range(4):
        places = [pin[3] for pin in pins if pin[2] == "north" and fnmatch.fnmatchcase(pin[0], f"cl{n}_*")]
        clusters.append((min(places), max(places)))
    print("cluster spans: " + ", ".join(f"{b - a:.3f}" for a, b in clusters))
    print("gaps: " + ", ".join(f"{c[0] - b[1]:.3f}" for b, c in zip(clusters, clusters[1:])))


if __name__ == "__main__":
    main()
