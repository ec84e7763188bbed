#!/usr/bin/env python3
"""Verdict on the floorplan, clock, hold and reset tree targets that sign-off
does not measure, from the figures of the levels' databases and the flat clock
arrivals."""

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist

UTILIZATION = 0.58
TILE_LATENCY_NS, TILE_SKEW_NS = 1.6, 0.5
BLOCK_LATENCY_NS, BLOCK_SKEW_NS = 4.6, 0.8
HOLD_SHARE = 0.08
CHANNEL_UM = 30.0
TILES = 6
CORNERS = ("slow", "typ", "fast")


def figures(path):
    text = Path(path).read_text()
    words = re.findall(r"\{[^}]*\}|\S+", text)
    return {key: value.strip("{}") for key, value in zip(words[::2], words[1::2])}


def arrivals(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        pin, kind, clock, time = line.split("\t")
        rows.append((pin, kind, clock, float(time)))
    return rows


def liberty_areas(path):
    text = Path(path).read_text()
    return {name: float(area) for name, area in
            re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([0-9.]+)", text)}


def synthesized_area(path, areas):
    """Cell area of the synthesized tile with every flop at its scan twin's area."""
    module = netlist.read(path)["trk_tile"]
    total = 0.0
    for instance in module.instances.values():
        cell = instance.cell
        twin = "sg13g2_s" + cell[len("sg13g2_"):]
        if cell.startswith("sg13g2_df") and twin in areas:
            cell = twin
        if cell not in areas:
            raise KeyError(f"no area for {cell}")
        total += areas[cell]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", type=Path, required=True, help="folder of the level figures")
    parser.add_argument("--flat-arrivals", type=Path, required=True)
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--synth", type=Path, required=True, help="synthesized tile netlist")
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--result", type=Path, required=True)
    arguments = parser.parse_args()

    items = []

    def judge(name, passed, text):
        items.append((passed, f"{name} {text}"))

    try:
        place = figures(arguments.figures / "trk_tile_place.figures")
        tile = figures(arguments.figures / "trk_tile_newest.figures")
        top = figures(arguments.figures / "sunfish_trk_newest.figures")

        # Tile utilization
        plan = arguments.plan.read_text()
        setting = float(re.search(r"set plan_tile_utilization\s+([0-9.]+)", plan).group(1))
        core = float(place["core_um2"])
        synthesized = synthesized_area(arguments.synth, liberty_areas(arguments.lib)) / core
        placed = float(place["cell_um2"]) / core
        newest = float(tile["cell_um2"]) / float(tile["core_um2"])
        judge("utilization", abs(setting - UTILIZATION) < 1e-6 and abs(synthesized - UTILIZATION) <= 0.01,
              f"setting {setting:.0%}, synthesized cells with scan {synthesized:.1%} of the core, "
              f"placed {placed:.1%}, {tile['stage']} {newest:.1%}")

        # Clock trees at the slow corner. The SRAMs are clocked early on purpose,
        # so their offset is reported apart from the registers' skew.
        rows = arrivals(arguments.figures / "trk_tile_newest.arrivals.tsv")
        times = [time for _, kind, clock, time in rows if kind == "register" and clock == "clk"]
        latency, skew = max(times), max(times) - min(times)
        judge("tile_clock", latency <= TILE_LATENCY_NS and skew <= TILE_SKEW_NS,
              f"insertion {latency:.3f} ns, skew {skew:.3f} ns over {len(times)} registers ({tile['stage']})")
        rows = arrivals(arguments.flat_arrivals)
        for clock in sorted({clock for _, _, clock, _ in rows}):
            times = [time for _, kind, name, time in rows if kind == "register" and name == clock]
            srams = [time for _, kind, name, time in rows if kind == "sram" and name == clock]
            if not times:
                continue
            latency, skew = max(times), max(times) - min(times)
            text = f"{clock} insertion {latency:.3f} ns, register skew {skew:.3f} ns over {len(times)} registers"
            if srams:
                mean = statistics.mean(times)
                text += f", SRAM clocks {mean - max(srams):.3f} to {mean - min(srams):.3f} ns before the registers' mean"
            judge("block_clock", latency <= BLOCK_LATENCY_NS and skew <= BLOCK_SKEW_NS, text)

        # Neighbouring tiles' clock pins at each corner, for the west edge's hold
        limit = float(re.search(r"set plan_neighbour_skew\s+([0-9.]+)", plan).group(1))
        neighbours = [pair.split(">") for pair in top["chain_neighbours"].split()]
        for corner in CORNERS:
            rows = arrivals(arguments.figures / f"tile_pins_{corner}.arrivals.tsv")
            times = {pin.split("/")[0]: time for pin, kind, clock, time in rows if kind == "tile" and clock == "clk"}
            text = ", ".join(f"{tile} {time:.3f}" for tile, time in sorted(times.items()))
            missing = sorted({tile for pair in neighbours for tile in pair} - times.keys())
            if not neighbours or missing:
                judge("neighbour_clock", False, f"{corner}: no tiles joined by a chain" if not neighbours
                      else f"{corner}: no clock arrival at {', '.join(missing)}")
                continue
            spreads = [(round(abs(times[first] - times[second]), 3), first, second) for first, second in neighbours]
            spread, first, second = max(spreads)
            judge("neighbour_clock", len(times) == TILES and spread <= limit,
                  f"{corner}: tile clock pins at {text} ns, {first} and {second} {spread:.3f} ns apart "
                  f"(limit {limit:.2f} ns, {len(neighbours)} chain neighbours)")

        # Hold delays, from repair and the tile's designed west delays
        tile_hold = float(tile["repair_hold_um2"]) + float(tile["designed_hold_um2"])
        top_hold = float(top["repair_hold_um2"]) + float(top["designed_hold_um2"])
        tile_share = tile_hold / float(tile["cell_um2"])
        block_share = (TILES * tile_hold + top_hold) / (TILES * float(tile["cell_um2"]) + float(top["cell_um2"]))
        judge("hold_buffers", tile_share < HOLD_SHARE and block_share < HOLD_SHARE,
              f"tile {tile_share:.2%} ({tile['repair_hold_um2']} um2 from repair, {tile['designed_hold_um2']} um2 designed), "
              f"block {block_share:.2%}")

        # Floorplan of the top
        channel = float(top["channel_widest_um"])
        judge("channels", int(top["tiles"]) == TILES and channel <= CHANNEL_UM,
              f"{top['tiles']} tiles, channels {top['channel_narrowest_um']} to {channel:.2f} um")
        ratio = float(top["die_width_um"]) / float(top["die_height_um"])
        judge("outline", abs(ratio - 2.0) < 0.01,
              f"{top['die_width_um']} x {top['die_height_um']} um, {ratio:.3f}:1")

        # Reset trees of the top, sized so that repair adds no buffer on them
        count = int(top["reset_repair_buffers"])
        judge("reset_buffers", count == 0,
              f"{count} repair buffers on the reset trees ({top['stage']})"
              + (f" ({top['reset_repair_names']})" if count else ""))

        # Tile pins
        pairs, wrong, south = int(tile["chain_pin_pairs"]), int(tile["chain_pins_wrong"]), int(tile["south_pins_wrong"])
        judge("tile_pins", pairs > 0 and wrong == 0 and south == 0,
              f"{pairs} chain pins west and east, {wrong} at unequal offsets or layers, {south} other pins off the south edge"
              + (f" ({tile['wrong_pins']})" if tile.get("wrong_pins") else ""))
    except (OSError, KeyError, ValueError, AttributeError) as error:
        items.append((False, f"could not judge: {error}"))

    failed = not items or not all(passed for passed, _ in items)
    line = f"{'FAIL' if failed else 'PASS'} targets | " + " | ".join(
        f"{'' if passed else 'MISS '}{text}" for passed, text in items)
    print(line)
    arguments.result.parent.mkdir(parents=True, exist_ok=True)
    arguments.result.write_text(line + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
