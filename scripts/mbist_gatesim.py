#!/usr/bin/env python3
"""Memory test on the final netlists of every level"""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("sbr_router", "sbr_bank", "sbr_header")
PACKAGES = ("rtl/sbr_pkg.sv",)
BENCH_TOP = "sbr_mbist_log"
RUN_SECONDS = 900


def say(message):
    print(f"mbist_gatesim: {message}", flush=True)


def fail(message, log=None):
    say(message)
    if log:
        log.write(f"mbist_gatesim: {message}\nMBIST GATESIM FAIL\n")
    print("MBIST GATESIM FAIL", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    return head.stdout.strip() + (" with local changes" if changed.stdout.strip() else "")


def march_runs(design):
    runs = [entry for entry in design["bench"]["plusargs"]
            if re.search(r"\+test=mbist(_fault)?(\s|$)", entry)]
    if not any("+test=mbist_fault" in entry for entry in runs):
        fail("design.json has no mbist_fault run")
    return runs


def check_netlists(signoff_dir):
    """Each level's gate model from its own sign-off run, no older than its netlist"""
    models = []
    for level in LEVELS:
        netlist = signoff_dir / level / "layout" / "final.v"
        model = signoff_dir / level / "gatesim" / "final" / "flat.sv"
        for path in (netlist, model):
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"missing or empty {path}; run signoff on {level} first")
        if model.stat().st_mtime < netlist.stat().st_mtime:
            fail(f"{model} is older than {netlist}; run signoff on {level} again")
        models.append((level, netlist, model))
    return models


def build(work, models, design, threads):
    bench = [str(Path(name)) for name in design["bench"]["files"]] + ["tb/sbr_mbist_log.sv"]
    macros = sorted(str(path) for path in Path("tb/macros").glob("*.sv"))
    sources = macros + [str(model) for _, _, model in models] + list(PACKAGES) + bench
    binary = work / "obj" / "bench"
    newest = max(Path(source).stat().st_mtime for source in sources)
    if binary.is_file() and binary.stat().st_mtime > newest:
        say(f"bench is up to date: {binary}")
        return binary
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(work / "obj"), "--cc", "--main", "--exe",
               "--prefix", "Vbench", "--top-module", BENCH_TOP, "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "-j", str(threads), "-Itb", "-Irtl"] + sources
    say(f"verilating {len(sources)} files into {work / 'obj'}")
    start = time.time()
    with open(work / "verilate.log", "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator failed (exit {result.returncode}), log in {work / 'verilate.log'}")
    say(f"compiling the model with {threads} jobs")
    with open(work / "compile.log", "w") as out:
        result = subprocess.run(["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", f"-j{threads}",
                                 "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        fail(f"the C++ compile failed (exit {result.returncode}), log in {work / 'compile.log'}")
    say(f"bench built in {time.time() - start:.0f} s")
    return binary


def run(binary, arguments, period, seed, log):
    """One bench run from a random start; its verdict, march cycles and flag lines"""
    command = [str(binary.resolve()), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] \
        + arguments.split() + [f"+period_ns={period}"]
    say("running " + " ".join(command[1:]))
    log.write(f"\n=== run: {' '.join(command[1:])}\n")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output, status = "", "time-out"
    log.write(output)
    lines = output.splitlines()
    passed = status == 0 and any(line.startswith("BENCH PASS") for line in lines) \
        and not any("BENCH FAIL" in line for line in lines)
    cycles = [line.split()[-1] for line in lines if line.startswith("FIGURE mbist_cycles")]
    cycles += [re.search(r"took (\d+) cycles", line).group(1) for line in lines
               if re.search(r"march took \d+ cycles", line)]
    flags = [line.split()[-1] for line in lines if re.match(r"mbist_log: march \d+ flags", line)]
    seconds = time.time() - start
    verdict = "pass" if passed else f"FAIL (exit {status})"
    log.write(f"=== {verdict}, {seconds:.0f} s\n")
    say(f"{verdict} in {seconds:.0f} s, march cycles {', '.join(cycles) or 'none'}, flags {', '.join(flags) or 'none'}")
    return passed, cycles, flags


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--work", default="build/mbist")
    parser.add_argument("--log", default=None, help="default: WORK/mbist_gatesim.log")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="design.json", help="design file whose memory test runs are taken")
    args = parser.parse_args()

    os.chdir(Path(__file__).resolve().parent.parent)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    log_path = Path(args.log) if args.log else work / "mbist_gatesim.log"
    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = march_runs(design)
    models = check_netlists(Path(args.signoff_dir))

    # Write the inputs first, so that a failed build still leaves a log
    with open(log_path, "w") as log:
        log.write("Memory test gate simulation of sbr_router\n")
        log.write(f"written by scripts/mbist_gatesim.py on "
                  f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC\n")
        log.write(f"commit {commit()}\n")
        log.write("netlists: every level's final netlist from its own sign-off run, as that run's gate "
                  "simulation flattened it (kit cells from Liberty, no delays); the memories are the "
                  "models in tb/macros\n")
        for level, netlist, model in models:
            log.write(f"  {level:<10} {netlist} sha256 {sha256(netlist)}\n")
        log.flush()

        binary = build(work, models, design, args.threads)

        results = []
        for arguments in runs:
            results.append((arguments,) + run(binary, arguments, period, args.seed, log))
            log.flush()

        log.write("\n=== summary\n")
        failed = 0
        for arguments, passed, cycles, flags in results:
            failed += not passed
            log.write(f"{'pass' if passed else 'FAIL':<5} {arguments}: march cycles "
                      f"{', '.join(cycles) or 'none'}, mbist_fail {', '.join(flags) or 'none'}\n")
        verdict = "MBIST GATESIM PASS" if failed == 0 else "MBIST GATESIM FAIL"
        log.write(f"{len(results) - failed} of {len(results)} runs passed\n{verdict}\n")
    say(f"{len(results) - failed} of {len(results)} runs passed, log in {log_path}")
    print(verdict, flush=True)
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
