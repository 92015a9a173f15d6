#!/usr/bin/env python3
"""Scan capture simulation"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as shift  # noqa: E402

# Pins of each memory: clock, read data, write data, then the pins that the
# wrapper folds onto the low data bits of its bypass register, lowest first
FOLDS = {
    "fakeram7_128x64": ("clk", "rd_out", "wd_in", ("addr_in", "ce_in", "we_in")),
    "fakeram7_64x256": ("clk", "rd_out", "wd_in", ("addr_in", "ce_in", "we_in")),
    "fakeram_256x128": ("clk", "rd_out", "wd_in", ("addr_in", "ce_in", "we_in")),
    "fakeregfile_128x64": ("rclk", "rdata_out", "wdata_in", ("raddr_in", "waddr_in", "ren_in", "wen_in")),
}
BYPASS_FLOP = re.compile(r"^(.*)\.bypass_q(?:\[(\d+)\])?")
COMPARE_FLOP = re.compile(r"\.(all_ones_q|all_zeros_q)")


def say(message):
    print(f"scan_capture_sim: {message}", flush=True)


def fail(message):
    say(message)
    print("SCAN CAPTURE FAIL", flush=True)
    sys.exit(1)


# The shift simulation's helpers report through these
shift.say = say
shift.fail = fail


def read_chain_order(path):
    """Each chain as a list of flop names, with None for every partition stage,
    and whether each stage inverts"""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = chains.setdefault(int(words[1]), {"out": words[3], "length": int(words[5]),
                                                        "stages": [], "inverts": []})
        elif words[0] == "flop":
            current["stages"].append(shift.plain_name(words[1]))
            current["inverts"].append(bool(shift.SCAN_MASTER.match(words[2])))
        elif words[0] == "partition":
            length = int(words[6]) if words[6].isdigit() else 0
            current["stages"].extend([None] * length)
            current["inverts"].extend([True] * length)
    return chains


def port_widths(box):
    widths = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", box, re.M):
        widths[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    return widths


def add_capture_models(models, macros, partitions):
    """Give each memory and partition black box a body that reports its pins at the capture edge"""
    text = open(models).read()
    for module in sorted(macros | partitions):
        match = re.search(r"^module\s+" + re.escape(module) + r"\b.*?^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no black box of {module}")
        box = match.group(0)
        ports = port_widths(box)
        body = []
        if module in macros:
            clock, read_pin, data_pin, fold_pins = FOLDS[module]
            for pin in (clock, read_pin, data_pin, *fold_pins):
                if pin not in ports:
                    fail(f"{module} has no pin {pin}")
            width = ports[read_pin][1]
            body.append(f"  assign {read_pin} = {{{width}{{scan_capture_tb.read_ones}}}};")
            pins = [data_pin, *fold_pins]
            body.append(f"  always @(posedge {clock}) if (scan_capture_tb.capture)")
            body.append(f'    $display("MACRO %0d |%m| {" ".join(["%b"] * len(pins))}", scan_capture_tb.test, '
                        f"{', '.join(pins)});")
        else:
            for pin in ("clk", "test_mode", "scan_en"):
                if pin not in ports:
                    fail(f"{module} has no pin {pin}")
            body.append("  always @(posedge clk) if (scan_capture_tb.capture)")
            body.append('    $display("PARTITION %0d |%m| %b %b", scan_capture_tb.test, test_mode, scan_en);')
        model = box[:-len("endmodule")] + "\n".join(body) + "\nendmodule"
        text = text[:match.start()] + model + text[match.end():]
    with open(models, "w") as out:
        out.write(text)


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def write_bench(work, top, ports, clocks, cycles, tests, flops, flop_regs, instances, probes, variants):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_capture_tb;"]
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
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles * tests - 1}];")
    lines.append(f"  reg read_plan [0:{tests - 1}];")
    lines.append("  reg read_ones = 1'b0;")
    lines.append("  reg capture = 1'b0;")
    lines.append("  integer test;")
    lines.append("  integer cycle;")
    lines.append("  integer probe;")
    lines.append("  integer variant;")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Set and read every flop directly for the probes
    if flops:
        count = len(flops)
        lines.append(f"  reg [{count - 1}:0] probe_state [0:{probes - 1}];")
        lines.append(f"  reg [{count - 1}:0] probe_flip [0:{variants - 1}];")
        lines.append(f"  reg [{count - 1}:0] state;")
        lines.append("  task set_state;")
        lines.append("    begin")
        for bit, name in enumerate(flops):
            for register in flop_regs[instances[name]]:
                lines.append(f"      dut.{verilog_name(name)}.{register} = state[{count - 1 - bit}];")
        lines.append("    end")
        lines.append("  endtask")
        lines.append(f"  wire [{count - 1}:0] flop_state = {{")
        lines.append(",\n".join(f"    dut.{verilog_name(name)}.IQN" for name in flops))
        lines.append("  };")
        lines.append("")

    # Clocks rise in list order, 1 ns apart, as in the shift simulation
    def pulse():
        steps = []
        for clock in clocks:
            steps += [f"      {clock} = 1'b1;", "      #1;"]
        steps.append("      #1;")
        for clock in clocks:
            steps += [f"      {clock} = 1'b0;", "      #1;"]
        return steps

    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append('    $readmemb("read_plan.mem", read_plan);')
    lines.append(f"    for (test = 0; test <= {tests}; test = test + 1) begin")
    lines.append('      $display("PHASE %0d", test);')
    lines.append(f"      for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"        scan_in = test < {tests} ? pattern[test * {cycles} + cycle] : {width}'b0;")
    lines.append("        #4;")
    lines.append('        $display("OBS %0d %0d %b", test, cycle, scan_out);')
    lines.extend("  " + step for step in pulse())
    lines.append("      end")
    lines.append(f"      if (test < {tests}) begin")
    lines.append("        scan_en = 1'b0;")
    lines.append("        read_ones = read_plan[test];")
    lines.append("        capture = 1'b1;")
    lines.append("        #4;")
    lines.extend("  " + step for step in pulse())
    lines.append("        capture = 1'b0;")
    lines.append("        scan_en = 1'b1;")
    lines.append("      end")
    lines.append("    end")
    if flops:
        lines.append('    $readmemb("probe_state.mem", probe_state);')
        lines.append('    $readmemb("probe_flip.mem", probe_flip);')
        lines.append("    scan_en = 1'b0;")
        lines.append(f"    for (probe = 0; probe < {probes}; probe = probe + 1) begin")
        lines.append('      $display("PROBE %0d", probe);')
        lines.append(f"      for (variant = 0; variant < {variants}; variant = variant + 1) begin")
        lines.append("        state = probe_state[probe] ^ probe_flip[variant];")
        lines.append("        set_state;")
        lines.append("        read_ones = variant == 1;")
        lines.append("        #4;")
        lines.extend("  " + step for step in pulse())
        lines.append('        $display("STATE %0d %0d %b", probe, variant, flop_state);')
        lines.append("      end")
        lines.append("    end")
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(os.path.join(work, "scan_capture_tb.v"), "w") as out:
        out.write("\n".join(lines) + "\n")


def expected_word(master, values):
    """Word that a wrapper's bypass register captures, lowest bit first"""
    data = values[0][::-1]
    fold = "".join(value[::-1] for value in values[1:])
    word = []
    for bit, value in enumerate(data):
        extra = fold[bit] if bit < len(fold) else "0"
        if value not in "01" or extra not in "01":
            word.append("x")
        else:
            word.append(str(int(value) ^ int(extra)))
    return word


