#!/usr/bin/env python3
"""Static drop summed over the levels"""

import argparse
import json
import re
import sys
from pathlib import Path

TOP = "sbr_router"
PARTITIONS = ("sbr_bank", "sbr_header")
RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0


def say(message):
    print(f"ir_sum: {message}", flush=True)


def fail(message):
    say(message)
    print("IR SUM FAIL", flush=True)
    sys.exit(1)


def level_drops(signoff_dir, level):
    path = Path(signoff_dir) / level / "report.json"
    if not path.is_file():
        fail(f"missing {path}; run signoff on {level} first")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(worst, dict):
        worst = worst.get("value")
    if not isinstance(worst, (int, float)):
        fail(f"{path} has no figure ir_drop_pct (verdict {report.get('verdict')})")

    # Read each rail from the ir check's items, which start with the drop in
    # percent. A rail without an item takes the level's worst figure.
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for rail in RAILS:
        found = [item for item in items if item.get("name") == f"drop/{rail}"]
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", found[0].get("text", "")) if found else None
        if match:
            drops[rail] = (float(match.group(1)), "item")
        else:
            drops[rail] = (float(worst), "figure")
    say(f"{level}: ir_drop_pct {worst:.3f}% ({path})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="sum the static drop of the top and the worst partition")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    drops = {level: level_drops(args.signoff_dir, level) for level in (TOP, *PARTITIONS)}

    # Add the top and the worst partition on each rail
    failed = 0
    for rail in RAILS:
        top, top_source = drops[TOP][rail]
        worst_part = max(PARTITIONS, key=lambda level: drops[level][rail][0])
        part, part_source = drops[worst_part][rail]
        total = top + part
        verdict = "pass" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        parts = ", ".join(f"{level} {drops[level][rail][0]:.3f}%" for level in PARTITIONS)
        notes = [f"{level} from its worst rail" for level, source in ((TOP, top_source), (worst_part, part_source))
                 if source == "figure"]
        note = f" ({'; '.join(notes)})" if notes else ""
        say(f"{rail}: top {top:.3f}% + worst partition {worst_part} {part:.3f}% = {total:.3f}% "
            f"(limit {args.limit:.1f}%; partitions {parts}){note}: {verdict}")

    if failed:
        print("IR SUM FAIL", flush=True)
        return 1
    print("IR SUM PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
