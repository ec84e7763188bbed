#!/usr/bin/env python3
"""Figures of the hand-off for chip integration: clock insertion delay at each
corner, pin edges and layers from the top's LEF, and the scan chain lengths."""

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

PREFIX_GROUPS = ["sample_", "meas_", "ring_", "scan_"]
CHAINS = 16


class Missing(Exception):
    pass


def read_table(path, columns):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise Missing(f"{path}:{number}: unread line: {line}")
        rows.append(fields)
    return rows


# Insertion delay: the mean of the midway arrivals at the registers that launch
# or capture a port, and the arrival at the SDC's reference register
def insertion(prefix, corner, clocks):
    arrivals = {}
    for pin, kind, clock, time in read_table(f"{prefix}_{corner}.arrivals.tsv", 4):
        arrivals[(pin, clock)] = float(time)
    ends = read_table(f"{prefix}_{corner}.ports.tsv", 4)
    references = read_table(f"{prefix}_{corner}.references.tsv", 2)
    rows = []
    for clock in clocks:
        pins = {pin for _, name, pin, kind in ends if name == clock and kind == "register"}
        ports = {port for port, name, _, kind in ends if name == clock and kind == "register"}
        others = {port for port, name, _, _ in ends if name == clock} - ports
        if not pins:
            raise Missing(f"{corner}: no register launches or captures a port of {clock}")
        absent = sorted(pin for pin in pins if (pin, clock) not in arrivals)
        if absent:
            raise Missing(f"{corner}: no arrival of {clock} at {len(absent)} port registers, such as {absent[0]}")
        times = [arrivals[(pin, clock)] for pin in pins]
        named = [pin for name, pin in references if name == clock]
        if len(named) != 1:
            raise Missing(f"{corner}: the SDC names {len(named)} reference registers for {clock}, not one")
        if (named[0], clock) not in arrivals:
            raise Missing(f"{corner}: no arrival of {clock} at the reference register {named[0]}")
        rows.append({"clock": clock, "corner": corner, "mean": statistics.mean(times), "min": min(times),
                     "max": max(times), "registers": len(pins), "ports": len(ports),
                     "reference": arrivals[(named[0], clock)], "reference_pin": named[0], "others": sorted(others)})
    return rows


