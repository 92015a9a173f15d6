#!/usr/bin/env python3
"""Cell counts of a synthesized level"""

import re
import sys

STAT_LINE = re.compile(r"^\s+(\d+)\s+([0-9.Ee+-]+)\s+(\S+_ASAP7_75t_(R|L|SL)|fake\S+)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_stat(path):
    cells = {}
    with open(path) as stat:
        for line in stat:
            match = STAT_LINE.match(line.rstrip())
            if match:
                count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
                cells[name] = (count, area)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_cells.py LEVEL synth_stat.txt")
    level, path = sys.argv[1], sys.argv[2]
    print(f"synth_cells: reading {path}")
    cells = read_stat(path)
    if not cells:
        sys.exit(f"synth_cells: no cells found in {path}")

    # Sum by kind and threshold voltage
    total = flops = buffers = macros = 0
    area = macro_area = 0.0
    by_vt = {name: 0 for name in VT_NAMES.values()}
    for name, (count, cell_area) in cells.items():
        if name.startswith("fake"):
            macros += count
            macro_area += cell_area
            continue
        total += count
        area += cell_area
        by_vt[VT_NAMES[name.rsplit("_", 1)[1]]] += count
        if re.match(r"(DFF|SDF|ASYNC_DFF)", name):
            flops += count
        if re.match(r"(BUF|INV|HB)", name):
            buffers += count

    print(f"{'level':<12} {'cells':>8} {'flops':>7} {'buf/inv':>8} {'area um2':>9} "
          f"{'macros':>6} {'LVT %':>6} {'RVT %':>6} {'SLVT %':>6}")
    shares = {vt: 100.0 * count / total for vt, count in by_vt.items()}
    print(f"{level:<12} {total:>8} {flops:>7} {buffers:>8} {area:>9.0f} {macros:>6} "
          f"{shares['LVT']:>6.1f} {shares['RVT']:>6.1f} {shares['SLVT']:>6.1f}")
    if shares["SLVT"] > 35.0:
        print(f"synth_cells: SLVT share {shares['SLVT']:.1f}% is over 35%")
        sys.exit(1)


if __name__ == "__main__":
    main()
