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

PIN_START = re.compile(r"^\s*PIN\s+(\S+)")
PIN_END = re.compile(r"^\s*END\s+(\S+)\s*$")
PORT_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
GATE_AREA = re.compile(r"^(\s*ANTENNAGATEAREA\s+[0-9.eE+-]+\s+LAYER\s+)(\S+)(\s*;.*)$")


def pin_layers(lines):
    """Port layers of each pin, in the order the LEF gives them."""
    layers = {}
    pin = None
    in_port = False
    for line in lines:
        start = PIN_START.match(line)
        if start and pin is None:
            pin = start.group(1)
            continue
        if pin is None:
            continue
        if re.match(r"^\s*PORT\b", line):
            in_port = True
        elif re.match(r"^\s*END\s*$", line):
            in_port = False
        elif in_port:
            layer = PORT_LAYER.match(line)
            if layer:
                layers.setdefault(pin, []).append(layer.group(1))
        end = PIN_END.match(line)
        if end and end.group(1) == pin:
            pin = None
    return layers


def metal_rank(name):
    match = re.fullmatch(r"Metal([0-9]+)", name)
    if not match:
        return None
    return int(match.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_antenna_lef.py IN.lef OUT.lef")
    source, target = sys.argv[1:]
    with open(source) as lef_in:
        lines = lef_in.readlines()
    layers = pin_layers(lines)
    if not layers:
        sys.exit(f"sram_antenna_lef: no pin with a port layer in {source}")

    moved = []
    pin = None
    out = []
    for number, line in enumerate(lines, start=1):
        start = PIN_START.match(line)
        if start and pin is None:
            pin = start.group(1)
        elif pin is not None:
            end = PIN_END.match(line)
            if end and end.group(1) == pin:
                pin = None
        if "ANTENNAGATEAREA" in line:
            gate = GATE_AREA.match(line)
            if gate is None or pin is None:
                sys.exit(f"sram_antenna_lef: {source}:{number}: unread gate area: {line.strip()}")
            ranks = [metal_rank(layer) for layer in layers.get(pin, [])]
            if not ranks or None in ranks:
                sys.exit(f"sram_antenna_lef: {source}:{number}: pin {pin} has no metal port layer")
            lowest = f"Metal{min(ranks)}"
            given = metal_rank(gate.group(2))
            if given is None:
                sys.exit(f"sram_antenna_lef: {source}:{number}: gate area on {gate.group(2)}")
            if given > min(ranks):
                moved.append(f"{pin} {gate.group(2)} -> {lowest}")
                line = gate.group(1) + lowest + gate.group(3) + "\n"
        out.append(line)

    with open(target, "w") as lef_out:
        lef_out.writelines(out)
    print(f"sram_antenna_lef: {target}: {len(moved)} gate areas moved to their pin's layer")
    for entry in moved:
        print(f"  {entry}")


if __name__ == "__main__":
    main()
