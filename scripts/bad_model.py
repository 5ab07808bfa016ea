#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
VALUES = re.compile(r"^\s*values\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shift_numbers(line, change):
    # Only the quoted tables change, never the group's name or template.
    def shift(match):
        return NUMBER.sub(lambda number: f"{round(float(number.group(0)) + change, 4):g}", match.group(0))
    return re.sub(r'"[^"]*"', shift, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pins", required=True, help="input pins to change, as a glob (s_axis_*)")
    parser.add_argument("--setup-ps", type=float, required=True, help="change to every setup constraint, in ps")
    arguments = parser.parse_args()

    pin = None
    direction = None
    timing_type = None
    in_values = False
    pins = set()
    tables = 0
    lines = []
    with open(arguments.model) as stream:
        for line in stream:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                direction = None
                timing_type = None
            match = DIRECTION.match(line)
            if match:
                direction = match.group(1)
            if TIMING.match(line):
                timing_type = None
            match = TIMING_TYPE.match(line)
            if match:
                timing_type = match.group(1)

            chosen = (pin is not None and direction == "input" and timing_type == "setup_rising"
                      and fnmatch.fnmatchcase(pin, arguments.pins))
            if chosen and VALUES.match(line):
                in_values = True
                tables += 1
                pins.add(pin)
            if in_values:
                ends = ");" in line
                line = shift_numbers(line, arguments.setup_ps)
                in_values = not ends
            lines.append(line)

    if not pins:
        sys.exit(f"bad_model: no setup table on an input pin matching {arguments.pins} in {arguments.model}")
    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    print(f"bad_model: {tables} setup tables on {len(pins)} pins matching {arguments.pins} "
          f"changed by {arguments.setup_ps:+g} ps")


if __name__ == "__main__":
    main()
