#!/usr/bin/env python3
"""Judge the chip-context timing tables and write their report."""

import argparse
import fnmatch
import json
import os
import re
import sys

GROUPS = [("m_axi_*", "memory"), ("s_axis_*", "stream"), ("match_*", "match"), ("s_axil_*", "csr"),
          ("rst_n", "reset"), ("csr_phase", "phase"), ("scan_*", "scan")]
NUMERIC = ("untimed", "constant", "clock")


def group_of(port):
    for pattern, group in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return group
    return "other"


def number(text):
    try:
        return float(text)
    except ValueError:
        return text


class Table:
    def __init__(self, path, failures):
        self.path = path
        self.rows = {}
        self.done = None
        if not os.path.exists(path):
            failures.append(f"session table {path} is missing")
            return
        with open(path) as stream:
            for line_number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if not fields or not fields[0]:
                    failures.append(f"unparsed line {line_number} of {path}")
                    continue
                self.rows.setdefault(fields[0], []).append(fields[1:])
        if "done" not in self.rows:
            failures.append(f"session table {path} has no end, the session stopped")
        else:
            self.done = self.rows["done"][0]

    def get(self, kind):
        return self.rows.get(kind, [])


def read_pending(path):
    keys = []
    if path and os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields and fields[0].startswith("lmf_chip:"):
                    keys.append(fields[0][len("lmf_chip:"):])
    return keys


def listed(pending, key):
    """A pending key matches with '*' as its only wildcard, so that bus bits stand as written."""
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), key) for pattern in pending)


