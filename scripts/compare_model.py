#!/usr/bin/env python3

import argparse
import fnmatch
import sys

GROUPS = ["m_axi_*", "s_axis_*", "match_*", "s_axil_*", "rst_n"]
CHECKS = [("setup", 1), ("hold", 2)]


def group_of(port):
    for group in GROUPS:
        if fnmatch.fnmatchcase(port, group):
            return group
    return "other"


def read_table(path, failures):
    ports = {}
    try:
        stream = open(path)
    except OSError as error:
        failures.append(f"cannot read {path}: {error.strerror}")
        return None
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("input", "output", "bidirect"):
                failures.append(f"unparsed line {number} of {path}: {line.rstrip()}")
                return None
            slacks = []
            for text in fields[2:]:
                if text in ("untimed", "clock", "constant"):
                    slacks.append(text)
                    continue
                try:
                    slacks.append(float(text))
                except ValueError:
                    failures.append(f"unparsed line {number} of {path}: {line.rstrip()}")
                    return None
            ports[fields[0]] = [fields[1]] + slacks
    if not ports:
        failures.append(f"no ports in {path}")
        return None
    return ports


def compare(corner, flat, model, limit, failures, notes):
    for port in sorted(set(flat) - set(model)):
        failures.append(f"{corner}: port {port} is in the flat netlist but not in the model")
    for port in sorted(set(model) - set(flat)):
        failures.append(f"{corner}: port {port} is in the model but not in the flat netlist")

    worst = {}
    counts = {}
    for port in sorted(set(flat) & set(model)):
        if flat[port][0] != model[port][0]:
            failures.append(f"{corner}: port {port} is an {flat[port][0]} in the flat netlist "
                            f"and an {model[port][0]} in the model")
            continue
        marks = [mark for mark in ("clock", "constant") if mark in flat[port] or mark in model[port]]
        if marks:
            if flat[port] != model[port]:
                failures.append(f"{corner}: {port} is a {marks[0]} port in one session only")
            continue
        group = group_of(port)
        total, timed = counts.get(group, (0, 0))
        counts[group] = (total + 1, timed + (flat[port][1:] != ["untimed", "untimed"]))
        for check, column in CHECKS:
            flat_slack = flat[port][column]
            model_slack = model[port][column]
            if flat_slack == "untimed" and model_slack == "untimed":
                continue
            if model_slack == "untimed":
                failures.append(f"{corner} {check}: {port} is timed in the flat netlist "
                                f"({flat_slack:.1f} ps) but not in the model")
                continue
            if flat_slack == "untimed":
                notes.append(f"{corner} {check}: {port} is timed in the model only ({model_slack:.1f} ps)")
                continue
            difference = model_slack - flat_slack
            if difference > limit:
                failures.append(f"{corner} {check}: the model is optimistic by {difference:+.1f} ps at {port} "
                                f"(model {model_slack:.1f} ps, flat {flat_slack:.1f} ps), limit {limit:g} ps")
            key = (group, check)
            if key not in worst or difference > worst[key][0]:
                worst[key] = (difference, port, model_slack, flat_slack)

    rows = []
    for group in GROUPS + ["other"]:
        if group not in counts:
            if group != "other":
                failures.append(f"{corner}: no port of group {group}")
            continue
        total, timed = counts[group]
        for check, _ in CHECKS:
            if (group, check) in worst:
                difference, port, model_slack, flat_slack = worst[(group, check)]
                rows.append((corner, group, total, timed, check, f"{difference:+.1f}", port,
                             f"{model_slack:.1f}", f"{flat_slack:.1f}"))
                continue
            rows.append((corner, group, total, timed, check, "untimed", "", "", ""))
            if group != "other":
                failures.append(f"{corner} {check}: no port of group {group} is timed in both sessions")
    return rows


def write_summary(path, rows, limit, failures, notes):
    header = ("Corner", "Ports", "Count", "Timed", "Check", "Largest", "At", "Model", "Flat")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [
        "Model slack less flat slack, largest per port group and check (ps)",
        f"Written by scripts/compare_model.py. A positive difference means the model is optimistic; limit {limit:g} ps.",
        "",
        rule,
        " ".join(str(field).ljust(width) for field, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += [" ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    lines += [f"note {note}" for note in notes]
    lines += [f"FAIL {failure}" for failure in failures] or ["pass every port within the limit"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"),
                        help="a corner's name and its flat and model slack tables")
    parser.add_argument("--limit", type=float, required=True, help="largest optimism allowed, in ps")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    failures = []
    notes = []
    rows = []
    for corner, flat_path, model_path in arguments.corner:
        flat = read_table(flat_path, failures)
        model = read_table(model_path, failures)
        if flat is not None and model is not None:
            rows += compare(corner, flat, model, arguments.limit, failures, notes)
    if not rows:
        failures.append("no corner compared")
        rows.append(("",) * 9)

    lines = write_summary(arguments.summary, rows, arguments.limit, failures, notes)
    print("\n".join(line for line in lines if not line.startswith("FAIL")))
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more in {arguments.summary}")
    if failures:
        print("compare_model: FAIL")
        sys.exit(1)
    print("compare_model: PASS")


if __name__ == "__main__":
    main()
