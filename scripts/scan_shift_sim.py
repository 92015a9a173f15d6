#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

KIT_LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KIT_VTS = ("LVT", "RVT", "SLVT")
FLOP_MASTER = re.compile(r"^(SDF[HL]|DFF)")
SCAN_MASTER = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
ICG_MASTER = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
SYNC_FIRST = re.compile(r"_sync\.meta([^A-Za-z0-9_]|_reg|$)")
CHAIN_END = re.compile(r"^scan_(head|tail)_q\[(\d+)\]")


def say(message):
    print(f"scan_shift_sim: {message}", flush=True)


def fail(message):
    say(message)
    print("SCAN SHIFT FAIL", flush=True)
    sys.exit(1)


def plain_name(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({
                "index": int(words[1]),
                "in": words[2],
                "out": words[3],
                "length": int(words[5]),
                "lockups": int(words[7]),
                "clocks": words[9].split(","),
                "flops": [],
                "masters": [],
            })
        elif words[0] == "flop":
            chains[-1]["flops"].append(plain_name(words[1]))
            chains[-1]["masters"].append(words[2])
        elif words[0] == "partition":
            chains[-1]["segment"] = {
                "position": len(chains[-1]["flops"]),
                "instance": plain_name(words[1]),
                "module": words[2],
                "index": int(re.search(r"\[(\d+)\]", words[3]).group(1)),
                "length": words[6],
            }
    return chains


def segment_lengths(chains):
    """Chain lengths of each partition module, as the top's chain list gives them"""
    modules = {}
    problems = []
    for chain in chains:
        segment = chain.get("segment")
        if not segment:
            continue
        if not segment["length"].isdigit():
            problems.append(f"chain {chain['index']}: length of {segment['instance']} "
                            f"scan_out[{segment['index']}] is {segment['length']}")
            continue
        length = int(segment["length"])
        known = modules.setdefault(segment["module"], {})
        if known.setdefault(segment["index"], (length, chain["clocks"][0]))[0] != length:
            problems.append(f"{segment['module']} chain {segment['index']} has two lengths")
    return modules, problems


def add_segment_models(text, modules):
    """Give each partition's black box a shift register per chain"""
    for module, segments in modules.items():
        match = re.search(r"^module\s+" + re.escape(module) + r"\b.*?^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no black box of {module} to model its scan segments")
        body = []
        for index, (length, clock) in sorted(segments.items()):
            body.append(f"  reg [{length - 1}:0] segment_{index};")
            body.append(f"  always @(posedge {clock}) if (scan_en) segment_{index} <= "
                        + (f"{{segment_{index}[{length - 2}:0], scan_in[{index}]}};" if length > 1
                           else f"scan_in[{index}];"))
            body.append(f"  assign scan_out[{index}] = segment_{index}[{length - 1}] ^ 1'b{length % 2};")
        box = match.group(0)
        model = box[:-len("endmodule")] + "\n".join(body) + "\nendmodule"
        text = text[:match.start()] + model + text[match.end():]
    return text


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances[plain_name(name)] = master
    return ports, instances


def kit_liberty(flow_home):
    files = []
    for group in KIT_LIB_GROUPS:
        for vt in KIT_VTS:
            found = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} slow-corner Liberty under {flow_home}")
            files.append(found[0])
    return files


