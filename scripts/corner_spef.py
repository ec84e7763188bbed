#!/usr/bin/env python3
"""Parasitics of one timing corner from a nominal extraction.

The kit's extraction rules are nominal only. Sign-off times its slow corner
with max RC and its fast corner with min RC, the nominal capacitance times
1.12 and 0.88, and so does the project's flat timing. This copies a SPEF file
with its capacitance unit multiplied by the corner's factor.

Usage: corner_spef.py IN.spef OUT.spef FACTOR
"""
import re
import sys

HEADER_LINES = 100


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: corner_spef.py IN.spef OUT.spef FACTOR")
    source, target, factor_text = sys.argv[1:]
    factor = float(factor_text)
    if not 0.5 <= factor <= 2.0:
        sys.exit(f"corner_spef: factor {factor} is outside 0.5 to 2")
    with open(source) as spef_in, open(target, "w") as spef_out:
        first = spef_in.readline()
        if not first.startswith("*SPEF"):
            sys.exit(f"corner_spef: {source} does not start with *SPEF")
        spef_out.write(first)
        scaled = False
        for number, line in enumerate(spef_in, start=2):
            if not scaled and line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)\s*", line)
                if not match:
                    sys.exit(f"corner_spef: {source}:{number}: unread unit line: {line.strip()}")
                value = float(match.group(1)) * factor
                line = f"*C_UNIT {value:.6g} {match.group(2)}\n"
                scaled = True
            elif not scaled and number > HEADER_LINES:
                sys.exit(f"corner_spef: {source} has no *C_UNIT line in its header")
            spef_out.write(line)
    if not scaled:
        sys.exit(f"corner_spef: {source} has no *C_UNIT line")
    print(f"{target}: capacitance of {source} times {factor}")


if __name__ == "__main__":
    main()
