#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist, against the specification's 25%."""

import argparse
import collections
import re
import sys
from pathlib import Path

SLVT_MAX = 0.25
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+(?:\\\S+|\w+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST", help="a level's name and its Verilog netlist")
    options = parser.parse_args()

    failed = 0
    for entry in options.netlists:
        level, _, path = entry.rpartition("=")
        level = level or Path(path).parent.name
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            print(f"FAIL {level}: cannot read {path}: {error}")
            failed += 1
            continue
        counts = collections.Counter(FLAVOURS[match[2]] for match in CELL.finditer(text) if not PHYSICAL.match(match[1]))
        total = sum(counts.values())
        if not total:
            print(f"FAIL {level}: {path} holds no ASAP7 cell")
            failed += 1
            continue
        share = counts["SLVT"] / total
        flavours = ", ".join(f"{name} {counts[name]}" for name in ("RVT", "LVT", "SLVT", "SRAM") if counts[name])
        ok = share <= SLVT_MAX
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {level}: SLVT {100 * share:.1f}% of {total} cells (at most {100 * SLVT_MAX:.0f}%); {flavours}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
