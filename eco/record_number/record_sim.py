"""File lists, simulator runs and verdicts shared by the record number's own
checks. The simulator's command comes from the environment: SIMULATE_BENCH
runs the bench alone, SIMULATE_WRAP the wrap harness around it."""

import json
import os
import re
import shlex
import subprocess
import time
from pathlib import Path

# The block whose copy is run: release 1.3's unless the environment names another
DESIGN = Path(os.environ.get("RECORD_DESIGN", "designs/sunfish_trk_record_number.json"))
SOURCE = Path(os.environ.get("RECORD_SOURCE", "build/eco/record_number"))
HARNESS = Path("eco/record_number/record_wrap_tb.sv")

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELLS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAMS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]

# A run longer than this has hung
TIMEOUT_S = 900


def design():
    with open(DESIGN) as file:
        return json.load(file)


def bench_sources():
    bench = design()["bench"]
    return [Path(name) for name in bench["files"]], [Path(name) for name in bench["inc"]]


def rtl_sources(root=SOURCE):
    """The design's RTL and include folders, moved from the ECO's copy to `root`"""
    data = design()

    def moved(name):
        return root / Path(name).relative_to(SOURCE)

    return [moved(name) for name in data["files"]], [moved(name) for name in data["inc"]]


def write_list(path, sources, includes=(), defines=()):
    lines = [f"+incdir+{folder}" for folder in includes]
    lines += [f"+define+{name}" for name in defines]
    lines += [str(source) for source in sources]
    missing = [str(source) for source in sources if not Path(source).is_file()]
    if missing:
        raise FileNotFoundError("missing: " + ", ".join(missing))
    Path(path).write_text("\n".join(lines) + "\n")


def rtl_list(path, harness, root=SOURCE):
    """Bench, and the harness if asked, on the RTL under `root`"""
    rtl, rtl_includes = rtl_sources(root)
    bench, bench_includes = bench_sources()
    sources = rtl + bench + ([HARNESS] if harness else []) + CELLS + SRAMS
    write_list(path, sources, bench_includes + rtl_includes)


def netlist_list(path, netlist, tile, flops_folder):
    """Harness and bench on a block netlist, its tile's netlist and the kit's models"""
    bench, bench_includes = bench_sources()
    sources = bench + [HARNESS, Path(netlist), Path(tile)] + CELLS + SRAMS
    write_list(path, sources, bench_includes + [Path(flops_folder)], ["RECORD_WRAP_NETLIST"])


def simulate(kind, files, plusargs, log):
    """Run the bench (kind 'bench') or the harness (kind 'wrap'); returns the
    exit status, None for a run that hung, and the seconds taken"""
    command = shlex.split(os.environ["SIMULATE_BENCH" if kind == "bench" else "SIMULATE_WRAP"])
    command += ["-f", str(files)] + list(plusargs) + ["+period_ns=7.352"]
    Path(log).with_suffix(".cmd").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.monotonic() - start


def bench_verdict(log, status):
    """Passed, and the line that says why: the bench's last BENCH line must be BENCH PASS"""
    text = Path(log).read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    if status is None:
        return False, "timed out"
    if failures:
        return False, failures[0]
    if status != 0:
        return False, f"simulator exit {status}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return False, "no BENCH PASS"
    return True, "BENCH PASS"


def wrap_verdict(log, status):
    """Bench verdict, and the harness's own line with at least one record across the wrap"""
    passed, why = bench_verdict(log, status)
    text = Path(log).read_text(errors="replace")
    line = re.search(r"^record wrap: (\d+) deposits of (\d+), (\d+) records, (\d+) across the wrap$", text, re.M)
    if not line:
        return False, why if not passed else "no record wrap line"
    if passed and (int(line.group(1)) == 0 or int(line.group(4)) == 0):
        return False, line.group(0)
    return passed, line.group(0) if passed else f"{why}; {line.group(0)}"
