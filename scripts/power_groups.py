#!/usr/bin/env python3
"""Power by group from the sign-off command's instances.tsv."""
import argparse
import csv
import re
import sys

SRAM_GROUPS = [
    ("bank queues", r"^u_batcher\.g_queue\[\d+\]\.u_queue\.u_macro$"),
    ("delay lines", r"^u_delay\.u_line\w+\.u_macro$"),
    ("local window", r"^u_verify\.u_window\.g_window\[\d\]\.u_window\.u_macro$"),
    ("query contexts", r"^u_admit\.u_context\.u_macro$"),
    ("bucket buffers", r"^u_rank\.u_bucket_\w+\.u_macro$"),
]
SRAM_CELLS = ("fakeregfile_", "fakeram")


def group_of(name, cell):
    if cell.startswith(SRAM_CELLS):
        for group, pattern in SRAM_GROUPS:
            if re.match(pattern, name):
                return group
        raise ValueError(f"SRAM {name} ({cell}) is in no group")
    if cell.startswith("ICG") or name.startswith(("clkbuf", "clkload")):
        return "clock tree and gates"
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    return "other cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--limits", help="limits file whose macro_mw figures are added to each SRAM")
    args = parser.parse_args()

    figures = {}
    if args.limits:
        for line in open(args.limits):
            found = re.match(r"^macro_mw\.(\w+)\s*=\s*([-0-9.]+)", line)
            if found:
                figures[found.group(1)] = float(found.group(2))

    order = [group for group, _ in SRAM_GROUPS] + ["registers", "clock tree and gates", "other cells"]
    liberty = dict.fromkeys(order, 0.0)
    added = dict.fromkeys(order, 0.0)
    counts = dict.fromkeys(order, 0)
    with open(args.instances) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows)
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_groups: unexpected header {header}")
        for row in rows:
            if len(row) != len(header):
                sys.exit(f"power_groups: unparsed line {row}")
            name, cell, total = row[0], row[1], float(row[-1])
            group = group_of(name, cell)
            liberty[group] += total * 1000.0
            counts[group] += 1
            if cell.startswith(SRAM_CELLS):
                added[group] += figures.get(cell, 0.0)

    print(f"{'group':24} {'count':>7} {'Liberty mW':>11} {'counted mW':>11}")
    for group in order:
        print(f"{group:24} {counts[group]:7d} {liberty[group]:11.2f} {liberty[group] + added[group]:11.2f}")
    print(f"{'total':24} {sum(counts.values()):7d} {sum(liberty.values()):11.2f} "
          f"{sum(liberty.values()) + sum(added.values()):11.2f}")


if __name__ == "__main__":
    main()