def write_models(work, masters, flow_home, macro_libs, segments):
    if not shutil.which("yosys"):
        fail("yosys is not on PATH")
    script = os.path.join(work, "models.ys")
    models = os.path.join(work, "cell_models.v")
    with open(script, "w") as out:
        for lib in kit_liberty(flow_home):
            out.write(f"read_liberty -ignore_miss_func {lib}\n")
        for lib in macro_libs:
            out.write(f"read_liberty -lib {lib}\n")
        out.write(f"write_verilog -noattr {models}\n")
        out.write(f"write_verilog -noattr -blackboxes {models}.boxes\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not write the cell models:\n{result.stderr[-2000:]}")
    with open(models, "a") as out:
        out.write(add_segment_models(open(f"{models}.boxes").read(), segments))
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", open(models).read(), re.M))

    # Liberty describes the clock gates by a state table, which read_liberty
    # leaves out, so their model is written here.
    with open(models, "a") as out:
        for master in sorted(masters):
            if ICG_MASTER.match(master):
                out.write(f"""
module {master} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
                defined.add(master)
    missing = sorted(m for m in masters if m not in defined and not m.startswith(("TAPCELL", "FILLER", "DECAP")))
    if missing:
        fail(f"no model for {', '.join(missing)}")
    with open(models, "a") as out:
        for master in sorted(masters):
            if master not in defined:
                out.write(f"module {master} ();\nendmodule\n")
    return models


def write_bench(work, top, ports, clocks, cycles):
    width = ports["scan_in"][1] if "scan_in" in ports else 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        if direction == "input":
            if name in clocks:
                value = "1'b0"
            elif name in ("scan_en", "test_mode") or name.endswith("_n"):
                value = f"{{{port_width}{{1'b1}}}}"
            else:
                value = f"{{{port_width}{{1'b0}}}}"
            lines.append(f"  reg {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  reg lag;")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")

    # With two clocks, +lag makes the first clock rise 1 ns after the others,
    # and without it the others rise 1 ns after the first. A missing lockup
    # latch then loses or gains a bit in one of the two runs.
    early = clocks[:1]
    late = clocks[1:]
    lines.append("  initial begin")
    lines.append('    lag = $test$plusargs("lag");')
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #4;")
    lines.append('      $display("OBS %0d %b", cycle, scan_out);')
    for level, delay in (("1'b1", "#1"), ("1'b0", "#2")):
        lines.append("      if (!lag) begin")
        lines.extend(f"        {clock} = {level};" for clock in early)
        lines.append("      end else begin")
        lines.extend(f"        {clock} = {level};" for clock in late)
        lines.append("      end")
        lines.append("      #1;")
        lines.append("      if (!lag) begin")
        lines.extend(f"        {clock} = {level};" for clock in late)
        lines.append("      end else begin")
        lines.extend(f"        {clock} = {level};" for clock in early)
        lines.append("      end")
        lines.append(f"      {delay};")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return width


def first_match(observed, pattern):
    for delay in range(len(observed)):
        for polarity in (0, 1):
            window = range(delay, len(observed))
            if len(window) >= 16 and all(observed[t] == str(pattern[t - delay] ^ polarity) for t in window):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", default=None)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    for path in (args.netlist, args.chains, *args.macro_lib):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    work = args.work or os.path.join("build", "dft", "shift", args.top)
    os.makedirs(work, exist_ok=True)

    # Read chains and netlist
    chains = read_chains(args.chains)
    if not chains:
        fail(f"no chains in {args.chains}")
    ports, instances = read_netlist(args.netlist, args.top)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in ports:
            fail(f"{args.top} has no port {port}")
    say(f"{args.top}: {len(instances)} cells, {len(chains)} chains in {args.chains}")

    # Check that every flop is a scan flop on a chain
    problems = []
    flops = {name for name, master in instances.items() if FLOP_MASTER.match(master)}
    # A plain flop may only be the head or tail register of a partition chain
    chain_ends = {}
    for chain in chains:
        segment = chain.get("segment")
        if segment:
            index = chain["index"]
            before = chain["flops"][:segment["position"]]
            after = chain["flops"][segment["position"]:]
            ends = [CHAIN_END.match(name) for name in before + after]
            if len(before) != 1 or len(after) != 1 or not all(ends) \
                    or [(m.group(1), int(m.group(2))) for m in ends] != [("head", index), ("tail", index)]:
                problems.append(f"chain {index} does not pass scan_head_q[{index}], "
                                f"{segment['instance']} and scan_tail_q[{index}] in that order")
            chain_ends.update((name, index) for name in before + after)
    plain = sorted(name for name in flops if not SCAN_MASTER.match(instances[name]) and name not in chain_ends)
    on_chains = [name for chain in chains for name in chain["flops"]]
    missing = sorted(flops - set(on_chains))
    unknown = sorted(set(on_chains) - flops)
    repeated = len(on_chains) - len(set(on_chains))
    say(f"{len(flops)} flops in the netlist, {len(on_chains)} on chains")
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    if missing:
        problems.append(f"{len(missing)} flops are on no chain, first {missing[0]}")
    if unknown:
        problems.append(f"{len(unknown)} chain entries are not flops of the netlist, first {unknown[0]}")
    if repeated:
        problems.append(f"{repeated} flops stand on two chains")
    segments, segment_problems = segment_lengths(chains)
    if segment_problems:
        for problem in segment_problems:
            say(problem)
        fail("a partition segment has no known length")
    for chain in chains:
        segment = chain.get("segment")
        listed = len(chain["flops"]) + (int(segment["length"]) if segment else 0)
        if listed != chain["length"]:
            problems.append(f"chain {chain['index']} lists {listed} flops for length {chain['length']}")
        if chain["flops"] and SYNC_FIRST.search(chain["flops"][-1]):
            problems.append(f"chain {chain['index']} ends on synchronizer stage {chain['flops'][-1]}")
        if chain["flops"] and SYNC_FIRST.search(chain["flops"][0]):
            problems.append(f"chain {chain['index']} begins on synchronizer stage {chain['flops'][0]}")
    for module, lengths_of in sorted(segments.items()):
        say(f"{module} black box: {len(lengths_of)} chains of "
            f"{min(l for l, _ in lengths_of.values())} to {max(l for l, _ in lengths_of.values())} flops")

    # Check the balance of this level's own chains
    # A chain through a partition is balanced at the partition's own level.
    own = [chain["length"] for chain in chains if "segment" not in chain]
    lengths = [chain["length"] for chain in chains]
    if own:
        mean = sum(own) / len(own)
        say(f"own chain lengths {min(own)} to {max(own)}, mean {mean:.1f}, longest {max(own) / mean:.3f} of mean")
        if max(own) > 1.10 * mean:
            problems.append("longest chain is over 110% of the mean")
    else:
        problems.append("no chain of this level's own flops")

    # Build the simulation
    clocks = sorted({clock for chain in chains for clock in chain["clocks"] if clock in ports})
    if not clocks:
        fail("no chain clock is a port of the netlist")
    cycles = max(lengths) + args.margin
    masters = set(instances.values())
    say(f"writing cell models for {len(masters)} masters")
    models = write_models(work, masters, flow_home, args.macro_lib, segments)
    width = write_bench(work, args.top, ports, clocks, cycles)
    generator = random.Random(args.seed)
    patterns = {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    with open(os.path.join(work, "pattern.mem"), "w") as out:
        for cycle in range(cycles):
            bits = ["0"] * width
            for index, pattern in patterns.items():
                bits[width - 1 - index] = str(pattern[cycle])
            out.write("".join(bits) + "\n")

    # Run Icarus
    say(f"compiling with Icarus; clocks {' and '.join(clocks)}, with scan_en and test_mode held high")
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", "scan_shift.vvp", "scan_shift_tb.v",
         os.path.abspath(args.netlist), os.path.abspath(models)],
        cwd=work, capture_output=True, text=True, timeout=args.timeout)
    if compile_run.returncode != 0:
        fail(f"iverilog failed:\n{compile_run.stderr[-3000:]}")
    runs = [("", [])]
    if len(clocks) > 1:
        runs = [(f", {', '.join(clocks[1:])} 1 ns after {clocks[0]}", []),
                (f", {clocks[0]} 1 ns after {', '.join(clocks[1:])}", ["+lag"])]
    for label, plusargs in runs:
        say(f"shifting {cycles} cycles{label}")
        try:
            sim_run = subprocess.run(["vvp", "-n", "scan_shift.vvp", *plusargs], cwd=work,
                                     capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s")
        if sim_run.returncode != 0:
            fail(f"vvp failed:\n{sim_run.stderr[-3000:]}")
        observed = {chain["index"]: [] for chain in chains}
        for line in sim_run.stdout.splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "OBS":
                bits = words[2].lower()
                for index in observed:
                    observed[index].append(bits[width - 1 - index])
        if any(len(values) != cycles for values in observed.values()):
            fail(f"simulation printed {len(next(iter(observed.values())))} of {cycles} cycles")

        # Compare each chain
        for chain in chains:
            index, length = chain["index"], chain["length"]
            pattern, values = patterns[index], observed[index]
            # Scan flops and partition segments invert, plain registers do not
            segment = chain.get("segment")
            inverting = sum(1 for master in chain["masters"] if SCAN_MASTER.match(master)) \
                + (int(segment["length"]) if segment else 0)
            polarity = inverting % 2
            expected = [str(pattern[t - length] ^ polarity) for t in range(length, cycles)]
            if values[length:] == expected:
                say(f"chain {index}: {length} flops, {chain['lockups']} lockups, pattern emerges after "
                    f"{length} cycles{' inverted' if polarity else ''}: pass")
                continue
            found = first_match(values, pattern)
            if found:
                delay, seen_polarity = found
                problems.append(f"chain {index}{label}: pattern emerges after {delay} cycles "
                                f"{'inverted' if seen_polarity else 'true'}, expected {length} "
                                f"{'inverted' if polarity else 'true'}")
            else:
                tail = "".join(values[length:length + 32])
                problems.append(f"chain {index}{label}: pattern never emerges at {chain['out']} "
                                f"(from cycle {length}: {tail}...)")

    for problem in problems:
        say(problem)
    if problems:
        print("SCAN SHIFT FAIL", flush=True)
        sys.exit(1)
    say(f"{len(chains)} chains, {len(on_chains)} flops of {args.top} and "
        f"{sum(lengths) - len(on_chains)} partition flops shifted through")
    print("SCAN SHIFT PASS", flush=True)


if __name__ == "__main__":
    main()
