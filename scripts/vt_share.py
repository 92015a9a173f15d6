#!/usr/bin/env python3
"""Threshold-voltage shares of the cells in final netlists

The specification allows SLVT on at most 35% of cells. Sign-off does not
measure it, so this check counts the standard cell instances of each given
netlist by flavor (R: RVT, L: LVT, SL: SLVT). Taps, fillers and decaps are
physical cells, not logic, and are left out; macros and partition instances
are not standard cells. With --copies LEVEL=N a netlist counts N times in
the block's total, as a partition placed N times does. The check fails when
any netlist or the total is over the limit, and when a file is missing, has
no standard cell, or names a cell of the kit that it cannot classify.
"""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 35.0
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(message):
    print(f"vt_share: {message}", flush=True)


def count(path):
    counts = {name: 0 for name in FLAVORS.values()}
    unknown = set()
    for line in path.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell = match.group(1)
        if "ASAP7" not in cell:
            continue
        kit = KIT_CELL.match(cell)
        if kit is None:
            unknown.add(cell)
            continue
        if PHYSICAL.match(kit.group(1)):
            continue
        counts[FLAVORS[kit.group(2)]] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="LEVEL=PATH of a final Verilog netlist")
    parser.add_argument("--copies", action="append", default=[], help="LEVEL=N copies in the block")
    args = parser.parse_args()

    copies = {}
    for entry in args.copies:
        level, _, number = entry.partition("=")
        if not number.isdigit():
            say(f"unparsed --copies {entry}")
            print("VT SHARE FAIL")
            return 2
        copies[level] = int(number)

    failed = 0
    total = {name: 0 for name in FLAVORS.values()}
    for entry in args.netlists:
        level, _, name = entry.partition("=")
        path = Path(name)
        if not name or not path.is_file():
            say(f"{level}: no netlist {name}")
            print("VT SHARE FAIL")
            return 2
        counts, unknown = count(path)
        if unknown:
            say(f"{level}: cells of the kit without a flavor: {', '.join(sorted(unknown))}")
            print("VT SHARE FAIL")
            return 2
        cells = sum(counts.values())
        if cells == 0:
            say(f"{level}: no standard cell in {path}")
            print("VT SHARE FAIL")
            return 2
        share = 100.0 * counts["SLVT"] / cells
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        say(f"{level:<10} {cells:>7} cells: LVT {100.0 * counts['LVT'] / cells:5.1f}%, "
            f"RVT {100.0 * counts['RVT'] / cells:5.1f}%, SLVT {share:5.1f}% (limit {LIMIT_PCT:.0f}%): {verdict}")
        for flavor in total:
            total[flavor] += copies.get(level, 1) * counts[flavor]
    cells = sum(total.values())
    share = 100.0 * total["SLVT"] / cells
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    failed += verdict == "FAIL"
    say(f"{'block':<10} {cells:>7} cells with every copy: SLVT {share:5.1f}% (limit {LIMIT_PCT:.0f}%): {verdict}")
    print("VT SHARE PASS" if failed == 0 else "VT SHARE FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