def signoff_figures(path, failures):
    """Worst setup and hold of each mode and corner in the sign-off command's report, in ps."""
    if not os.path.exists(path):
        failures.append(f"no sign-off report {path}, so the block's figures cannot be held to it")
        return {}
    with open(path) as stream:
        report = json.load(stream)
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    figures = {}
    for item in items:
        fields = item.get("name", "").split("/")
        if len(fields) != 3 or fields[0] not in ("setup", "output_setup", "hold", "output_hold"):
            continue
        check = fields[0].replace("output_", "")
        try:
            value = float(item.get("text", "").split()[0]) * 1000
        except (ValueError, IndexError):
            failures.append(f"unparsed slack item {item.get('name')} in {path}")
            continue
        key = (fields[1], fields[2].lower(), check)
        figures[key] = min(figures.get(key, value), value)
    if not figures:
        failures.append(f"no setup or hold items in the slack check of {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--model-corners", nargs="*", default=[])
    parser.add_argument("--engines", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--model-limit", type=float, required=True)
    parser.add_argument("--partner-slew", type=float, required=True)
    parser.add_argument("--pending")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    failures = []
    notes = []
    misses = []
    lines = []
    pending = read_pending(args.pending)
    tables = {}
    for mode in args.modes:
        for corner in args.corners:
            for session in ("block", "chip"):
                tables[(session, mode, corner)] = Table(f"{args.dir}/{session}_{mode}_{corner}.tsv", failures)
    for corner in args.model_corners:
        tables[("model", "func", corner)] = Table(f"{args.dir}/model_func_{corner}.tsv", failures)

    lines.append(f"Chip-context timing of lmf: {len(args.engines)} engines ({', '.join(args.engines)})")
    lines.append("")
    lines.append("Sessions")
    for (session, mode, corner), table in tables.items():
        state = f"{table.done[-1]} s" if table.done else "MISSING"
        lines.append(f"  {session:6} {mode:6} {corner:3} {state}")

    # PARASITICS
    lines.append("")
    lines.append("Parasitics: drivers with a load and no parasitics, or parasitics short of a load")
    for (session, mode, corner), table in tables.items():
        if session == "model" or not table.done:
            continue
        owners = {row[0]: row for row in table.get("annotation")}
        expected = args.engines if session == "chip" else ["lmf"]
        for owner in expected:
            if owner not in owners:
                failures.append(f"{session} {mode} {corner}: no annotation row for {owner}")
                continue
            _, bare, partial, boundary = owners[owner][:4]
            if int(bare) or int(partial) or int(boundary):
                first = [name for name in owners[owner][4:] if name]
                failures.append(f"{session} {mode} {corner}: {owner} has {bare} nets without parasitics and "
                                f"{int(partial) + int(boundary)} with parasitics short of a load"
                                f"{', first ' + first[0] if first else ''}")
        if session == "chip":
            wires = table.get("chip_wires")
            if wires:
                lines.append(f"  chip {mode} {corner}: engines annotated; {wires[0][0]} chip drivers without "
                             f"parasitics (partner outputs with no load, clock gates, leaf buffers, the clock port)")

    # PARTNER CLOCKS
    lines.append("")
    lines.append("Partner clock latency, ps (late / early at the engine's reference register)")
    for (session, mode, corner), table in tables.items():
        if session == "block" or not table.done:
            continue
        for row in table.get("partner"):
            failures.append(f"{session} {mode} {corner}: partner {row[1]} of {row[0]} has no single clock ({row[2]})")
        arrivals = {(row[0], row[1]): (float(row[2]), float(row[3])) for row in table.get("arrival")}
        seen = set()
        for row in table.get("partner_clock"):
            engine, clock, count = row[0], row[1], int(row[2])
            late_low, late_high, early_low, early_high = map(float, row[3:7])
            reference = "clk" if clock == "clk" else "clk_csr"
            seen.add((engine, reference))
            if (engine, reference) not in arrivals:
                failures.append(f"{session} {mode} {corner}: no reference arrival of {reference} at {engine}")
                continue
            late, early = arrivals[(engine, reference)]
            worst = max(abs(late_low - late), abs(late_high - late), abs(early_low - early), abs(early_high - early))
            if worst > 0.01:
                failures.append(f"{session} {mode} {corner}: {count} partners of {engine} on {clock} arrive at "
                                f"{late_low:.1f} to {late_high:.1f} ps late and {early_low:.1f} to {early_high:.1f} ps "
                                f"early, its reference register at {late:.1f} and {early:.1f} ps")
            if session == "chip":
                lines.append(f"  {mode:5} {corner:3} {engine} {reference:7} {late:7.1f} / {early:7.1f}  "
                             f"({count} partners)")
        edges = {(row[0], row[1]): float(row[2]) for row in table.get("partner_slew")}
        for engine in args.engines:
            for domain in ("clk", "csr"):
                if (engine, domain) not in edges:
                    failures.append(f"{session} {mode} {corner}: no clock slew of {engine}'s {domain} partners")
                elif edges[(engine, domain)] > args.partner_slew:
                    failures.append(f"{session} {mode} {corner}: {engine}'s {domain} partners see a clock slew of "
                                    f"{edges[(engine, domain)]:.1f} ps, above {args.partner_slew:g} ps")
            if session == "chip" and engine == args.engines[0] and edges:
                lines.append(f"  {mode:5} {corner:3} {engine} slowest partner clock edge: "
                             + ", ".join(f"{domain} {edges.get((engine, domain), float('nan')):.1f} ps"
                                         for domain in ("clk", "csr")))
        for engine in args.engines:
            needed = ["clk"] + (["clk_csr"] if mode == "func" else [])
            for reference in needed:
                if (engine, reference) not in seen:
                    failures.append(f"{session} {mode} {corner}: no partner of {engine} on {reference}'s latency")

    # BOUNDARY
    lines.append("")
    lines.append("Boundary, worst slack in ps of each engine and port group (flat)")
    lines.append(f"  {'mode':5} {'corner':6} {'engine':10} {'group':7} {'setup':>8} {'hold':>8}  worst setup port / worst hold port")
    for mode in args.modes:
        for corner in args.corners:
            block = tables[("block", mode, corner)]
            chip = tables[("chip", mode, corner)]
            if not block.done or not chip.done:
                continue
            block_ports = {row[1]: row for row in block.get("port")}
            worst = {}
            chip_ports = chip.get("port")
            if not chip_ports:
                failures.append(f"chip {mode} {corner}: no port rows")
            for row in chip_ports:
                engine, port, direction, setup, hold = row[:5]
                if port not in block_ports:
                    failures.append(f"chip {mode} {corner}: {engine} port {port} is not a port of the block")
                    continue
                block_setup, block_hold = block_ports[port][3], block_ports[port][4]
                for check, value, alone in (("setup", setup, block_setup), ("hold", hold, block_hold)):
                    if (value == "constant") != (alone == "constant"):
                        failures.append(f"chip {mode} {corner}: {engine}/{port} is held constant in one session only")
                        continue
                    if value == "untimed" and alone not in NUMERIC:
                        failures.append(f"chip {mode} {corner}: {engine}/{port} is unconstrained at the boundary "
                                        f"({check}), but timed in the block ({alone} ps)")
                        continue
                    if value in NUMERIC:
                        continue
                    slack = float(value)
                    key = (engine, group_of(port), check)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, port)
                    if slack < 0:
                        name = f"{mode}-{corner}:{engine}/{port}"
                        if listed(pending, name):
                            misses.append(f"{name} {check} {slack:.1f} ps (listed in the pending file)")
                        else:
                            failures.append(f"chip {mode} {corner}: {check} slack {slack:.1f} ps at {engine}/{port}")
            for engine in args.engines:
                for _, group in GROUPS:
                    setup = worst.get((engine, group, "setup"))
                    hold = worst.get((engine, group, "hold"))
                    if setup is None and hold is None:
                        continue
                    text_setup = f"{setup[0]:8.1f}" if setup else f"{'-':>8}"
                    text_hold = f"{hold[0]:8.1f}" if hold else f"{'-':>8}"
                    lines.append(f"  {mode:5} {corner:6} {engine:10} {group:7} {text_setup} {text_hold}  "
                                 f"{setup[1] if setup else '-'} / {hold[1] if hold else '-'}")

    # INSIDE
    lines.append("")
    lines.append(f"Inside each engine against the block alone, worst slack in ps (tolerance {args.tolerance} ps)")
    lines.append(f"  {'mode':5} {'corner':6} {'engine':10} {'setup':>8} {'alone':>8} {'hold':>8} {'alone':>8}")
    for mode in args.modes:
        for corner in args.corners:
            block = tables[("block", mode, corner)]
            chip = tables[("chip", mode, corner)]
            if not block.done or not chip.done:
                continue
            alone = block.get("inside")
            if not alone:
                failures.append(f"block {mode} {corner}: no inside row")
                continue
            alone = alone[0]
            inside = {row[0]: row for row in chip.get("inside")}
            for engine in args.engines:
                if engine not in inside:
                    failures.append(f"chip {mode} {corner}: no inside row for {engine}")
                    continue
                row = inside[engine]
                values = [number(row[1]), number(alone[1]), number(row[4]), number(alone[4])]
                if any(isinstance(value, str) for value in values):
                    failures.append(f"chip {mode} {corner}: {engine} or the block alone has no inside path")
                    continue
                lines.append(f"  {mode:5} {corner:6} {engine:10} {values[0]:8.2f} {values[1]:8.2f} "
                             f"{values[2]:8.2f} {values[3]:8.2f}")
                for check, ours, theirs, path, path_alone in (
                        ("setup", values[0], values[1], row[2:4], alone[2:4]),
                        ("hold", values[2], values[3], row[5:7], alone[5:7])):
                    if abs(ours - theirs) > args.tolerance:
                        failures.append(f"chip {mode} {corner}: {engine} inside {check} {ours:.2f} ps, the block alone "
                                        f"{theirs:.2f} ps, from {path[0]} to {path[1]} in the chip and "
                                        f"{path_alone[0]} to {path_alone[1]} alone")
                    if ours < 0:
                        name = f"{mode}-{corner}:{engine}/inside"
                        if listed(pending, name):
                            misses.append(f"{name} {check} {ours:.1f} ps (listed in the pending file)")
                        else:
                            failures.append(f"chip {mode} {corner}: {engine} inside {check} slack {ours:.1f} ps")

    # THE BLOCK ALONE AGAINST SIGN-OFF
    figures = signoff_figures(args.signoff_report, failures)
    if figures:
        lines.append("")
        lines.append(f"The block alone against the sign-off command's slack, worst of every path in ps "
                     f"(tolerance {args.tolerance} ps)")
        for mode in args.modes:
            for corner in args.corners:
                block = tables[("block", mode, corner)]
                if not block.done or not block.get("worst"):
                    continue
                row = block.get("worst")[0]
                for check, value in (("setup", float(row[1])), ("hold", float(row[2]))):
                    theirs = figures.get((mode, corner, check))
                    if theirs is None:
                        lines.append(f"  {mode:5} {corner:3} {check:5} {value:8.2f}  sign-off: not timed at this corner")
                        continue
                    lines.append(f"  {mode:5} {corner:3} {check:5} {value:8.2f}  sign-off {theirs:8.2f}")
                    if abs(value - theirs) > args.tolerance:
                        failures.append(f"block {mode} {corner}: worst {check} {value:.2f} ps, sign-off {theirs:.2f} ps")

    # WORST OF EACH SESSION
    # A chip session's worst path must be one of the boundary or inside
    # figures above, so that no path of the chip's own goes unjudged.
    lines.append("")
    lines.append("Worst slack of each session in ps, every path")
    for (session, mode, corner), table in tables.items():
        if not table.done:
            continue
        judged = {"setup": [], "hold": []}
        for row in table.get("port"):
            for check, column in (("setup", 3), ("hold", 4)):
                if row[column] not in NUMERIC:
                    judged[check].append(float(row[column]))
        for row in table.get("inside"):
            for check, column in (("setup", 1), ("hold", 4)):
                if row[column] not in NUMERIC:
                    judged[check].append(float(row[column]))
        for row in table.get("worst"):
            lines.append(f"  {session:6} {mode:5} {corner:3} setup {float(row[1]):8.2f} hold {float(row[2]):8.2f}")
            if session == "block":
                continue
            for check, value in (("setup", float(row[1])), ("hold", float(row[2]))):
                if value < 0 and (not judged[check] or value < min(judged[check]) - 0.01):
                    failures.append(f"{session} {mode} {corner}: a {check} path of {value:.2f} ps that is neither "
                                    f"a boundary nor an inside figure")

    # MODELS
    if args.model_corners:
        lines.append("")
        lines.append(f"Timing models against flat timing, model slack less flat slack in ps (limit +{args.model_limit} ps)")
        lines.append(f"  {'corner':6} {'group':7} {'ports':>5} {'setup':>16} {'hold':>16}")
    for corner in args.model_corners:
        model = tables[("model", "func", corner)]
        chip = tables[("chip", "func", corner)]
        if not model.done or not chip.done:
            continue
        flat = {(row[0], row[1]): row for row in chip.get("port")}
        spread = {}
        for row in model.get("port"):
            key = (row[0], row[1])
            if key not in flat:
                failures.append(f"model func {corner}: {row[0]}/{row[1]} is not in the flat chip")
                continue
            for check, column in (("setup", 3), ("hold", 4)):
                ours, theirs = row[column], flat[key][column]
                if theirs in NUMERIC or ours in NUMERIC:
                    if theirs not in NUMERIC and ours == "untimed":
                        failures.append(f"model func {corner}: {row[0]}/{row[1]} is timed flat ({theirs} ps) "
                                        f"but not with the model ({check})")
                    elif (theirs == "constant") != (ours == "constant"):
                        failures.append(f"model func {corner}: {row[0]}/{row[1]} is held constant in one session only")
                    continue
                difference = float(ours) - float(theirs)
                group = group_of(row[1])
                low, high, count = spread.get((group, check), (difference, difference, 0))
                spread[(group, check)] = (min(low, difference), max(high, difference), count + 1)
                if difference > args.model_limit:
                    failures.append(f"model func {corner}: {check} at {row[0]}/{row[1]} is optimistic by "
                                    f"{difference:+.1f} ps (model {float(ours):.1f}, flat {float(theirs):.1f})")
                if float(ours) < 0 and not listed(pending, f"model-{corner}:{row[0]}/{row[1]}"):
                    failures.append(f"model func {corner}: {check} slack {float(ours):.1f} ps at {row[0]}/{row[1]}")
        missing = set(flat) - {(row[0], row[1]) for row in model.get("port")}
        for key in sorted(missing):
            failures.append(f"model func {corner}: {key[0]}/{key[1]} is in the flat chip only")
        for _, group in GROUPS:
            setup = spread.get((group, "setup"))
            hold = spread.get((group, "hold"))
            if not setup and not hold:
                continue
            count = (setup or hold)[2]
            text_setup = f"{setup[0]:+6.1f} to {setup[1]:+6.1f}" if setup else "-"
            text_hold = f"{hold[0]:+6.1f} to {hold[1]:+6.1f}" if hold else "-"
            lines.append(f"  {corner:6} {group:7} {count:5} {text_setup:>16} {text_hold:>16}")

    lines.append("")
    for miss in misses:
        lines.append(f"MISS {miss}")
    for note in notes:
        lines.append(f"note: {note}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "check-chip: FAIL" if failures else "check-chip: PASS"
    lines.append(verdict)
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
