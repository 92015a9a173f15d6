#!/usr/bin/env python3
"""Wire estimate comparison"""

import argparse
import re
import statistics
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["net", "type", "pins", "hpwl_um"]:
            sys.exit(f"rc_compare: {path} has no net table header")
        for line in handle:
            name, kind, pins, hpwl = line.rstrip("\n").split("\t")
            nets[name] = (kind, int(pins), float(hpwl))
    return nets


def read_spef(path):
    names = {}
    result = {}
    section = None
    net = None
    cap = res = 0.0
    units = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                key, value, unit = line.split()[:3]
                units[key] = (float(value), unit)
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*NAME_MAP"):
                    fields = line.split(None, 1)
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        names[fields[0]] = fields[1].strip()
                        continue
                    section = None
                elif not line.strip():
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                cap = float(fields[2])
                res = 0.0
                section = "net"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
                continue
            if line.startswith("*END"):
                result[net] = (cap, res)
                net = None
                section = None
                continue
            if section == "res":
                fields = line.split()
                if len(fields) == 4:
                    res += float(fields[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        sys.exit(f"rc_compare: {path} has units {units}, expected 1 PF and 1 OHM")
    if not result:
        sys.exit(f"rc_compare: no nets read from {path}")
    return {name.replace("\\", ""): value for name, value in result.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-um", type=float, default=20.0)
    args = parser.parse_args()

    # Join the two tables
    nets = {name.replace("\\", ""): value for name, value in read_nets(args.nets).items()}
    spef = read_spef(args.spef)
    print(f"rc_compare: {args.level}: {len(nets)} routed nets, {len(spef)} extracted", file=sys.stderr)
    rows = {"SIGNAL": [], "CLOCK": []}
    missing = 0
    for name, (kind, pins, hpwl) in nets.items():
        if pins != 2 or hpwl < args.min_um:
            continue
        if name not in spef:
            missing += 1
            continue
        cap, res = spef[name]
        rows[kind].append((hpwl, cap * 1000.0 / hpwl, res / hpwl))
    if missing:
        sys.exit(f"rc_compare: {missing} two-pin nets of {args.level} have no extracted parasitics")

    # Report per unit length of the pin box
    for kind, values in rows.items():
        if not values:
            print(f"{args.level}\t{kind.lower()}\t0\t-\t-\t-")
            continue
        total = sum(hpwl for hpwl, _, _ in values)
        cap = sum(hpwl * c for hpwl, c, _ in values) / total
        res = sum(hpwl * r for hpwl, _, r in values) / total
        median = statistics.median(hpwl for hpwl, _, _ in values)
        print(f"{args.level}\t{kind.lower()}\t{len(values)}\t{median:.1f}\t{res:.2f}\t{cap:.4f}")


if __name__ == "__main__":
    main()