def main():
    parser = argparse.ArgumentParser(description="capture the memory inputs in test mode and shift them out")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", default=None)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--loads", type=int, default=2)
    parser.add_argument("--probes", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    for tool in ("iverilog", "vvp", "yosys"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    for path in (args.netlist, args.chains, *args.macro_lib):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    work = args.work or os.path.join("build", "dft", "capture", args.top)
    os.makedirs(work, exist_ok=True)

    # Read chains and netlist
    chains = read_chain_order(args.chains)
    if not chains:
        fail(f"no chains in {args.chains}")
    ports, instances = shift.read_netlist(args.netlist, args.top)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in ports:
            fail(f"{args.top} has no port {port}")
    for index, chain in chains.items():
        if len(chain["stages"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['stages'])} stages for length {chain['length']}")
    position = {}
    for index, chain in chains.items():
        for place, name in enumerate(chain["stages"]):
            if name is not None:
                position[name] = (index, place)
    strangers = sorted(name for name in position if name not in instances)
    if strangers:
        fail(f"{len(strangers)} chain entries are not cells of {args.netlist}, first {strangers[0]}; "
             f"the chain list belongs to another netlist")
    say(f"{args.top}: {len(instances)} cells, {len(chains)} chains, {len(position)} flops on chains")

    # Find the memories and their bypass flops
    memories = {}
    for name, master in sorted(instances.items()):
        if master in FOLDS:
            if not name.endswith(".u_macro"):
                fail(f"memory {name} is not the u_macro of a wrapper")
            memories[name[:-len(".u_macro")]] = {"master": master, "flops": {}}
    partitions = {master for master in instances.values()
                  if any(os.path.basename(lib).startswith(master + "_") for lib in args.macro_lib)}
    problems = []
    for name in position:
        match = BYPASS_FLOP.match(name)
        if not match:
            continue
        wrapper, bit = match.group(1), int(match.group(2) or 0)
        if wrapper not in memories:
            problems.append(f"bypass flop {name} has no memory {wrapper}.u_macro")
            continue
        memories[wrapper]["flops"][bit] = name
    unscanned = sorted(name for name, master in instances.items()
                       if BYPASS_FLOP.match(name) and shift.FLOP_MASTER.match(master) and name not in position)
    if unscanned:
        problems.append(f"{len(unscanned)} bypass flops are on no chain, first {unscanned[0]}")
    for wrapper, memory in memories.items():
        say(f"memory {wrapper} ({memory['master']}): {len(memory['flops'])} bypass flops on chains")
    if memories:
        say(f"{len(memories)} memories, {sum(len(m['flops']) for m in memories.values())} bypass flops")
    else:
        say(f"{args.top} holds no memory of its own; its partitions' memories are checked at their own level")
    for partition in sorted(partitions):
        count = sum(1 for master in instances.values() if master == partition)
        say(f"partition {partition}: {count} instances, checked for test_mode high and scan_en low at capture")

    # Plan the scan captures
    # Each load is shifted in, captured once and shifted out. The macros read
    # all zeros in the first capture and all ones in the second.
    cycles = max(chain["length"] for chain in chains.values())
    generator = random.Random(args.seed)
    tests = []
    for load in range(args.loads):
        bits = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}
        tests.append({"read": load % 2, "bits": bits})
    width = ports["scan_in"][1]
    with open(os.path.join(work, "pattern.mem"), "w") as out:
        for test in tests:
            for cycle in range(cycles):
                row = ["0"] * width
                for index, values in test["bits"].items():
                    row[width - 1 - index] = str(values[cycle])
                out.write("".join(row) + "\n")
    with open(os.path.join(work, "read_plan.mem"), "w") as out:
        out.write("".join(f"{test['read']}\n" for test in tests))

    # Plan the read path probes
    # A probe sets every flop directly to a random state and pulses one
    # capture, first as it is, then with every macro reading all ones, then
    # with one memory's bypass register inverted. Shifting each state in
    # would take a full load, so the probes leave the chains to the captures
    # above.
    flop_names = sorted(position) if memories else []
    probe_variants = [None, "ones", *memories]
    if flop_names:
        with open(os.path.join(work, "probe_state.mem"), "w") as out:
            for _ in range(args.probes):
                out.write("".join(str(generator.randint(0, 1)) for _ in flop_names) + "\n")
        index_of = {name: index for index, name in enumerate(flop_names)}
        with open(os.path.join(work, "probe_flip.mem"), "w") as out:
            for variant in probe_variants:
                mask = ["0"] * len(flop_names)
                if variant in memories:
                    for name in memories[variant]["flops"].values():
                        mask[index_of[name]] = "1"
                out.write("".join(mask) + "\n")

    # Build the simulation
    clocks = sorted({clock for line in open(args.chains) if line.startswith("chain")
                     for clock in line.split()[9].split(",") if clock in ports})
    if not clocks:
        fail("no chain clock is a port of the netlist")
    masters = set(instances.values())
    say(f"writing cell models for {len(masters)} masters")
    segments, segment_problems = shift.segment_lengths(shift.read_chains(args.chains))
    if segment_problems:
        for problem in segment_problems:
            say(problem)
        fail("a partition segment has no known length")
    flop_regs = {}
    models = shift.write_models(work, masters, flow_home, args.macro_lib, segments)
    add_capture_models(models, {memory["master"] for memory in memories.values()}, partitions)
    for name in flop_names:
        if instances[name] not in flop_regs:
            flop_regs[instances[name]] = re.findall(
                r"^\s*reg\s+(\S+);", re.search(r"^module " + re.escape(instances[name]) + r"\(.*?^endmodule",
                                                   open(models).read(), re.S | re.M).group(0), re.M)
            if "IQN" not in flop_regs[instances[name]]:
                fail(f"the model of {instances[name]} has no IQN register to set")
    write_bench(work, args.top, ports, clocks, cycles, len(tests), flop_names, flop_regs, instances,
                args.probes, len(probe_variants))

    # Run Icarus
    say(f"compiling with Icarus; {len(tests)} captures of {cycles}-cycle loads, clocks {' and '.join(clocks)}")
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", "scan_capture.vvp", "scan_capture_tb.v",
         os.path.abspath(args.netlist), os.path.abspath(models)],
        cwd=work, capture_output=True, text=True, timeout=args.timeout)
    if compile_run.returncode != 0:
        fail(f"iverilog failed:\n{compile_run.stderr[-3000:]}")
    observed = [{index: [] for index in chains} for _ in range(len(tests) + 1)]
    seen_macros = [{} for _ in tests]
    seen_partitions = [{} for _ in tests]
    probe_states = [{} for _ in range(args.probes)]
    finished = False
    process = subprocess.Popen(["vvp", "-n", "scan_capture.vvp"], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    try:
        for line in process.stdout:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS" and len(words) == 4:
                bits = words[3].lower()
                for index in chains:
                    observed[int(words[1])][index].append(bits[width - 1 - index])
            elif words[0] in ("MACRO", "PARTITION"):
                head, instance, values = line.split("|", 2)
                instance = shift.plain_name(instance).split("dut.", 1)[-1]
                seen = seen_macros if words[0] == "MACRO" else seen_partitions
                seen[int(head.split()[1])][instance] = values.split()
            elif words[0] == "STATE" and len(words) == 4:
                probe_states[int(words[1])][int(words[2])] = words[3].lower()
            elif words[0] == "PHASE":
                phase = int(words[1])
                if phase < len(tests):
                    reading = f" with the macros reading all {'ones' if tests[phase]['read'] else 'zeros'}"
                    say(f"load {phase + 1} of {len(tests)}: shifting in {cycles} cycles, then one capture"
                        f"{reading if memories else ''}")
                else:
                    say(f"shifting out load {phase}")
            elif words[0] == "PROBE" and int(words[1]) % 8 == 0:
                say(f"probes {int(words[1]) + 1} to {min(int(words[1]) + 8, args.probes)} of {args.probes}, "
                    f"{len(probe_variants)} captures each")
            elif words[0] == "DONE":
                finished = True
        process.wait()
    finally:
        watchdog.cancel()
    if process.returncode != 0 or not finished:
        fail(f"vvp stopped early (exit {process.returncode})")

    # Read back every flop of each capture
    # A bit leaves a stage inverted when the stage is a scan flop or a
    # partition stage, so the stages from a flop to scan_out give its parity.
    def unload(phase):
        state = {}
        for index, chain in chains.items():
            values = observed[phase][index]
            if len(values) != cycles:
                fail(f"simulation printed {len(values)} of {cycles} cycles of chain {index} in phase {phase}")
            length = chain["length"]
            parity = 0
            for place in range(length - 1, -1, -1):
                parity ^= chain["inverts"][place]
                name = chain["stages"][place]
                if name is None:
                    continue
                value = values[length - 1 - place]
                if value in "01" and parity:
                    value = str(1 - int(value))
                state[name] = value
        return state

    captured = [unload(phase + 1) for phase in range(len(tests))]

    # Check each bypass register against its macro's inputs
    for wrapper, memory in memories.items():
        master = memory["master"]
        wrong = 0
        unobserved = set()
        for number, test in enumerate(tests):
            values = seen_macros[number].get(f"{wrapper}.u_macro")
            if values is None:
                problems.append(f"{wrapper}.u_macro saw no capture edge in capture {number + 1}")
                continue
            word = expected_word(master, values)
            for bit, value in enumerate(word):
                name = memory["flops"].get(bit)
                if name is None:
                    unobserved.add(bit)
                elif value == "x" or captured[number][name] != value:
                    wrong += 1
                    if wrong <= 5:
                        problems.append(f"capture {number + 1}: {name} holds {captured[number][name]}, "
                                        f"the macro inputs give {value}")
        if unobserved:
            low, high = min(unobserved), max(unobserved)
            span = f"[{high}:{low}]" if len(unobserved) == high - low + 1 else f"{len(unobserved)} bits"
            problems.append(f"{wrapper}: no bypass flop for bits {span}, so those macro inputs are not observed")
        if wrong:
            problems.append(f"{wrapper}: {wrong} captured bits differ from the macro inputs")
        say(f"memory {wrapper}: {len(memory['flops'])} bypass bits checked in {len(tests)} captures, "
            f"{wrong} wrong, {len(unobserved)} unobserved")

    # Check that the logic reads the bypass register, never the macro
    compare = {name for name in flop_names if COMPARE_FLOP.search(name)}
    leaks = []
    unknown_probes = []
    for probe in range(args.probes if flop_names else 0):
        states = probe_states[probe]
        if len(states) != len(probe_variants) or any(len(s) != len(flop_names) for s in states.values()):
            fail(f"probe {probe + 1} printed {len(states)} of {len(probe_variants)} captures")
        base = states[0]
        for variant, name in enumerate(probe_variants[1:], 1):
            differ = [flop_names[bit] for bit in range(len(flop_names))
                      if base[bit] != states[variant][bit] and {base[bit], states[variant][bit]} <= {"0", "1"}]
            if name == "ones":
                leaks.extend(flop for flop in differ if flop not in compare)
            else:
                own = set(memories[name]["flops"].values())
                memories[name].setdefault("seen", []).append(sum(1 for flop in differ if flop not in own))
        unknown = [flop_names[bit] for bit, value in enumerate(base) if value not in "01"]
        if unknown:
            unknown_probes.append((probe, len(unknown), unknown[0]))
    if unknown_probes:
        probe, count, first = unknown_probes[0]
        problems.append(f"{len(unknown_probes)} probes captured unknown values, probe {probe + 1} "
                        f"in {count} flops, first {first}")
    if flop_names:
        say(f"{args.probes} probes: macros reading all ones instead of all zeros change "
            f"{len(leaks)} flops outside the BIST compare")
        if leaks:
            problems.append(f"macro read data reaches {len(set(leaks))} flops in test mode, first {sorted(leaks)[0]}")
    for wrapper, memory in memories.items():
        seen = memory.get("seen", [])
        sensitized = sum(1 for count in seen if count)
        say(f"memory {wrapper}: inverting its bypass register changes flops downstream in "
            f"{sensitized} of {len(seen)} probes, up to {max(seen, default=0)}")
        if not sensitized:
            problems.append(f"{wrapper}: inverting its bypass register changed no flop in {len(seen)} probes, "
                            f"so the logic is not seen to read it")

    # Check the partitions' test pins at capture
    partition_instances = sorted(name for name, master in instances.items() if master in partitions)
    for number in range(len(tests)):
        for name in partition_instances:
            pins = seen_partitions[number].get(name)
            if pins is None:
                problems.append(f"capture {number + 1}: partition {name} saw no clk edge")
            elif pins != ["1", "0"]:
                problems.append(f"capture {number + 1}: partition {name} saw test_mode {pins[0]} "
                                f"and scan_en {pins[1]}")
    if partition_instances:
        say(f"{len(partition_instances)} partitions checked at {len(tests)} captures")

    for problem in problems:
        say(problem)
    if problems:
        print("SCAN CAPTURE FAIL", flush=True)
        sys.exit(1)
    if memories:
        say(f"{len(memories)} memories: every bypass bit holds its macro inputs after {len(tests)} captures, "
            f"and the logic reads the bypass registers and not the macros")
    else:
        say(f"no memory in {args.top}; {len(partition_instances)} partitions saw test_mode high and scan_en low")
    print("SCAN CAPTURE PASS", flush=True)


if __name__ == "__main__":
    main()
