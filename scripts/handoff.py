#!/usr/bin/env python3
# =============================================================================
# handoff.py : hand-off views copied from the final databases
# =============================================================================

import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

DESIGN     = "pmc_top"
PARTITIONS = ("pmc_bank", "pmc_xlate")
LEVELS     = PARTITIONS + (DESIGN,)
COPIES     = {"pmc_bank": ("u_bank0", "u_bank1", "u_bank2", "u_bank3"), "pmc_xlate": ("u_xlate",)}
CORNERS    = ("ss", "tt", "ff")
MODES      = ("func", "shift")
FLAT_RUNS  = ("ss_func", "ff_func", "ss_shift", "ff_shift")
FLAT_FILES = ("summary.txt", "setup_paths.txt", "hold_paths.txt", "port_groups.txt")
CHUNK      = 8 << 20

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")
MACRO_CELL  = re.compile(r"^\s*(fakeram\w*)\s+\S+\s*\(", re.M)


class Stop(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def need(path, hint):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Stop(f"missing {path} ({hint})")
    return path


hashes = {}


def sha256(path):
    key = str(path)
    if key not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            while block := data.read(CHUNK):
                digest.update(block)
        hashes[key] = digest.hexdigest()
    return hashes[key]


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def signoff_run(level):
    report = need(f"build/signoff/{level}/report.json", f"make signoff-{level}")
    try:
        content = json.loads(report.read_text())
        verdict = content["verdict"]
        statuses = {name: check["status"] for name, check in content["checks"].items()}
        inputs = content["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise Stop(f"{report} cannot be read ({error.__class__.__name__}: {error})")

    # The report holds no run number, so the run is named by the report's
    # own checksum and the times its folder was begun and finished.
    marker = report.parent / ".signoff"
    groups = [("failed", "fail"), ("could not run", "error"), ("open", "open"), ("not applicable", "n/a")]
    unknown = sorted({status for status in statuses.values()} - {"pass"} - {kind for _, kind in groups})
    groups += [(status, status) for status in unknown]
    parts = [f"{sum(status == 'pass' for status in statuses.values())} passed"]
    parts += [f"{label}: {', '.join(name for name, status in statuses.items() if status == kind)}"
              for label, kind in groups if kind in statuses.values()]
    if content.get("not_run"):
        parts.append(f"not run: {', '.join(content['not_run'])}")

    # Every layout, view and constraint that the run read must be the one
    # handed off. Other inputs that changed since are listed.
    changed = []
    for name, digest in inputs.items():
        path = Path(name)
        if not path.is_file() or sha256(path) != digest:
            if name.startswith(("build/", "constraints/")):
                raise Stop(f"{name} is not the file that {report} signed (make signoff-{level})")
            changed.append(name)

    return {
        "report": str(report),
        "sha256": sha256(report),
        "started": timestamp(marker) if marker.exists() else None,
        "finished": timestamp(report),
        "version": content.get("version"),
        "verdict": verdict,
        "release": bool(content.get("release")),
        "line": f"SIGNOFF {verdict} {content.get('name', level)}"
                + (" (release run)" if content.get("release") else "") + ": " + "; ".join(parts),
        "inputs_signed": len(inputs),
        "inputs_changed": changed,
    }


def timestamp(path):
    moment = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%dT%H:%M:%SZ")


def flat_verdict(run):
    log = need(f"build/flat/{run}.log", "make flat-timing")
    lines = [line.strip() for line in log.read_text().splitlines() if line.startswith("flat ")]
    if not lines:
        raise Stop(f"{log} has no verdict line (make flat-timing)")
    return lines[-1]


# ---------------------------------------------------------------------------
# Constraints with their sourced files inlined
# ---------------------------------------------------------------------------
def inline(path, seen=()):
    path = Path(path)
    if str(path) in seen:
        raise Stop(f"{path} sources itself through {' -> '.join(seen)}")
    if not path.is_file():
        raise Stop(f"missing {path}, sourced by {seen[-1] if seen else 'the make rule'}")
    text = []
    for line in path.read_text().splitlines(keepends=True):
        found = SOURCE_LINE.match(line)
        if not found:
            if re.match(r"^\s*source\b", line):
                raise Stop(f"{path}: source line not understood: {line.strip()}")
            text.append(line)
            continue
        included = Path(found.group(1))
        body = inline(included, seen + (str(path),))
        rule = "# " + "-" * 75 + "\n"
        text += [rule, f"# {included}\n", rule]
        if included.is_absolute():
            text += helper(body)
        else:
            text += [body, f"# end of {included}\n", "\n"]
    return "".join(text)


# A helper from outside the repository defines procs only. It is run inside
# apply because it ends with a return in tools without OpenSTA's inner
# commands, and a bare return there would end the whole file. Its comments
# refer to the sign-off command's own help and are left out.
def helper(body):
    kept = []
    for line in body.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("#") and stripped.count("{") == stripped.count("}"):
            continue
        kept.append(line)
    return ["# Defines at_mean_arrival and mean_clock_arrival. Run inside apply, so\n",
            "# that its early return in other tools ends only the helper.\n",
            "apply {{} {\n", *kept, "}}\n", "\n"]


# ---------------------------------------------------------------------------
# Delivery
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--stamp", action="append", default=[], metavar="FILE")
    parser.add_argument("--macro", action="append", default=[], metavar="FILE")
    args = parser.parse_args()
    out = Path(args.out)

    try:
        missing = [stamp for stamp in args.stamp if not Path(stamp).is_file()]
        if missing:
            stages = sorted({f"{Path(stamp).parent.name}-{Path(stamp).parent.parent.name}" for stamp in missing})
            raise Stop(f"missing {', '.join(missing)} (make {' '.join(stages)})")
        sources = plan()
        for level, view, target, source, hint in sources:
            need(source, hint)
        for level in LEVELS:
            need(f"build/{level}/final/merge_gds.log", f"make final-{level}")
        runs = {level: signoff_run(level) for level in LEVELS}
        flat = {run: flat_verdict(run) for run in FLAT_RUNS}
        constraints = {(level, mode): inline(f"constraints/{level}.{mode}.sdc") for level in LEVELS for mode in MODES}
        macros = [need(path, "memory view of the kit") for path in args.macro]
        commit = git("rev-parse", "HEAD").strip()
        changed = git("status", "--porcelain").splitlines()
    except Stop as error:
        sys.exit(f"handoff: {error}")
    except subprocess.CalledProcessError as error:
        sys.exit(f"handoff: git failed: {error.stderr.strip()}")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    files = []

    def deliver(level, view, target, source=None, text=None):
        path = out / target
        path.parent.mkdir(parents=True, exist_ok=True)
        digest = hashlib.sha256()
        if text is not None:
            data = text.encode()
            path.write_bytes(data)
            digest.update(data)
        else:
            with open(source, "rb") as original, open(path, "wb") as copy:
                while block := original.read(CHUNK):
                    digest.update(block)
                    copy.write(block)
        if text is None and str(source) in hashes and hashes[str(source)] != digest.hexdigest():
            sys.exit(f"handoff: {source} changed while it was copied")
        files.append({"path": target, "level": level, "view": view, "source": str(source) if source else None,
                      "bytes": path.stat().st_size, "sha256": digest.hexdigest()})

    # Layout, views, netlists and parasitics
    for level, view, target, source, _ in sources:
        deliver(level, view, target, source)

    # Constraints by mode
    dirty = " (tree not clean)" if changed else ""
    for (level, mode), text in constraints.items():
        header = (f"# Hand-off constraints of {level}, {mode} mode, from commit {commit[:12]}{dirty}.\n"
                  f"# Every file that the mode's SDC sources is inlined where it is sourced.\n\n")
        deliver(level, f"sdc_{mode}", f"{level}/{level}.{mode}.sdc",
                source=f"constraints/{level}.{mode}.sdc", text=header + text)

    # Memory abstracts
    for path in macros:
        view = "lef" if path.suffix == ".lef" else "liberty_tt"
        deliver("macros", view, f"macros/{path.name}", path)

    # Port budgets against the flat slack
    report = subprocess.run([sys.executable, "scripts/port_report.py",
                             "--slow", "build/flat/ss_func/port_groups.txt",
                             "--fast", "build/flat/ff_func/port_groups.txt"],
                            capture_output=True, text=True)
    if report.returncode != 0:
        sys.exit(f"handoff: port report failed: {report.stderr.strip()}")
    deliver("flat", "port_report", "timing/port_report.rst", source="scripts/port_report.py", text=report.stdout)

    # Facts for the notes
    identical = {level: len({entry["sha256"] for entry in files
                             if entry["level"] == level and entry["view"].startswith("spef_")}) == 1
                 for level in LEVELS}
    memories = macro_counts()
    black_boxes = {level: black_box_lines(level) for level in LEVELS}

    notes = notes_text(commit, changed, runs, flat, identical, memories, black_boxes, files)
    deliver("handoff", "notes", "NOTES.rst", text=notes)

    manifest = {
        "design": DESIGN,
        "created": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "commit": commit,
        "dirty": bool(changed),
        "changed": changed,
        "stamps": args.stamp,
        "signoff": runs,
        "flat": flat,
        "black_boxes": black_boxes,
        "spef_corners_identical": identical,
        "files": files,
    }
    (out / "MANIFEST.json").write_text(json.dumps(manifest, indent=1) + "\n")

    total = sum(entry["bytes"] for entry in files)
    for level in LEVELS + ("macros", "flat", "handoff"):
        entries = [entry for entry in files if entry["level"] == level]
        size = sum(entry["bytes"] for entry in entries)
        print(f"handoff  {level:<9}  {len(entries):3d} files  {size / 1e6:9.1f} MB")
    for level in LEVELS:
        print(f"handoff  {level:<9}  {runs[level]['line']}")
    print(f"handoff  {len(files)} files  {total / 1e6:.1f} MB  commit {commit[:12]}"
          f"{' dirty' if changed else ''}  into {out}/MANIFEST.json")


def plan():
    sources = []
    for level in LEVELS:
        final = f"make final-{level}"
        sources.append((level, "gds", f"{level}/{level}.gds", f"build/{level}/final/{level}.gds", final))
        sources.append((level, "netlist", f"{level}/{level}.v", f"build/{level}/final/{level}.v", final))
        stage, hint = ("abstract", f"make abstract-{level}") if level in PARTITIONS else ("views", f"make views-{level}")
        sources.append((level, "lef", f"{level}/{level}.lef", f"build/{level}/{stage}/{level}.lef", hint))
        for corner in CORNERS:
            sources.append((level, f"liberty_{corner}", f"{level}/{level}_{corner}.lib",
                            f"build/{level}/{stage}/{level}_{corner}.lib", hint))
        for corner in CORNERS:
            sources.append((level, f"spef_{corner}", f"{level}/{level}_{corner}.spef",
                            f"build/signoff/{level}/parasitics/{corner.upper()}.spef", f"make signoff-{level}"))
    for run in FLAT_RUNS:
        sources.append(("flat", f"timing_{run}", f"timing/{run}.log", f"build/flat/{run}.log", "make flat-timing"))
        for name in FLAT_FILES:
            sources.append(("flat", f"timing_{run}", f"timing/{run}/{name}", f"build/flat/{run}/{name}",
                            "make flat-timing"))
    return sources


def macro_counts():
    counts = {}
    for level, copies in COPIES.items():
        for cell in MACRO_CELL.findall(Path(f"build/{level}/final/{level}.v").read_text()):
            counts[cell] = counts.get(cell, 0) + len(copies)
    return counts


def black_box_lines(level):
    log = Path(f"build/{level}/final/merge_gds.log")
    return sorted(line.split(":", 1)[1].strip() for line in log.read_text().splitlines()
                  if line.startswith("black box without layout:"))


# ---------------------------------------------------------------------------
# Notes for the reader
# ---------------------------------------------------------------------------
def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule]) + "\n"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78) + "\n"


