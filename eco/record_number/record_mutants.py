#!/usr/bin/env python3
"""Mutants of the record number's logic in the patched loop engine. Each is
applied to a copy of the ECO's RTL and must fail one of the record runs or the
wrap run; the RTL as patched must pass all three."""

import argparse
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# keep the source folder free of compiled modules
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import record_sim  # noqa: E402

ENGINE = Path("rtl/engine/trk_loop_engine.sv")

# The records run comes first, for it is short; the wrap run holds the upper
# bits, and limits the only drops
RUNS = [
    ("records", "bench", ["+test=records"]),
    ("wrap", "wrap", ["+test=records", "+record_start=65530", "+record_deposit=65530"]),
    ("limits", "bench", ["+test=limits"]),
]


def read_list(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: a mutant takes four fields, not {len(fields)}")
        mutants.append(dict(zip(("name", "change", "text", "mutant"), fields)))
    return mutants


def prepare(out, mutant):
    """A copy of the ECO's RTL with the mutant in its engine, and the file lists of its runs"""
    folder = out / (mutant["name"] if mutant else "unmutated")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(record_sim.SOURCE / "rtl", folder / "rtl")
    if mutant:
        engine = folder / ENGINE
        text = engine.read_text()
        if text.count(mutant["text"]) != 1:
            raise ValueError(f"{mutant['name']}: its text occurs {text.count(mutant['text'])} times in the engine")
        engine.write_text(text.replace(mutant["text"], mutant["mutant"]))
    record_sim.rtl_list(folder / "bench.f", harness=False, root=folder)
    record_sim.rtl_list(folder / "wrap.f", harness=True, root=folder)
    return folder


def run(out, mutant):
    """Runs in turn; a mutant stops at its first failure. Returns (killed or passed, run, reason)."""
    folder = prepare(out, mutant)
    for name, kind, plusargs in RUNS:
        log = folder / f"{name}.log"
        status, seconds = record_sim.simulate(kind, folder / f"{kind}.f", plusargs, log)
        verdict = record_sim.wrap_verdict if kind == "wrap" else record_sim.bench_verdict
        passed, why = verdict(log, status)
        if not passed:
            return (False, name, why)
    return (True, "", "every run passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--list", type=Path, default=Path(__file__).resolve().parent / "mutants.txt")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    mutants = read_list(args.list)
    engine = (record_sim.SOURCE / ENGINE).read_text()
    for mutant in mutants:
        if engine.count(mutant["text"]) != 1:
            sys.exit(f"{mutant['name']}: its text occurs {engine.count(mutant['text'])} times in "
                     f"{record_sim.SOURCE / ENGINE}")
    args.out.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline = pool.submit(run, args.out, None)
        results = [pool.submit(run, args.out, mutant) for mutant in mutants]
        baseline = baseline.result()
        results = [result.result() for result in results]

    rows = [("unmutated", "the RTL as patched", "PASS" if baseline[0] else "FAIL", baseline[1], baseline[2])]
    for mutant, (passed, name, why) in zip(mutants, results):
        rows.append((mutant["name"], mutant["change"], "SURVIVED" if passed else "KILLED", name, why))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row[:4], widths)) + "  " + row[4] for row in rows]
    survivors = sum(1 for row in rows[1:] if row[2] == "SURVIVED")
    passed = baseline[0] and survivors == 0
    summary = (f"{'PASS' if passed else 'FAIL'} record_mutants | {len(mutants) - survivors} of {len(mutants)} killed, "
               f"unmutated RTL {'passes' if baseline[0] else 'fails: ' + baseline[2]}")
    (args.out / "table.txt").write_text("\n".join(lines) + "\n")
    (args.out / "result").write_text(summary + "\n")
    print("\n".join(lines))
    print(summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
