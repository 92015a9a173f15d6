#!/usr/bin/env python3
"""Partition design files

Writes designs/sbr_bank.json and designs/sbr_header.json from design.json, so
that the partitions keep the top's RTL list, clocks and bench. With --check it
writes nothing and fails when a committed file differs from what it would
write.
"""

import argparse
import copy
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# own RTL of each partition, in the order of design.json
COMMON = ["sbr_pkg", "sbr_skid", "sbr_clock_gate", "sbr_bist_engine"]
LEVELS = {
    "sbr_bank": {
        "modules": COMMON + ["sbr_mem_128x64", "sbr_mem_64x256", "sbr_mem_rf_128x64"],
        "prefix": "sbr_bank",
        "macros": ["fakeram7_128x64", "fakeregfile_128x64", "fakeram7_64x256"],
        "instance": "dut.u_bank0",
    },
    "sbr_header": {
        "modules": COMMON + ["sbr_mem_64x256", "sbr_mem_256x128"],
        "prefix": "sbr_header",
        "macros": ["fakeram7_64x256", "fakeram_256x128"],
        "instance": "dut.u_header",
    },
}


def own_file(path, level):
    stem = Path(path).stem
    return stem in level["modules"] or stem.startswith(level["prefix"])


def partition_design(top, name, level):
    design = copy.deepcopy(top)
    own = [path for path in top["files"] if own_file(path, level)]
    rest = [path for path in top["files"] if path not in own]
    design["top"] = name
    design["files"] = own
    design["clocks"] = [clock for clock in top["clocks"] if clock["port"] == "clk"]
    design["reset"] = {"port": "rst_n", "active": "low", "sync": True}
    design.pop("more_resets", None)
    design["macros"] = level["macros"]
    design["flow"] = {"config": f"flow/{name}/config.mk", "sdc": [f"flow/sdc/{name}.sdc"]}
    design["goal"] = None
    bench = copy.deepcopy(top["bench"])
    bench["files"] = rest + top["bench"]["files"]
    bench["instance"] = level["instance"]
    design["bench"] = bench
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    top = json.loads((ROOT / "design.json").read_text())
    failed = False
    for name, level in LEVELS.items():
        text = json.dumps(partition_design(top, name, level), indent=2) + "\n"
        path = ROOT / "designs" / f"{name}.json"
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"sync_designs: FAIL {path.relative_to(ROOT)} differs from design.json")
                failed = True
            else:
                print(f"sync_designs: ok {path.relative_to(ROOT)}")
        else:
            path.write_text(text)
            print(f"sync_designs: wrote {path.relative_to(ROOT)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
