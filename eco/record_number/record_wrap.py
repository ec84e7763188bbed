#!/usr/bin/env python3
"""Record numbers across the wrap from 65,535 to 0, at RTL or on a block
netlist: the records run with a value deposited on the engine's counter after
each release of rst_n, and the model started from a value of its own."""

import argparse
import sys
from pathlib import Path

# keep the source folder free of compiled modules
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import record_flops  # noqa: E402
import record_sim  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--deposit", type=int, default=65530)
    parser.add_argument("--start", type=int, help="the model's first number, the deposit unless given")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--tile", type=Path, default=Path("build/flow/trk_tile/final.v"))
    parser.add_argument("--test", default="records")
    args = parser.parse_args()
    start = args.deposit if args.start is None else args.start

    args.out.mkdir(parents=True, exist_ok=True)
    result = args.out / "result"
    result.unlink(missing_ok=True)
    level = "rtl" if args.netlist is None else args.netlist.name
    try:
        if args.netlist is None:
            record_sim.rtl_list(args.out / "files.f", harness=True)
        else:
            flops = record_flops.find_flops(args.netlist)
            record_flops.write_tasks(flops, args.netlist, args.out / "record_number_flops.svh")
            record_sim.netlist_list(args.out / "files.f", args.netlist, args.tile, args.out)
    except (OSError, ValueError) as error:
        line = f"FAIL record_wrap {level} | {error}"
    else:
        plusargs = [f"+test={args.test}", f"+record_start={start}", f"+record_deposit={args.deposit}"]
        status, seconds = record_sim.simulate("wrap", args.out / "files.f", plusargs, args.out / "sim.log")
        passed, why = record_sim.wrap_verdict(args.out / "sim.log", status)
        line = (f"{'PASS' if passed else 'FAIL'} record_wrap {level} | deposit {args.deposit}, model from {start} | "
                f"{why} | {seconds:.0f} s")
    result.write_text(line + "\n")
    print(line)
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
