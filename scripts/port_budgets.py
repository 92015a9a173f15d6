#!/usr/bin/env python3
"""Partition port budgets from flat timing, held against the block's budget table"""

import argparse
import csv
import datetime
import fnmatch
import math
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")
MODULES = {"sbr_bank": ("u_bank0", "u_bank1", "u_bank2", "u_bank3"), "sbr_header": ("u_header",)}
GROUPS = (
    ("request", ("req_",)),
    ("feedback queue", ("fbq_",)),
    ("response", ("rsp_",)),
    ("descriptor", ("desc_",)),
    ("payload", ("pay_",)),
    ("MN egress", ("mn_",)),
    ("SN egress", ("sn_",)),
    ("reset", ("rst_n",)),
    ("memory test", ("bist_",)),
    ("status", ("part_up",)),
    ("test controls", ("test_mode", "scan_en")),
    ("scan", ("scan_in", "scan_out")),
)


def say(message):
    print(f"port_budgets: {message}", flush=True)


def fail(message):
    say(message)
    print("PORT BUDGETS FAIL", flush=True)
    sys.exit(2)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    return head.stdout.strip() + (" with local changes" if changed.stdout.strip() else "")


def group_of(port):
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return "other"


def base_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def budget_table(path):
    """Rows of the block's budget table, flow/sdc/port_budgets.tsv, by partition

    The partitions' SDC files set their port delays from the same table
    (flow/sdc/port_budgets.tcl). A later row overrides an earlier one on the
    ports that it names, and each partition has a default row for each
    direction.
    """
    columns = ["partition", "group", "direction", "ports", "func_max", "func_min", "shift_max", "shift_min"]
    if not Path(path).is_file():
        fail(f"no budget table {path}")
    rows = {}
    header = False
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != columns:
                fail(f"{path}: the header is not {', '.join(columns)}")
            header = True
            continue
        if len(fields) != len(columns) or fields[2] not in ("input", "output"):
            fail(f"{path}: unparsed line: {line}")
        row = dict(zip(columns, fields))
        try:
            for key in ("func_max", "func_min", "shift_max", "shift_min"):
                row[key] = float(row[key])
        except ValueError:
            fail(f"{path}: unparsed line: {line}")
        row["patterns"] = row["ports"].split()
        rows.setdefault(row["partition"], []).append(row)
    if not header:
        fail(f"{path}: no header line")
    return rows


def partition_constraints(path, rows, module):
    """Clock uncertainty from the partition's own SDC, and its rows of the budget table"""
    text = Path(path).read_text()
    found = {}
    for key, pattern in {
        "setup_uncertainty": r"^set_clock_uncertainty\s+-setup\s+([\d.]+)",
        "hold_uncertainty": r"^set_clock_uncertainty\s+-hold\s+([\d.]+)",
    }.items():
        values = set(re.findall(pattern, text, re.M))
        if len(values) != 1:
            fail(f"{path}: expected one {key.replace('_', ' ')} value, found {sorted(values) or 'none'}")
        found[key] = float(values.pop())
    if "port_budgets.tsv" not in text:
        fail(f"{path} does not read the budget table port_budgets.tsv")
    entries = rows.get(module, [])
    for direction in ("input", "output"):
        if not any(row["group"] == "default" and row["patterns"] == ["*"] and row["direction"] == direction
                   for row in entries):
            fail(f"the budget table has no default {direction} row for {module}")
    found["rows"] = entries
    return found


def port_limits(limits, port, direction, period):
    """Maximum and minimum delay outside that the budget table gives one port

    The 5,000 ps period of shift takes the shift columns, the 1,000 ps
    period the functional ones.
    """
    late = early = None
    shift = period > 1000.0
    for row in limits["rows"]:
        if row["direction"] == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in row["patterns"]):
            late = row["shift_max"] if shift else row["func_max"]
            early = row["shift_min"] if shift else row["func_min"]
    if late is None:
        fail(f"no budget row covers {direction} {port}")
    return late, early


def read_table(path):
    if not path.is_file():
        fail(f"missing {path}; run make port-budgets")
    # Lines that start with # are comments (the test tables say where they come from).
    rows = list(csv.DictReader((line for line in open(path) if not line.startswith("#")), delimiter="\t"))
    if not rows or rows[-1]["instance"] != "top":
        fail(f"{path} is incomplete")
    return rows


def number(text):
    return None if text == "-" else float(text)


