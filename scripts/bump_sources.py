#!/usr/bin/env python3
"""Bump feed points of the top"""

import argparse
import sys

DIE = (472.392, 293.49)
CORE_MARGIN = 2.16
PITCH = 50.0
FIRST = {"VDD": 25.0, "VSS": 50.0}
PAD = 16.0
POINTS_PER_PAD = 5


def bumps(rail):
    """Bump centres of one rail whose pad lies wholly inside the core."""
    low = CORE_MARGIN + PAD / 2
    columns, rows = [], []
    x = FIRST[rail]
    while x <= DIE[0] - low:
        columns.append(x)
        x += PITCH
    y = FIRST[rail]
    while y <= DIE[1] - low:
        rows.append(y)
        y += PITCH
    return [(x, y) for y in rows for x in columns]


def pad_points(x, y):
    """Points along the M9 strap under one pad, from edge to edge."""
    step = PAD / (POINTS_PER_PAD - 1)
    return [(x, y - PAD / 2 + index * step) for index in range(POINTS_PER_PAD)]


def main():
    parser = argparse.ArgumentParser(description="print the [power] sources of the top's sign-off configuration")
    parser.parse_args()

    # Write one line per bump
    print("# Bump feed points, written by scripts/bump_sources.py")
    for rail in FIRST:
        print(f"sources.{rail} = [")
        for x, y in bumps(rail):
            points = ", ".join(f'["M9", {px:g}, {py:g}]' for px, py in pad_points(x, y))
            print(f"  {points},")
        print("]")
        print(f"bump_sources: {rail} {len(bumps(rail))} bumps, {POINTS_PER_PAD} points each", file=sys.stderr)


if __name__ == "__main__":
    main()
