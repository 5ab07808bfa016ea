#!/usr/bin/env python3
"""Current through each metal and via layer of a supply inside a box, from the sign-off command's drop map."""
import argparse
import collections
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current", help="ir/NET.current.csv of a sign-off run")
    parser.add_argument("script", help="ir/NET.tcl of the same run, for the layer resistances")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--cuts", nargs="*", default=[], metavar="LOWER=N",
                        help="cuts in each via array above metal LOWER, as the grid draws them")
    args = parser.parse_args()

    ohms = {}
    for line in open(args.script):
        if line.startswith("set ::so::ohms "):
            words = re.findall(r'"([^"]*)"', line)
            ohms = dict(zip(words[0::2], (float(value) for value in words[1::2])))
    if not ohms:
        sys.exit(f"ir_path: no layer resistances in {args.script}")
    cuts = {}
    for item in args.cuts:
        lower, count = item.split("=")
        cuts[lower] = int(count)

    x0, y0, x1, y1 = args.box
    layers = collections.defaultdict(lambda: {"count": 0, "sum": 0.0, "largest": 0.0, "squares": 0.0})
    with open(args.current) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"ir_path: unexpected header {header}")
        for row in rows:
            if len(row) != 7:
                sys.exit(f"ir_path: unparsed line {row}")
            lower, xa, ya, upper, xb, yb, amps = row
            xa, ya, amps = float(xa), float(ya), abs(float(amps))
            if not (x0 <= xa <= x1 and y0 <= ya <= y1):
                continue
            key = lower if lower == upper else f"{lower}-{upper}"
            layer = layers[key]
            layer["count"] += 1
            layer["sum"] += amps
            layer["largest"] = max(layer["largest"], amps)
            layer["squares"] += amps * amps

    def order(key):
        numbers = [int(number) for number in re.findall(r"\d+", key)]
        return (numbers[0], len(numbers))

    print(f"{'layer':8} {'segments':>8} {'sum mA':>8} {'largest mA':>10} {'cuts':>5} {'drop mV':>8}")
    for key in sorted(layers, key=order):
        layer = layers[key]
        drop = ""
        count = ""
        lower = key.split("-")[0]
        if "-" in key and lower in cuts:
            via = "V" + lower[1:]
            if via not in ohms:
                sys.exit(f"ir_path: no resistance for {via} in {args.script}")
            count = str(cuts[lower])
            # Current-weighted mean drop across one array
            drop = f"{layer['squares'] * ohms[via] / cuts[lower] / layer['sum'] * 1e3:8.2f}"
        print(f"{key:8} {layer['count']:8d} {layer['sum'] * 1e3:8.3f} {layer['largest'] * 1e3:10.3f} {count:>5} {drop:>8}")


if __name__ == "__main__":
    main()