# Pins of the LEF macro, supplies aside
def lef_pins(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Missing(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    blocks = list(re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", text, re.M | re.S))
    if len(blocks) != len(re.findall(r"^[ \t]*PIN[ \t]", text, re.M)):
        raise Missing(f"{path}: unread PIN blocks")
    for match in blocks:
        name, body, closing = match.groups()
        if closing != name:
            raise Missing(f"{path}: PIN {name} closed by END {closing}")
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        shapes = []
        layer = None
        inside = False
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PORT":
                inside = True
            elif words[0] == "END" and inside:
                inside = False
            elif inside and words[0] == "LAYER":
                layer = words[1]
            elif inside and words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                shapes.append((layer, *map(float, words[1:5])))
            elif inside:
                raise Missing(f"{path}: PIN {name}: unread shape line: {line.strip()}")
        if not shapes:
            raise Missing(f"{path}: PIN {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise Missing(f"{path}: no signal pins")
    return width, height, pins


def pin_place(name, shapes, width, height):
    """Edge, layer and the span along the edge of one pin."""
    places = set()
    for layer, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            places.add(("west", layer, y1, y2))
        elif x2 >= width:
            places.add(("east", layer, y1, y2))
        elif y1 <= 0:
            places.add(("south", layer, x1, x2))
        elif y2 >= height:
            places.add(("north", layer, x1, x2))
    if not places:
        raise Missing(f"PIN {name} touches no edge of the block")
    if len({(edge, layer) for edge, layer, _, _ in places}) > 1:
        raise Missing(f"PIN {name} has shapes on several edges or layers: {sorted(places)}")
    edge, layer = next(iter(places))[:2]
    return edge, layer, min(low for _, _, low, _ in places), max(high for _, _, _, high in places)


def pin_groups(path, design):
    width, height, pins = lef_pins(path)
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
    named = [("clocks", clocks), ("resets", resets)]
    groups = {}
    for name, shapes in pins.items():
        base = name.split("[")[0]
        group = next((label for label, ports in named if base in ports), None)
        group = group or next((prefix for prefix in PREFIX_GROUPS if base.startswith(prefix)), "others")
        edge, layer, low, high = pin_place(name, shapes, width, height)
        groups.setdefault(group, {}).setdefault((edge, layer), []).append((low, high))
    for group in PREFIX_GROUPS + ["clocks", "resets"]:
        if group not in groups:
            raise Missing(f"{path}: no pins of the group {group}")
    rows = []
    for group in PREFIX_GROUPS + ["clocks", "resets", "others"]:
        for (edge, layer), spans in sorted(groups.get(group, {}).items()):
            rows.append((group, edge, layer, len(spans), min(low for low, _ in spans), max(high for _, high in spans)))
    return width, height, rows


def scan_chains(path):
    chains = json.loads(Path(path).read_text())
    found = {}
    for chain in chains:
        index = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["chain"]).group(1))
        if chain["problems"] or chain["length"] <= 0:
            raise Missing(f"{path}: chain {index} has {chain['length']} flops and problems {chain['problems']}")
        found[index] = chain
    if sorted(found) != list(range(CHAINS)):
        raise Missing(f"{path}: chains {sorted(found)}, not 0 to {CHAINS - 1}")
    return [found[index] for index in range(CHAINS)]


def ports_text(ports):
    """Port bits in short form, such as scan_in[0:11]."""
    buses = {}
    for port in ports:
        base, _, bit = port.partition("[")
        buses.setdefault(base, []).append(int(bit.rstrip("]")) if bit else None)
    parts = []
    for base, bits in sorted(buses.items()):
        numbers = sorted(bit for bit in bits if bit is not None)
        if numbers and numbers == list(range(numbers[0], numbers[-1] + 1)):
            parts.append(f"{base}[{numbers[0]}:{numbers[-1]}]" if len(numbers) > 1 else f"{base}[{numbers[0]}]")
        else:
            parts.extend(f"{base}[{bit}]" if bit is not None else base for bit in bits)
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True, help="chains traced by scan_chains.py")
    parser.add_argument("--timing", required=True, help="file prefix of clock_insertion.tcl's outputs")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        clocks = [clock["port"] for clock in design["clocks"]]
        timing = [row for corner in arguments.corners for row in insertion(arguments.timing, corner, clocks)]
        width, height, pins = pin_groups(arguments.lef, design)
        chains = scan_chains(arguments.chains)
    except (Missing, OSError, KeyError, ValueError, AttributeError) as error:
        sys.exit(f"handoff_figures: {error}")

    lines = [f"{design['top']} hand-off figures", ""]
    lines += ["Clock insertion delay, ns from the clock port: the mean arrival at the registers",
              "that launch or capture the clock's ports, each midway between early and late,",
              "and the arrival at the register that the SDC's port delays count from. Timed on",
              "this folder's netlist with the functional SDC, the corner's SPEF and the tile's",
              "Liberty view at that corner.", ""]
    lines.append(f"{'clock':<9} {'corner':<7} {'mean':>6} {'min':>6} {'max':>6} {'registers':>9} {'ports':>5} {'SDC reference':>13}")
    for row in timing:
        lines.append(f"{row['clock']:<9} {row['corner']:<7} {row['mean']:6.3f} {row['min']:6.3f} {row['max']:6.3f} "
                     f"{row['registers']:>9} {row['ports']:>5} {row['reference']:13.3f}")
    lines.append("")
    for clock in clocks:
        row = next(row for row in timing if row["clock"] == clock)
        lines.append(f"{clock}: SDC reference register {row['reference_pin']}")
        if row["others"]:
            lines.append(f"{clock}: {ports_text(row['others'])} reach only macros (tiles by their models), "
                         f"and are left out of the mean")
    lines += ["", f"Pins, um from the block's lower left corner ({width:g} by {height:g} um).",
              "The span runs along the edge, x on south and north, y on west and east.", ""]
    lines.append(f"{'group':<9} {'edge':<6} {'layer':<7} {'pins':>4} {'from':>9} {'to':>9}")
    for group, edge, layer, count, low, high in pins:
        lines.append(f"{group:<9} {edge:<6} {layer:<7} {count:>4} {low:9.2f} {high:9.2f}")
    lines += ["", "Scan chains, in flops", ""]
    lines.append(f"{'chain':<6} {'length':>6}  {'clock':<9} tiles")
    for index, chain in enumerate(chains):
        tiles = ", ".join(chain["tiles"]) or "none"
        lines.append(f"{index:<6} {chain['length']:>6}  {chain['clock']:<9} {tiles}")
    lines.append(f"{'total':<6} {sum(chain['length'] for chain in chains):>6}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
