#!/usr/bin/env python3

import argparse
import re
import sys


def edit_pin(text, name, pattern, replacement, what):
    block = re.compile(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", re.M | re.S)
    found = block.search(text)
    if not found:
        sys.exit(f"bad_lef: no pin {name}")
    edited, count = re.subn(pattern, replacement, found.group(0), count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"bad_lef: cannot {what}")
    return text[:found.start()] + edited + text[found.end():]


def damage_pins(text):
    text = edit_pin(text, "s_axis_tlast", r"\A.*\Z", "", "remove s_axis_tlast")
    text = edit_pin(text, "match_valid", r"LAYER M4 ;\n\s*RECT [^;]*;",
                    "LAYER M5 ;\n        RECT  199.968 155.166 199.992 155.25 ;", "move match_valid")
    return text, ["s_axis_tlast removed", "match_valid moved to the north edge on M5"]


def damage_m7(text):
    obstructions = text.find("\n  OBS\n")
    if obstructions < 0:
        sys.exit("bad_lef: no obstructions")
    tail, count = re.subn(r"^    LAYER M7 ;\n", "    LAYER M7 ;\n     RECT  9.984 40 10.016 60 ;\n",
                          text[obstructions:], count=1, flags=re.M)
    if count != 1:
        sys.exit("bad_lef: no M7 obstructions to add to")
    return text[:obstructions] + tail, ["M7 obstruction added at x 9.984 to 10.016 um"]


def damage_supply(text):
    text = edit_pin(text, "rst_n", r"^(    END\n)", r"      LAYER M8 ;\n        RECT  171.9 154 172.9 155.25 ;\n\1",
                    "add an M8 shape to rst_n")
    text = edit_pin(text, "VSS", r"^      LAYER M9 ;\n.*?^(      LAYER M8 ;\n)", r"\1", "remove the M9 shapes of VSS")
    return text, ["rst_n given an M8 shape", "VSS M9 shapes removed"]


FAULTS = {"pins": damage_pins, "m7": damage_m7, "supply": damage_supply}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--faults", nargs="+", choices=sorted(FAULTS), default=sorted(FAULTS))
    arguments = parser.parse_args()

    with open(arguments.lef) as stream:
        text = stream.read()
    changes = []
    for fault in arguments.faults:
        text, done = FAULTS[fault](text)
        changes += done
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print("bad_lef: " + ", ".join(changes))


if __name__ == "__main__":
    main()
