#!/usr/bin/env python3
"""Cells of each level and placed instances in all, against the planned sizes."""

import argparse
import re
import sys
from pathlib import Path

PLANNED = {"harq_slice": 22000, "harq_buffer": 14000, "placed": 190000}
TOLERANCE = 0.20
SLICES = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s+(?:\\\S+|\w+)\s*\(", re.M)


def netlist_cells(path):
    cells = [name for name in NETLIST_CELL.findall(Path(path).read_text(errors="replace")) if not PHYSICAL.match(name)]
    if not cells:
        raise ValueError(f"{path} holds no ASAP7 cell")
    return len(cells)


def placed_cells(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)
    cells = [master for master in masters if re.search(r"_ASAP7_75t_", master) and not PHYSICAL.match(master)]
    if not cells:
        raise ValueError(f"{path} places no ASAP7 cell")
    return len(cells)


def read_pending(path):
    """{cells/KEY: reason} of the open misses in the pending list."""
    rows = {}
    for line in Path(path).read_text().splitlines() if path else ():
        words = line.split(None, 1)
        if words and words[0].startswith("cells/"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-def", help="the slice's placed or final DEF")
    parser.add_argument("--top-def", help="the top's placed or final DEF")
    parser.add_argument("--pending", help="the list of open items, whose cells/KEY rows are open misses")
    options = parser.parse_args()

    rows = []
    try:
        pending = read_pending(options.pending)
        rows.append(("harq_slice", "synthesized cells", netlist_cells(options.slice_netlist)))
        rows.append(("harq_buffer", "synthesized cells of its own", netlist_cells(options.top_netlist)))
        if options.slice_def or options.top_def:
            if not (options.slice_def and options.top_def):
                raise ValueError("placed instances need both levels' DEF files")
            slice_placed, top_placed = placed_cells(options.slice_def), placed_cells(options.top_def)
            print(f"placed: harq_slice {slice_placed}, harq_buffer {top_placed} of its own")
            rows.append(("placed", f"placed instances, {SLICES} slices and the top", SLICES * slice_placed + top_placed))
    except (OSError, ValueError) as error:
        print(f"FAIL cannot count: {error}")
        return 1

    failed = 0
    for key, what, count in rows:
        planned = PLANNED[key]
        ok = abs(count / planned - 1) <= TOLERANCE
        listed = f"cells/{key}" in pending
        status = "PASS" if ok else "OPEN" if listed else "FAIL"
        failed += status == "FAIL"
        print(f"{status} {key}: {count} {what}, planned {planned} "
              f"({100 * (count / planned - 1):+.0f}%, within {100 * TOLERANCE:.0f}%)")
        if ok and listed:
            print(f"FAIL {key}: cells/{key} is listed as open, but the count passes; remove the row")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