def notes_text(commit, changed, runs, flat, identical, memories, black_boxes, files):
    order = {level: index for index, level in enumerate(LEVELS + ("macros", "flat", "handoff"))}
    views = [["Level", "File", "View", "Bytes"]]
    views += [[entry["level"], entry["path"], entry["view"], f"{entry['bytes']:,}"]
              for entry in sorted(files, key=lambda entry: order[entry["level"]]) if entry["level"] != "flat"]
    signoff = [["Level", "Verdict", "Run finished", "report.json SHA-256"]]
    signoff += [[level, run["verdict"], run["finished"], run["sha256"][:16]] for level, run in runs.items()]
    macros = ", ".join(f"``{name}`` ({count})" for name, count in sorted(memories.items()))
    boxes = ", ".join(f"``{name}``" for name in black_boxes[DESIGN]) or "none"
    spef = ("are identical, because the kit's extraction rules hold one RC model"
            if all(identical.values()) else "differ by corner")
    state = "with changes not yet committed" if changed else "with a clean tree"
    unsigned = [f"``{level}``" for level, run in runs.items() if run["verdict"] != "PASS"]
    limits = ("The SRAM macros have one typical Liberty view for every corner, so every figure through a "
              "macro is an estimate. The partitions' SDC derates the macros by 10% instead of 5% for that "
              "reason. The Liberty views of ``pmc_top`` time its paths through the partitions' Liberty "
              "views of the same corner.")
    if unsigned:
        limits += f" {', '.join(unsigned)} did not pass sign-off, as the table above shows."

    blocks = [
        "==========================\nBuchite-PMC Hand-off Views\n==========================\n",
        paragraph(f"""``pmc_top`` is one hard ASAP7 block that holds two hardened partitions,
            ``pmc_bank`` (four copies, ``u_bank0`` to ``u_bank3``) and ``pmc_xlate`` (``u_xlate``), and
            {sum(memories.values())} SRAM macros inside them. The views below were copied from the final
            databases built from commit ``{commit}``, {state}. ``MANIFEST.json`` gives each file's size and
            SHA-256, and the sign-off run of each level."""),
        "Views\n=====\n",
        table(views),
        "Layout\n======\n",
        paragraph(f"""``pmc_top.gds`` holds the top's own cells and wiring, the standard cells and the full
            layout of both partitions, each as one cell (``pmc_bank`` is placed four times). The SRAM
            macros are fakeram black boxes: {macros}. The GDS holds an empty cell of each macro's name
            with no shapes, and the LEF files in ``macros/`` are their only physical view. The merge stops
            on any other cell without layout, and it listed these black boxes only: {boxes}."""),
        paragraph("""The netlists are the router's, with fill and tap instances. The top's netlist
            instantiates the partitions by name, and their netlists are separate."""),
        "Parasitics\n==========\n",
        paragraph(f"""The SPEF files are the sign-off's own extraction of each level. The SS, TT and FF files
            of a level {spef}. The top's files hold the top's nets only, so each partition's SPEF must be
            read into every copy (``read_spef -path u_bank0``)."""),
        "Constraints\n===========\n",
        paragraph("""Each level has one SDC per mode, ``func`` and ``shift``, with the files it sources
            inlined in order, among them the final port budgets. The budgets count from the mean clock
            arrival of the level's registers, which the inlined helper ``at_mean_arrival`` finds in
            OpenSTA (``openroad`` or ``sta``). Set ``::clock_tree_built`` to 1 before ``read_sdc`` on a
            layout with its clock tree, or the budgets count from the ideal clock edge."""),
        "Sign-off and Timing\n===================\n",
        table(signoff),
        "".join(f"- {run['line']}\n" for run in runs.values()),
        paragraph("""The flat timing across both levels, in ``timing/``, used the flow's own extraction
            (``build/LEVEL/final/LEVEL.spef``), not the sign-off's. Each run's folder holds its summary,
            worst setup and hold paths and port groups, beside its log."""),
        "".join(f"- ``{line}``\n" for line in flat.values()),
        paragraph("""``timing/port_report.rst`` gives the port groups of every bank copy and of the
            translator with the final budget, the setup slack at SS and the hold slack at FF, in ``func``
            mode."""),
        "Limits\n======\n",
        paragraph(limits),
    ]
    return "\n".join(blocks)


if __name__ == "__main__":
    main()
