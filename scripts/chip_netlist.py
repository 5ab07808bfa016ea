#!/usr/bin/env python3
"""Write the chip-level netlist in which the block's engines are timed."""

import argparse
import re
import sys

PARTNER = "DFFHQNx1_ASAP7_75t_R"
CLOCK_DRIVER = "BUFx4_ASAP7_75t_R"
CSR_GATE = "ICGx1_ASAP7_75t_R"
# Each partner's clock comes from a leaf buffer of the chip's tree, the
# cell that the block's own tree ends in, with at most LEAF_LOADS clock
# pins, so that its edge is as sharp as a real leaf's. Partners hung on the
# clock port or gate alone saw edges of up to 690 ps at SS, and a hold time
# of 110 ps where a leaf's edge gives 15.
LEAF_BUFFER = "BUFx12_ASAP7_75t_L"
LEAF_LOADS = 16

GROUPS = [
    ("m_axi_*", "memory"),
    ("s_axis_*", "stream"),
    ("match_*", "match"),
    ("s_axil_*", "csr"),
    ("rst_n", "reset"),
    ("csr_phase", "phase"),
    ("scan_*", "scan"),
]


def group_of(name):
    for pattern, group in GROUPS:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return group
    return None


def read_ports(path, module):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(module), text)
    if not start:
        sys.exit(f"chip_netlist: no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header, _, body = body.partition(";")
    order = [name.strip() for name in header.replace(")", "").split(",")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports[name] = (direction, None)
            else:
                ports[name] = (direction, (int(msb), int(lsb)))
    missing = [name for name in order if name not in ports]
    if missing:
        sys.exit(f"chip_netlist: ports without a declaration in {path}: {' '.join(missing)}")
    return [(name, *ports[name]) for name in order]


def bits(name, width):
    if width is None:
        return [(name, name)]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [(f"{name}[{index}]", f"{name}_{index}") for index in range(msb, lsb + step, step)]


def leaf(leaves, prefix, domain, root, size):
    """The clock net of the next partner in a domain: a leaf with room, or a new one."""
    index = sum(1 for key in leaves if key[0] == domain) - 1
    if index < 0 or leaves[(domain, index)][2] >= size:
        index += 1
        leaves[(domain, index)] = [root, f"{prefix}_leaf_{domain}_{index}", 0]
    leaves[(domain, index)][2] += 1
    return leaves[(domain, index)][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="lmf")
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--leaf-loads", type=int, default=LEAF_LOADS)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    if not any(name == "clk" and direction == "input" for name, direction, _ in ports):
        sys.exit("chip_netlist: the block has no clk input")
    for name, direction, _ in ports:
        if name != "clk" and group_of(name) is None:
            sys.exit(f"chip_netlist: port {name} is in no port group")
        if direction == "inout":
            sys.exit(f"chip_netlist: port {name} is an inout")

    lines = [f"// Written by scripts/chip_netlist.py from the block netlist {args.netlist.split('/')[-1]}",
             "module lmf_chip (clk);",
             "  input clk;",
             ""]
    rows = []
    for engine in range(args.engines):
        prefix = f"e{engine}"
        lines.append(f"  // ENGINE {engine}")
        lines.append(f"  wire {prefix}_clk;")
        lines.append(f"  {CLOCK_DRIVER} u_chip_{prefix}_clk (.A(clk), .Y({prefix}_clk));")
        connections = []
        partners = []
        leaves = {}
        for name, direction, width in ports:
            if name == "clk":
                connections.append(f".clk({prefix}_clk)")
                continue
            net = f"{prefix}_{name}"
            declaration = "" if width is None else f"[{width[0]}:{width[1]}] "
            lines.append(f"  wire {declaration}{net};")
            connections.append(f".{name}({net})")
            group = group_of(name)
            domain = "csr" if group == "csr" else "clk"
            for bit, label in bits(name, width):
                bit_net = f"{prefix}_{bit}" if width is None else f"{net}[{bit.split('[')[1]}"
                root = f"{prefix}_csr_clk" if domain == "csr" else "clk"
                clock = leaf(leaves, prefix, domain, root, args.leaf_loads)
                if direction == "input":
                    instance = f"u_chip_{prefix}_in_{label}"
                    partners.append(f"  {PARTNER} {instance} (.CLK({clock}), .D(1'b0), .QN({bit_net}));")
                else:
                    instance = f"u_chip_{prefix}_out_{label}"
                    output = f"{prefix}_csr_enable" if name == "csr_phase" else ""
                    partners.append(f"  {PARTNER} {instance} (.CLK({clock}), .D({bit_net}), .QN({output}));")
                rows.append([f"u_engine{engine}", bit, direction, group, instance])
        lines.append(f"  wire {prefix}_csr_enable, {prefix}_csr_clk;")
        lines.append(f"  {CSR_GATE} u_chip_{prefix}_csr_gate (.CLK(clk), .ENA({prefix}_csr_enable), "
                     f".SE({prefix}_scan_en), .GCLK({prefix}_csr_clk));")
        lines.append(f"  {args.module} u_engine{engine} ({', '.join(connections)});")
        for (domain, index), (root, net, loads) in sorted(leaves.items()):
            lines.append(f"  wire {net};")
            lines.append(f"  {LEAF_BUFFER} u_chip_{prefix}_leaf_{domain}_{index} (.A({root}), .Y({net}));")
        lines.extend(partners)
        lines.append("")
    lines.append("endmodule")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.table, "w") as stream:
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"chip_netlist: {args.engines} engines, {len(rows)} partner registers, {args.out}")


if __name__ == "__main__":
    main()
