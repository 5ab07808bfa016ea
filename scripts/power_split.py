#!/usr/bin/env python3
"""Power by corner, threshold voltage and kind from the sign-off command's instances.tsv."""
import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["internal", "switching", "leakage", "total"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
THRESHOLD_ORDER = ["RVT", "LVT", "SLVT", "SRAM"]
KINDS = ["registers", "logic", "clock tree and gates", "hold buffers", "port buffers", "spares", "SRAMs", "tap, fill and tie"]
SPARE_PREFIX = "spare_"
SRAM_PREFIX = "fake"
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
APART_CELLS = PHYSICAL_CELLS + ("TIEHI", "TIELO")
BUFFER_CELLS = ("BUF", "INV", "CKINV", "HB")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PORT_BUFFER = re.compile(r"^(input|output|port_eco)\d+$")
SAME_VIEW_TOLERANCE = 1e-3


def fail(message):
    sys.exit(f"power_split: {message}")


def split_cell(cell):
    if cell.startswith(SRAM_PREFIX):
        return cell, "SRAM"
    found = CELL_NAME.match(cell)
    if not found or found.group(2) not in THRESHOLDS:
        return None, None
    return found.group(1), THRESHOLDS[found.group(2)]


def kind_of(name, base, clock_buffers):
    if base.startswith(SRAM_PREFIX):
        return "SRAMs"
    if name.startswith(SPARE_PREFIX):
        return "spares"
    if base.startswith(APART_CELLS):
        return "tap, fill and tie"
    if base.startswith("ICG") or name.startswith(("clkbuf", "clkload")) or name in clock_buffers:
        return "clock tree and gates"
    if name.startswith("hold"):
        return "hold buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if base.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "registers"
    return "logic"


# NETLIST
# Buffers and inverters with a pin on a clock tree net (clknet_*) count as
# clock tree whatever their name. Cells that only the layout holds (taps,
# fill, decaps) are not in the netlist.
def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    header = text.find(");")
    if not text.lstrip().startswith(("//", "module")) or header < 0:
        fail(f"{path} is not a structural Verilog netlist")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;", re.S | re.M)
    cells = {}
    clock_buffers = set()
    for found in statement.finditer(text, header + 2):
        cell, name, connections = found.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        if name in cells:
            fail(f"instance {name} twice in {path}")
        cells[name] = cell
        if cell.startswith(BUFFER_CELLS) and "clknet" in connections:
            nets = re.findall(r"\.\w+\(\s*\\?([^\s()]*)\s*\)", connections)
            if any(net.startswith("clknet") for net in nets):
                clock_buffers.add(name)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, clock_buffers


def empty():
    return {"count": 0, "active": 0, **dict.fromkeys(FIGURES, 0.0)}


def add(entry, values, physical):
    entry["count"] += 1
    entry["active"] += not physical
    for figure in FIGURES:
        entry[figure] += values[figure]


def read_corner(label, path, netlist, clock_buffers):
    totals = empty()
    by_threshold = {name: empty() for name in THRESHOLD_ORDER}
    by_kind = {name: empty() for name in KINDS}
    sram = {}
    names = set()
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{label}: cannot read {path}: {error.strerror}")
    with handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{label}: {path} does not end with a newline, so its last line may be cut")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{label}: {path} has no header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{label}: unparsed line {number} of {path}: {line[:120]!r}")
        name, cell = fields[0], fields[1]
        try:
            values = dict(zip(FIGURES, (float(field) for field in fields[2:])))
        except ValueError:
            fail(f"{label}: unparsed line {number} of {path}: {line[:120]!r}")
        if not name or not all(math.isfinite(value) for value in values.values()):
            fail(f"{label}: unparsed line {number} of {path}: {line[:120]!r}")
        if abs(values["internal"] + values["switching"] + values["leakage"] - values["total"]) > 1e-9 + 1e-6 * abs(values["total"]):
            fail(f"{label}: line {number} of {path}: the total is not the sum of its parts")
        if name in names:
            fail(f"{label}: instance {name} twice in {path}")
        names.add(name)
        base, threshold = split_cell(cell)
        if threshold is None:
            fail(f"{label}: line {number} of {path}: cell {cell} has no known threshold suffix (_R, _L or _SL)")
        if netlist is not None and not base.startswith(PHYSICAL_CELLS):
            if name not in netlist:
                fail(f"{label}: instance {name} of {path} is not in the netlist")
            if netlist[name] != cell:
                fail(f"{label}: instance {name} is {cell} in {path} but {netlist[name]} in the netlist")
        values = {figure: value * 1000.0 for figure, value in values.items()}
        physical = base.startswith(PHYSICAL_CELLS)
        add(totals, values, physical)
        add(by_threshold[threshold], values, physical)
        add(by_kind[kind_of(name, base, clock_buffers)], values, physical)
        if threshold == "SRAM":
            sram[name] = (cell, values)
    if totals["count"] == 0:
        fail(f"{label}: no instances in {path}")
    if netlist is not None:
        missing = [name for name in netlist if name not in names]
        if missing:
            fail(f"{label}: {len(missing)} netlist instances are not in {path}, {missing[0]} first")
    return {"label": label, "path": path, "names": names, "totals": totals,
            "threshold": by_threshold, "kind": by_kind, "sram": sram}


