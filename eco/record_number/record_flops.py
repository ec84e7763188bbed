#!/usr/bin/env python3
"""Write the tasks that force and release the D inputs of the record number's
flops in a netlist, for the wrap check's deposit."""

import argparse
import re
import sys

REGISTER = "u_engine.record_number"
WIDTH = 16

# An instance of a cell whose escaped name is one bit of the register
INSTANCE = re.compile(r"^\s*(\w+)\s+\\(" + re.escape(REGISTER) + r"\[(\d+)\]\S*)\s+\(")


def find_flops(path):
    """Cell, name and pins of each bit's flop; ValueError unless all 16 are flops"""
    flops = {}
    with open(path) as netlist:
        lines = iter(netlist)
        for line in lines:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name, bit = match.group(1), match.group(2), int(match.group(3))
            text = line
            while ");" not in text:
                text += next(lines, ");")
            pins = set(re.findall(r"\.(\w+)\s*\(", text))
            if bit in flops:
                raise ValueError(f"{path}: two cells for bit {bit} of {REGISTER}: {flops[bit][1]} and {name}")
            flops[bit] = (cell, name, pins)
    missing = [bit for bit in range(WIDTH) if bit not in flops]
    if missing:
        raise ValueError(f"{path}: no flop for bits {missing} of {REGISTER}")
    for cell, name, pins in flops.values():
        if "D" not in pins or "CLK" not in pins:
            raise ValueError(f"{path}: {name} is a {cell}, not a flop with D and CLK")
    return flops


def write_tasks(flops, netlist, out, scope="bench.dut"):
    # Escaped names end at white space, so each path has a space before the pin
    paths = [f"{scope}.\\{flops[bit][1]} .D" for bit in range(WIDTH)]
    with open(out, "w") as file:
        file.write(f"// D inputs of {REGISTER} in {netlist}\n")
        file.write("  task automatic force_flops();\n")
        for bit, path in enumerate(paths):
            file.write(f"    force {path} = value[{bit}];\n")
        file.write("  endtask\n\n")
        file.write("  task automatic release_flops();\n")
        for path in paths:
            file.write(f"    release {path};\n")
        file.write("  endtask\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        flops = find_flops(args.netlist)
    except ValueError as error:
        sys.exit(str(error))
    for bit, (cell, name, pins) in sorted(flops.items()):
        # a scan flop takes D only while its scan enable is low
        print(f"{name}: {cell}{', scan flop' if 'SCE' in pins else ''}")
    write_tasks(flops, args.netlist, args.out)


if __name__ == "__main__":
    main()
