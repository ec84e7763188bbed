#!/usr/bin/env python3
"""One run of the repaired block's bench at a chosen size, on the repaired RTL
or on another copy of it, with a PASS or FAIL line in the folder's result."""

import argparse
import json
import re
import sys
from pathlib import Path

# keep the source folders free of compiled modules
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "record_number"))
import record_sim  # noqa: E402

DESIGN = Path("designs/sunfish_trk_repairs.json")
SOURCE = Path("build/eco/repairs/rtl")


def write_files(path, design, source, rtl_root, datapaths):
    """The design's RTL moved to rtl_root, the design's bench and model, and the kit's models"""
    data = json.loads(design.read_text())
    rtl = [rtl_root / Path(name).relative_to(source) for name in data["files"]]
    rtl_includes = [rtl_root / Path(name).relative_to(source) for name in data["inc"]]
    bench = [Path(name) for name in data["bench"]["files"]]
    bench_includes = [Path(name) for name in data["bench"]["inc"]]
    record_sim.write_list(path, rtl + bench + record_sim.CELLS + record_sim.SRAMS, bench_includes + rtl_includes,
                          [f"TRK_DATAPATHS={datapaths}"])


def size_verdict(log, datapaths):
    """The bench must have read the size it was built for from SIZE"""
    text = Path(log).read_text(errors="replace")
    line = re.search(r"^SIZE [0-9a-f]+: (\d+) channels, (\d+) datapaths$", text, re.M)
    if not line:
        return False, "no SIZE line"
    if int(line.group(2)) != datapaths or int(line.group(1)) != 24 * datapaths:
        return False, f"built for {datapaths} datapaths, but {line.group(0)}"
    return True, f"{line.group(1)} channels"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--design", type=Path, default=DESIGN, help="design file whose bench runs")
    parser.add_argument("--source", type=Path, default=SOURCE, help="RTL folder that the design file names")
    parser.add_argument("--rtl", type=Path, help="RTL folder to simulate, the design's own by default")
    parser.add_argument("--datapaths", type=int, choices=(1, 2, 3), default=1)
    parser.add_argument("--test", default="commands")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.rtl = args.rtl or args.source

    args.out.mkdir(parents=True, exist_ok=True)
    result = args.out / "result"
    result.unlink(missing_ok=True)
    name = f"{args.design.stem.removeprefix('sunfish_trk_')}_{args.test} {24 * args.datapaths} channels, seed {args.seed}, RTL {args.rtl}"
    log = args.out / "sim.log"
    plusargs = [f"+test={args.test}", f"+seed={args.seed}"]
    try:
        write_files(args.out / "files.f", args.design, args.source, args.rtl, args.datapaths)
        status, seconds = record_sim.simulate("bench", args.out / "files.f", plusargs, log)
    except (OSError, ValueError, KeyError) as error:
        line = f"FAIL {name} | {type(error).__name__}: {error}"
    else:
        passed, why = record_sim.bench_verdict(log, status)
        sized, size = size_verdict(log, args.datapaths)
        if passed and not sized:
            passed, why = False, size
        summary = re.findall(rf"^{re.escape(args.test)}: (.*)$", log.read_text(errors="replace"), re.M)
        line = " | ".join([f"{'PASS' if passed else 'FAIL'} {name}", why] + summary + [f"{seconds:.0f} s"])
    result.write_text(line + "\n")
    print(line)
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