def measure(row, limits):
    """Time used outside the partition, in ps from its mean clk arrival, and the flat slack

    Each time is compared with the partition's own check: an input's latest
    arrival with a late launch, its earliest with an early launch, and an
    output's required times with an early capture for setup and a late one
    for hold.
    """
    arrival_max, arrival_min = number(row["arrival_max"]), number(row["arrival_min"])
    required_max, required_min = number(row["required_max"]), number(row["required_min"])
    early, late, period = float(row["mean_early"]), float(row["mean_late"]), float(row["period"])
    if arrival_max is None or required_max is None:
        return None
    setup_slack = number(row["slack_max"])
    hold_slack = number(row["slack_min"])
    if row["direction"] == "input":
        used_late = arrival_max - late
        used_early = arrival_min - early if arrival_min is not None else None
    else:
        used_late = early + period - limits["setup_uncertainty"] - required_max
        used_early = late + limits["hold_uncertainty"] - required_min if required_min is not None else None
    return used_late, used_early, setup_slack, hold_slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", default="build/budgets", help="folder of MODE_CORNER.tsv")
    parser.add_argument("--out", default="build/budgets")
    parser.add_argument("--sdc-dir", default="flow/sdc", help="the partitions' SDC files")
    parser.add_argument("--budgets", default="flow/sdc/port_budgets.tsv", help="the budget table")
    args = parser.parse_args()

    tables = Path(args.tables)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = budget_table(args.budgets)
    limits = {module: partition_constraints(Path(args.sdc_dir) / f"{module}.sdc", rows, module) for module in MODULES}
    stamp = commit()

    # Worst late time of each group at the slow corner, and worst early time at either corner
    budgets = {}
    means = {}
    for mode in MODES:
        for corner in CORNERS:
            rows = read_table(tables / f"{mode}_{corner}.tsv")
            for row in rows:
                means[(mode, corner, row["instance"])] = (float(row["mean_early"]), float(row["mean_late"]))
            for module, instances in MODULES.items():
                for row in rows:
                    if row["instance"] not in instances:
                        continue
                    key = (module, group_of(row["port"]), row["direction"], mode)
                    entry = budgets.setdefault(key, {"late": None, "early": None, "setup": None, "hold": None,
                                                     "ports": set(), "buses": set(), "late_at": "",
                                                     "early_at": "", "late_margin": None,
                                                     "early_margin": None, "late_limits": set(),
                                                     "early_limits": set()})
                    entry["ports"].add(base_of(row["port"]))
                    if base_of(row["port"]) != row["port"]:
                        entry["buses"].add(base_of(row["port"]))
                    found = measure(row, limits[module])
                    if found is None:
                        continue
                    late, early, setup, hold = found
                    late_limit, early_limit = port_limits(limits[module], row["port"], row["direction"],
                                                          float(row["period"]))
                    where = f"{row['instance']}/{row['port']}"
                    if corner == "slow":
                        entry["late_limits"].add(late_limit)
                        margin = late_limit - late
                        if entry["late_margin"] is None or margin < entry["late_margin"]:
                            entry["late_margin"] = margin
                        if entry["late"] is None or late > entry["late"]:
                            entry["late"], entry["late_at"] = late, where
                        if setup is not None:
                            entry["setup"] = setup if entry["setup"] is None else min(entry["setup"], setup)
                    if early is not None:
                        entry["early_limits"].add(early_limit)
                        margin = early - early_limit
                        if entry["early_margin"] is None or margin < entry["early_margin"]:
                            entry["early_margin"] = margin
                    if early is not None and (entry["early"] is None or early < entry["early"]):
                        entry["early"], entry["early_at"] = early, f"{where} {corner}"
                    if hold is not None:
                        entry["hold"] = hold if entry["hold"] is None else min(entry["hold"], hold)

    # Hold each budget against the partition's own constraint
    lines = []
    exceeded = 0
    checked = 0
    for (module, group, direction, mode), entry in sorted(budgets.items()):
        if entry["late"] is None:
            lines.append((module, group, direction, mode, "-", "-", "-", "-", "-", "-", "-", "no timed path", ""))
            continue
        # Each pin is held against the delays that the partition's SDC gives it
        late_margin = entry["late_margin"]
        early_margin = entry["early_margin"]
        constraint = "/".join(f"{value:.0f}" for value in sorted(entry["late_limits"])) + " " + \
            ("/".join(f"{value:.0f}" for value in sorted(entry["early_limits"])) or "-")
        problems = []
        if late_margin < 0:
            problems.append(f"late by {-late_margin:.1f}")
        if early_margin is not None and early_margin < 0:
            problems.append(f"early by {-early_margin:.1f}")
        checked += 1
        exceeded += bool(problems)
        lines.append((module, group, direction, mode, constraint, f"{entry['late']:.1f}",
                      "-" if entry["early"] is None else f"{entry['early']:.1f}",
                      f"{late_margin:+.1f}", "-" if early_margin is None else f"{early_margin:+.1f}",
                      f"{entry['setup']:+.1f}", "-" if entry["hold"] is None else f"{entry['hold']:+.1f}",
                      "within" if not problems else " and ".join(problems),
                      f"{entry['late_at']}; {entry['early_at']}"))

    # Write one budget file per partition and mode
    for module in MODULES:
        for mode in MODES:
            path = out / f"{module}_budget_{mode}.sdc"
            with open(path, "w") as sdc:
                sdc.write(f"# {module} port budgets, {mode} mode\n")
                sdc.write(f"# commit {stamp}\n")
                sdc.write("# Generated by scripts/port_budgets.py from the flat timing of sbr_router "
                          "(make port-budgets); do not edit.\n")
                sdc.write("# Each delay counts from the partition's mean clk arrival, as its own constraints do.\n")
                sdc.write("# Maximum delays are the slow corner's, minimum delays the lower of the slow and fast "
                          "corners', and\n# every copy of the partition is covered. Ports without a timed path in "
                          "this mode keep their group's values.\n")
                sdc.write("source /opt/signoff/sdc.tcl\n")
                sdc.write("set budget_reference [at_mean_arrival clk]\n")
                for (name, group, direction, entry_mode), entry in sorted(budgets.items()):
                    if name != module or entry_mode != mode or entry["late"] is None:
                        continue
                    ports = " ".join(sorted(base + "*" if base in entry["buses"] else base
                                            for base in entry["ports"]))
                    command = "set_input_delay" if direction == "input" else "set_output_delay"
                    sdc.write(f"\n# {group} {direction}s\n")
                    sdc.write(f"{command} {{*}}$budget_reference -max {math.ceil(entry['late'])} "
                              f"[get_ports {{{ports}}}]\n")
                    early = entry["early"] if entry["early"] is not None else 0.0
                    sdc.write(f"{command} {{*}}$budget_reference -min {math.floor(early)} "
                              f"[get_ports {{{ports}}}]\n")
            say(f"wrote {path}")

    # Write the table
    path = out / "port_budgets.txt"
    with open(path, "w") as text:
        text.write("Partition port budgets from the flat timing of sbr_router\n")
        text.write(f"commit {stamp}\n")
        text.write(f"written by scripts/port_budgets.py on "
                   f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC from {tables}\n")
        text.write("Times in ps outside the partition, from its mean clk arrival. late: worst at the slow corner. "
                   "early: worst at either corner.\n")
        text.write(f"The budget table {args.budgets}, max and min outside (ps) in func and mbist, then in shift "
                   "(a later row overrides an earlier one):\n")
        for module, limit in limits.items():
            for row in limit["rows"]:
                text.write(f"  {module} {row['group']} {row['direction']} {row['ports']}: "
                           f"{row['func_max']:.0f} max, {row['func_min']:.0f} min; "
                           f"shift {row['shift_max']:.0f} max, {row['shift_min']:.0f} min\n")
        text.write("mean clk arrival (ps), early and late, at the slow and the fast corner:")
        for mode in MODES:
            text.write(f"\n  {mode}:")
            for instance in ("top",) + sum(MODULES.values(), ()):
                text.write(f" {instance}")
                for corner in CORNERS:
                    text.write(" %.1f/%.1f" % means[(mode, corner, instance)])
        text.write("\nflat setup slack is the slow corner's, flat hold slack the worse corner's, "
                   "at the worst pin of the group\n\n")
        header = ("module", "group", "direction", "mode", "constraint max min", "late", "early", "late margin",
                  "early margin",
                  "flat setup", "flat hold", "verdict", "worst pins")
        text.write("\t".join(header) + "\n")
        for line in lines:
            text.write("\t".join(line) + "\n")
        untimed = len(lines) - checked
        verdict = f"PORT BUDGETS PASS, {checked} group budgets within the budget table, " \
            f"{untimed} groups with no timed path in a mode" if exceeded == 0 else \
            f"PORT BUDGETS FAIL, {exceeded} of {checked} group budgets exceed the budget table"
        text.write(f"\n{verdict}\n")
    for line in lines:
        if line[11] in ("within", "no timed path"):
            continue
        say(f"{line[0]:<10} {line[1]:<15} {line[2]:<6} {line[3]:<5} constraint {line[4]} late {line[5]:>7} "
            f"early {line[6]:>7} slack {line[9]:>7} {line[10]:>7}  {line[11]}")
    say(f"table in {path}")
    print(verdict, flush=True)
    sys.exit(0 if exceeded == 0 else 1)


if __name__ == "__main__":
    main()
