#!/usr/bin/env python3
# ===========================================================================
# cut_registers.py : a flat netlist with every flip-flop cut, for equiv_points
# ===========================================================================
"""Usage: cut_registers.py NETLIST OUTPUT REGISTER...

Removes every flip-flop (SDFHx*, DFFHQNx*) of the top module. Its QN net is
then driven by a new input named after the flip-flop ("cut_" and the name
with every other character than a letter or digit made "_"), and the D
net of each named register drives a new output point_N, in the order given.
Stops on a register that is not a flip-flop of the netlist."""

import re
import sys

FLOP = re.compile(r"^\s*(?:SDFHx\d+|DFFHQNx\d+)_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$",
                  re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def net(name):
    """An escaped identifier ends at white space."""
    return name + " " if name.startswith("\\") else name


def port_name(instance):
    return "cut_" + re.sub(r"\W", "_", instance.lstrip("\\"))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, output, registers = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    flops = {}

    def cut(match):
        instance = match.group(1).lstrip("\\")
        pins = dict(PIN.findall(match.group(2)))
        if "QN" not in pins or "D" not in pins:
            sys.exit(f"cut_registers: {instance} has no QN or D pin")
        flops[instance] = pins
        return ""

    text = FLOP.sub(cut, text)
    if not flops:
        sys.exit(f"cut_registers: no flip-flop in {source}")
    missing = [name for name in registers if name not in flops]
    if missing:
        sys.exit(f"cut_registers: no flip-flop named {' '.join(missing)}")

    ports = []
    body = []
    for instance, pins in sorted(flops.items()):
        if pins["QN"]:
            ports.append(f"input {port_name(instance)}")
            body.append(f"  assign {net(pins['QN'])} = {port_name(instance)};")
    for index, name in enumerate(registers):
        ports.append(f"output point_{index}")
        body.append(f"  assign point_{index} = {net(flops[name]['D'])};")

    top = re.search(r"^module\s+greenbrier\s*\((.*?)\);", text, re.M | re.S)
    if not top:
        sys.exit(f"cut_registers: no module greenbrier in {source}")
    header = top.group(0)[:-2].rstrip() + ",\n  " + ",\n  ".join(p.split()[1] for p in ports) + ");"
    declarations = "\n".join(f"  {p};" for p in ports)
    text = text.replace(top.group(0), header + "\n" + declarations, 1)
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(body) + "\n" + text[end:]
    open(output, "w").write(text)
    print(f"cut_registers: {len(flops)} flip-flops cut, {len(registers)} points")


if __name__ == "__main__":
    main()
