#!/usr/bin/env python3
"""Write the chip-level parasitics that join each engine's port nets to the partners."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"chip_spef: {message}")


def read_block(path):
    header = []
    names = {}
    ports = {}
    nets = {}
    section = "header"
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.rstrip("\n")
            if section == "header":
                if text.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                header.append(text)
                continue
            if section == "names":
                if text.startswith("*PORTS"):
                    section = "ports"
                    continue
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    fields = text.split()
                    if len(fields) == 2 and fields[0].startswith("*"):
                        names[fields[0][1:]] = fields[1]
                    continue
            if section == "ports":
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    fields = text.split()
                    if len(fields) == 2:
                        ports[fields[0]] = fields[1]
                    continue
            if text.startswith("*D_NET"):
                fields = text.split()
                name = fields[1]
                if name.startswith("*"):
                    name = names.get(name[1:], name)
                current = [fields[1], fields[2], []] if name in ports else None
                if current is not None:
                    nets[name] = current
                continue
            if current is not None:
                current[2].append(text)
                if text.startswith("*END"):
                    current = None
    if not ports:
        fail(f"no *PORTS section in {path}")
    return header, names, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--partners", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, names, ports, nets = read_block(args.spef)
    partners = {}
    engines = []
    with open(args.partners) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"unparsed line {number} of {args.partners}")
            engine, port, direction, group, instance = fields
            partners[(engine, port)] = (direction, instance)
            if engine not in engines:
                engines.append(engine)

    lines = [text for text in header if not text.startswith("*DESIGN ")]
    lines.insert(1, '*DESIGN "lmf_chip"')
    written = 0
    for engine in engines:
        index = re.search(r"(\d+)$", engine).group(1)
        for port, direction in ports.items():
            if port not in nets:
                continue
            key, total, body = nets[port]
            if port == "clk":
                chip_pin = f"u_chip_e{index}_clk:Y"
                chip_cell = "BUFx4_ASAP7_75t_R"
            elif (engine, port) in partners:
                partner_direction, instance = partners[(engine, port)]
                chip_pin = f"{instance}:{'QN' if partner_direction == 'input' else 'D'}"
                chip_cell = "DFFHQNx1_ASAP7_75t_R"
            else:
                fail(f"port {port} of {engine} has no partner")
            chip_net = f"e{index}_{port}"
            own = key[1:] if key.startswith("*") else None

            def rename(token):
                if token == port:
                    return chip_pin
                match = re.fullmatch(r"\*(\d+)(:\S+)", token)
                if match:
                    number, suffix = match.groups()
                    if number == own:
                        return chip_net + suffix
                    if number not in names:
                        fail(f"no name for *{number} in {args.spef}")
                    return f"{engine}/{names[number]}{suffix}"
                match = re.fullmatch(r"([^*:\s][^:\s]*)(:\S+)", token)
                if match and match.group(1) == port:
                    return chip_net + match.group(2)
                return None

            own_nodes = set()
            out = [f"*D_NET {chip_net} {total}"]
            section = None
            for text in body:
                if text.startswith("*CONN"):
                    section = "conn"
                    out.append(text)
                    continue
                if text.startswith("*CAP"):
                    section = "cap"
                    out.append(text)
                    continue
                if text.startswith("*RES"):
                    section = "res"
                    out.append(text)
                    continue
                if text.startswith("*END"):
                    out.append(text)
                    break
                fields = text.split()
                if not fields:
                    continue
                if section == "conn":
                    if fields[0] == "*P":
                        kind = "O" if fields[2] == "I" else "I"
                        out.append(f"*I {chip_pin} {kind} *D {chip_cell}")
                        own_nodes.add(port)
                    else:
                        pin = rename(fields[1])
                        if pin is None:
                            fail(f"unparsed connection of {port}: {text}")
                        own_nodes.add(fields[1])
                        out.append(" ".join([fields[0], pin] + fields[2:]))
                elif section == "cap":
                    if len(fields) == 3:
                        node = rename(fields[1])
                        if node is None:
                            fail(f"unparsed capacitance of {port}: {text}")
                        out.append(f"{fields[0]} {node} {fields[2]}")
                    elif len(fields) == 4:
                        # A coupling capacitance goes to ground, as the timer
                        # takes it in the block's own session.
                        mine = [token for token in fields[1:3] if token in own_nodes or
                                token.startswith(f"*{own}:") or token == port or token.startswith(f"{port}:")]
                        if not mine:
                            fail(f"coupling capacitance of {port} on no node of it: {text}")
                        out.append(f"{fields[0]} {rename(mine[0])} {fields[3]}")
                    else:
                        fail(f"unparsed capacitance of {port}: {text}")
                elif section == "res":
                    if len(fields) != 4:
                        fail(f"unparsed resistance of {port}: {text}")
                    first, second = rename(fields[1]), rename(fields[2])
                    if first is None or second is None:
                        fail(f"unparsed resistance of {port}: {text}")
                    out.append(f"{fields[0]} {first} {second} {fields[3]}")
            else:
                fail(f"no *END for {port}")
            lines.extend(out)
            lines.append("")
            written += 1

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"chip_spef: {written} port nets of {len(engines)} engines joined to the chip, {args.out}")


if __name__ == "__main__":
    main()