def macro_figures(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read limits {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot parse limits {path}: {error}")
    figures = limits.get("power", {}).get("macro_mw", {})
    if not figures:
        fail(f"{path} sets no power.macro_mw")
    return figures


# WORST CASE
# FF dynamic and SS leakage of every cell but the SRAMs, and the SRAMs'
# whole power at TT. Their views are typical only, so no corner run moves
# them and their share is an estimate.
def worst_case(corners, macro_mw):
    ss, ff, tt = corners["ss"], corners["ff"], corners["tt"]
    dynamic = ff["totals"]["internal"] + ff["totals"]["switching"] \
        - ff["kind"]["SRAMs"]["internal"] - ff["kind"]["SRAMs"]["switching"]
    leakage = ss["totals"]["leakage"] - ss["kind"]["SRAMs"]["leakage"]
    sram = tt["kind"]["SRAMs"]["total"]
    added = None
    if macro_mw is not None:
        added = 0.0
        for cell, _ in tt["sram"].values():
            if cell not in macro_mw:
                fail(f"the limits give no macro_mw for {cell}")
            added += macro_mw[cell]
    return {"dynamic": dynamic, "leakage": leakage, "sram": sram, "added": added}


def same_view(corners):
    if "tt" not in corners:
        return None
    reference = corners["tt"]["kind"]["SRAMs"]["leakage"]
    for corner in corners.values():
        if abs(corner["kind"]["SRAMs"]["leakage"] - reference) > SAME_VIEW_TOLERANCE * max(reference, 1e-12):
            return False
    return True


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="LABEL=TSV",
                        help="a corner's instances.tsv, labelled (ss, tt, ff)")
    parser.add_argument("--netlist", help="final netlist, for clock buffers by net and a full instance list")
    parser.add_argument("--limits", help="limits file whose power.macro_mw figures the command adds to each SRAM")
    parser.add_argument("--text", help="text table (default: standard output)")
    parser.add_argument("--tsv", help="TSV table")
    args = parser.parse_args()

    inputs = {}
    for entry in args.corner:
        label, _, path = entry.partition("=")
        if not label or not path:
            fail(f"--corner {entry} is not LABEL=TSV")
        if label in inputs:
            fail(f"corner {label} given twice")
        inputs[label] = path
    for label, path in inputs.items():
        if not Path(path).is_file():
            fail(f"{label}: no file {path}")

    netlist, clock_buffers = (None, set())
    if args.netlist:
        netlist, clock_buffers = read_netlist(args.netlist)
    macro_mw = macro_figures(args.limits) if args.limits else None

    corners = {label: read_corner(label, path, netlist, clock_buffers) for label, path in inputs.items()}
    first = next(iter(corners.values()))
    for corner in corners.values():
        if corner["names"] != first["names"]:
            fail(f"{corner['label']} and {first['label']} do not hold the same instances")

    labels = list(corners)
    text = []
    rows = []

    # TOTALS
    body = []
    for label in labels:
        totals = corners[label]["totals"]
        dynamic = totals["internal"] + totals["switching"]
        body.append([label, f"{totals['internal']:.3f}", f"{totals['switching']:.3f}", f"{dynamic:.3f}",
                     f"{totals['leakage']:.4f}", f"{totals['total']:.3f}"])
        rows.append(["total", label, "all", totals["count"]] + [f"{totals[figure]:.6f}" for figure in FIGURES])
    text.append(table("Power on the workload, Liberty figures (mW)",
                      ["corner", "internal", "switching", "dynamic", "leakage", "total"], body))

    # LEAKAGE BY THRESHOLD VOLTAGE
    body = []
    for name in THRESHOLD_ORDER:
        if len({corners[label]["threshold"][name]["count"] for label in labels}) != 1:
            fail(f"{name} cell counts differ between corners")
        body.append([name, first["threshold"][name]["active"]]
                    + [f"{corners[label]['threshold'][name]['leakage'] * 1000.0:.1f}" for label in labels])
        for label in labels:
            entry = corners[label]["threshold"][name]
            rows.append(["threshold", label, name, entry["active"]] + [f"{entry[figure]:.6f}" for figure in FIGURES])
    text.append(table("Leakage by threshold voltage (uW); cells without taps, fill and decaps",
                      ["threshold", "cells"] + labels, body))

    # LEAKAGE AND POWER BY KIND
    body = []
    for name in KINDS:
        body.append([name, first["kind"][name]["count"]]
                    + [f"{corners[label]['kind'][name]['leakage'] * 1000.0:.1f}" for label in labels])
        for label in labels:
            entry = corners[label]["kind"][name]
            rows.append(["kind", label, name, entry["count"]] + [f"{entry[figure]:.6f}" for figure in FIGURES])
    text.append(table("Leakage by kind (uW)", ["kind", "cells"] + labels, body))
    body = [[name] + [f"{corners[label]['kind'][name]['total']:.3f}" for label in labels] for name in KINDS]
    text.append(table("Power by kind (mW)", ["kind"] + labels, body))

    # SRAM VIEWS
    view = same_view(corners)
    sram_count = first["kind"]["SRAMs"]["count"]
    if view is None:
        text.append("SRAMs: no TT run to compare the corners' SRAM views with.\n")
    else:
        each = corners["tt"]["kind"]["SRAMs"]["leakage"] * 1000.0 / max(sram_count, 1)
        if view:
            text.append(f"SRAMs: {sram_count} instances leak {corners['tt']['kind']['SRAMs']['leakage']:.3f} mW "
                        f"({each:.1f} uW each) in every run, so every corner read the same typical SRAM views.\n")
        else:
            text.append("SRAMs: their leakage differs between corners, so the runs read other SRAM views "
                        "than the typical one.\n")
        rows.append(["note", "all", "SRAM views alike at every corner" if view else "SRAM views differ between corners",
                     sram_count, "", "", "", ""])

    # WORST CASE
    if all(label in corners for label in ("ss", "ff", "tt")):
        estimate = worst_case(corners, macro_mw)
        liberty = estimate["dynamic"] + estimate["leakage"] + estimate["sram"]
        lines = ["Worst-case estimate: FF dynamic and SS leakage of the cells, SRAMs at TT (estimate)",
                 f"  cells, FF dynamic          {estimate['dynamic']:9.3f} mW",
                 f"  cells, SS leakage          {estimate['leakage']:9.3f} mW",
                 f"  SRAMs, TT Liberty          {estimate['sram']:9.3f} mW  (estimate, typical views only)",
                 f"  total, Liberty             {liberty:9.3f} mW"]
        rows.append(["worst_case", "ff+ss", "cells dynamic", "", "", "", "", f"{estimate['dynamic']:.6f}"])
        rows.append(["worst_case", "ss", "cells leakage", "", "", "", f"{estimate['leakage']:.6f}", ""])
        rows.append(["worst_case", "tt", "SRAMs (estimate)", sram_count, "", "", "", f"{estimate['sram']:.6f}"])
        rows.append(["worst_case", "all", "total Liberty", "", "", "", "", f"{liberty:.6f}"])
        if estimate["added"] is not None:
            lines.append(f"  SRAMs, limits' macro_mw    {estimate['added']:9.3f} mW  (as the power check counts them)")
            lines.append(f"  total, as counted          {liberty + estimate['added']:9.3f} mW")
            rows.append(["worst_case", "all", "SRAMs macro_mw", sram_count, "", "", "", f"{estimate['added']:.6f}"])
            rows.append(["worst_case", "all", "total counted", "", "", "", "", f"{liberty + estimate['added']:.6f}"])
        text.append("\n".join(lines) + "\n")
    else:
        text.append("Worst-case estimate: not given, it needs the ss, ff and tt runs.\n")

    report = "\n".join(text)
    if args.text:
        Path(args.text).write_text(report)
    else:
        sys.stdout.write(report)
    if args.tsv:
        with open(args.tsv, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["section", "corner", "group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            writer.writerows(rows)


if __name__ == "__main__":
    main()
