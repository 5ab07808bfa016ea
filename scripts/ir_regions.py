#!/usr/bin/env python3
"""Worst tiles of a supply's voltage map from the sign-off command, with the power drawn in each."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("instances", help="power/instances.tsv of the same run")
    parser.add_argument("--limits", help="limits file whose macro_mw figures are added to each SRAM")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    args = parser.parse_args()

    figures = {}
    if args.limits:
        for line in open(args.limits):
            found = re.match(r"^macro_mw\.(\w+)\s*=\s*([-0-9.]+)", line)
            if found:
                figures[found.group(1)] = float(found.group(2))

    power = {}
    with open(args.instances) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows)
        for row in rows:
            if len(row) != len(header):
                sys.exit(f"ir_regions: unparsed line {row}")
            milliwatts = float(row[-1]) * 1000.0 + figures.get(row[1], 0.0)
            power[row[0]] = (row[1], milliwatts)

    tiles = {}
    seen = set()
    with open(args.voltage) as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.volts - volts
            key = (int(x // args.tile), int(y // args.tile))
            tile = tiles.setdefault(key, {"drop": 0.0, "cells": 0.0, "srams": 0.0, "sram_names": set()})
            tile["drop"] = max(tile["drop"], drop)
            name = row["Instance"].replace("\\", "")
            if name in seen or name not in power:
                continue
            seen.add(name)
            cell, milliwatts = power[name]
            if cell.startswith(("fakeram", "fakeregfile_")):
                tile["srams"] += milliwatts
                tile["sram_names"].add(name)
            else:
                tile["cells"] += milliwatts

    worst = sorted(tiles.items(), key=lambda item: -item[1]["drop"])[: args.top]
    print(f"{'tile (um)':28} {'drop mV':>8} {'drop %':>7} {'cells mW':>9} {'SRAMs mW':>9}  SRAMs")
    for (i, j), tile in worst:
        box = f"{i * args.tile:.0f}-{(i + 1) * args.tile:.0f} x {j * args.tile:.0f}-{(j + 1) * args.tile:.0f}"
        names = ", ".join(sorted(tile["sram_names"])) or "-"
        print(f"{box:28} {tile['drop'] * 1000:8.1f} {tile['drop'] / args.volts * 100:7.2f} "
              f"{tile['cells']:9.2f} {tile['srams']:9.2f}  {names}")


if __name__ == "__main__":
    main()
