#!/usr/bin/env python3
"""Run-time copy of an SRAM's LEF with each input's gate area on its pin's layer.

The kit gives a few of the SRAMs' address inputs their gate area on Metal3,
one layer above the Metal2 pin. The router's antenna check then reads no gate
under the pin's own Metal2 and leaves a long Metal2 wire unrepaired, while
sign-off's check counts the gate from Metal2 on and fails it. The layout reads
this copy, in which every such gate area stands on the lowest layer of its
pin, so that its repair sees what sign-off sees. Nothing else changes.

Usage: sram_antenna_lef.py IN.lef OUT.lef
"""
import re
import sys

PIN = re.compile(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n.*?^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
PORT_LAYER = re.compile(r"^[ \t]*LAYER[ \t]+Metal([0-9]+)[ \t]*;", re.M)
GATE_AREA = re.compile(r"^([ \t]*ANTENNAGATEAREA[ \t]+[0-9.eE+-]+[ \t]+LAYER[ \t]+)Metal([0-9]+)([ \t]*;)", re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_antenna_lef.py IN.lef OUT.lef")
    source, target = sys.argv[1:]
    with open(source) as lef_in:
        text = lef_in.read()

    moved = []
    read = []

    def lower(pin):
        name = pin.group(1)
        ranks = [int(rank) for rank in PORT_LAYER.findall(pin.group(0))]
        if not ranks:
            sys.exit(f"sram_antenna_lef: {source}: pin {name} has no Metal port layer")
        lowest = min(ranks)

        def move(gate):
            read.append(name)
            if int(gate.group(2)) <= lowest:
                return gate.group(0)
            moved.append(f"{name} Metal{gate.group(2)} -> Metal{lowest}")
            return f"{gate.group(1)}Metal{lowest}{gate.group(3)}"

        return GATE_AREA.sub(move, pin.group(0))

    copy, pins = PIN.subn(lower, text)
    if not pins:
        sys.exit(f"sram_antenna_lef: no pin in {source}")
    # A gate area outside a pin or on another layer would pass unmoved
    if text.count("ANTENNAGATEAREA") != len(read):
        sys.exit(f"sram_antenna_lef: {source}: a gate area outside a pin or not on a Metal layer")

    with open(target, "w") as lef_out:
        lef_out.write(copy)
    print(f"sram_antenna_lef: {target}: {len(moved)} gate areas moved to their pin's layer")
    for entry in moved:
        print(f"  {entry}")


if __name__ == "__main__":
    main()
