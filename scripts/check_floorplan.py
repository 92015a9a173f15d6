#!/usr/bin/env python3
"""Floorplan check of a placed level"""

import argparse
import os
import re
import subprocess
import sys

import odb

# Floorplan plan per level: macro orientation and core edges, port order per
# die edge (west to east, south to north), utilization target in percent.
PLANS = {
    "sbr_bank": {
        "utilization": 52.0,
        "max_layer": "M6",
        "macros": {
            "u_bmp_0": ("MY", {"north", "west"}),
            "u_bmp_1": ("R0", {"north", "east"}),
            "u_ctx_a": ("MY", {"west"}),
            "u_ctx_b": ("R0", {"east"}),
            "u_win_mn": ("MY", {"west"}),
            "u_win_sn": ("R0", {"east"}),
        },
        "edges": {
            "south": ["req_valid", "req_ready", "req_data", "rsp_valid", "rsp_ready",
                      "rsp_data", "fbq_valid", "fbq_ready", "fbq_data", "bist_start",
                      "bist_done", "bist_fail", "part_up", "test_mode", "scan_en",
                      "scan_in", "scan_out"],
        },
        "centre": ("south", ["clk", "rst_n"]),
    },
    "sbr_header": {
        "utilization": 54.0,
        "max_layer": "M6",
        "macros": {
            "u_pay_lo": ("MY", {"north", "west"}),
            "u_pay_hi": ("R0", {"north", "east"}),
            "u_peer": ("R0", {"north"}),
        },
        "edges": {
            "north": ["desc_valid", "desc_ready", "desc_data", "clk", "rst_n", "part_up",
                      "bist_start", "bist_done", "bist_fail", "test_mode", "scan_en",
                      "scan_in", "scan_out"],
            "west": ["pay_valid", "pay_ready", "pay_data", "pay_last", "pay_empty"],
            "south": [f"{leg}_{name}" for leg in ("mn", "sn")
                      for name in ("valid", "ready", "data", "last", "empty", "bearer",
                                   "count", "offset")],
        },
    },
    "sbr_router": {
        "utilization": None,
        "max_layer": "M7",
        "aspect": (1.5, 1.7),
        "channel_um": 12.0,
        "macros": {
            "u_bank0": ("R0", {"north"}),
            "u_bank1": ("R0", {"north"}),
            "u_bank2": ("R0", {"north"}),
            "u_bank3": ("R0", {"north"}),
            # four rows and the halo stay free under the header for its port buffers
            "u_header": ("R0", {"south"}, 4.0),
        },
        "row_order": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"],
        "edges": {
            "south": ["in_valid", "in_ready", "in_data", "in_last", "in_empty", "in_bearer",
                      "in_length", "clk", "rst_n"]
                     + [f"{leg}_{name}" for leg in ("mn", "sn")
                        for name in ("valid", "ready", "data", "last", "empty", "bearer",
                                     "count", "offset")]
                     + ["fb_valid", "fb_ready", "fb_data", "tck", "trst_n", "mbist_start",
                        "mbist_done", "mbist_fail", "test_mode", "scan_en", "scan_in",
                        "scan_out"],
        },
        "under": ("u_header", re.compile(r"^(mn|sn)_")),
    },
}

UTILIZATION_TOLERANCE = 3.0
HALO_UM = 2.0
HOLD_BUFFERS = 5
KEEPOUT_FILL = 0.5
EDGE_UM = 0.5
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def base_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def bterm_box(block, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append(box)
    if not boxes:
        return None, []
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    x0 = min(b.xMin() for b in boxes)
    y0 = min(b.yMin() for b in boxes)
    x1 = max(b.xMax() for b in boxes)
    y1 = max(b.yMax() for b in boxes)
    return tuple(um(block, v) for v in (x0, y0, x1, y1)), layers


def find_macro(block, name):
    pattern = re.compile(rf"^{re.escape(name)}([./]u_macro)?$")
    found = [i for i in block.getInsts() if i.getMaster().isBlock() and pattern.match(i.getName())]
    return found[0] if len(found) == 1 else None


def macro_pin_side(block, inst):
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
    bbox = inst.getBBox()
    centre = (bbox.xMin() + bbox.xMax()) / 2
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "west" if mean < centre else "east"


def edges_touched(core, box, reach=EDGE_UM):
    cx0, cy0, cx1, cy1 = core
    x0, y0, x1, y1 = box
    touched = set()
    if abs(x0 - cx0) <= reach:
        touched.add("west")
    if abs(x1 - cx1) <= reach:
        touched.add("east")
    if abs(y0 - cy0) <= reach:
        touched.add("south")
    if abs(y1 - cy1) <= reach:
        touched.add("north")
    return touched


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def check_utilization(checker, block, plan):
    target = plan["utilization"]
    if target is None:
        checker.skip("utilization", "the top has no utilization target")
        return
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        if master.isFiller():
            continue
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * area / core_area
    checker.report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                   f"{utilization:.1f}% of {core_area:.0f} um2 against {target:.0f}% "
                   f"+-{UTILIZATION_TOLERANCE:.0f}")


def check_outline(checker, block, plan):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"INFO outline: die {width:.3f} x {height:.3f} um")
    if "aspect" in plan:
        low, high = plan["aspect"]
        aspect = width / height
        checker.report(low <= aspect <= high, "aspect", f"{aspect:.2f}:1 against {low} to {high}")


def check_macros(checker, db, block, plan, level):
    core = box_um(block, block.getCoreArea())
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    blockages = [(box_um(block, b.getBBox()), b.isSoft()) for b in block.getBlockages()]
    buffer = None
    for name in ("BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL"):
        buffer = db.findMaster(name)
        if buffer:
            break

    planned = plan["macros"]
    found = {}
    for name, (orient, edges, *reach) in planned.items():
        inst = find_macro(block, name)
        if inst is None:
            checker.report(False, f"macro {name}", "not found exactly once")
            continue
        found[name] = inst
        box = box_um(block, inst.getBBox())
        status = inst.getPlacementStatus()
        checker.report(status in ("FIRM", "LOCKED", "COVER"), f"fixed {name}", status)
        checker.report(inst.getOrient() == orient, f"orientation {name}",
                       f"{inst.getOrient()} against {orient}")
        touched = edges_touched(core, box, reach[0] if reach else EDGE_UM)
        checker.report(edges <= touched, f"edge {name}",
                       f"on {'/'.join(sorted(touched)) or 'no'} core edge, planned "
                       f"{'/'.join(sorted(edges))}")

        # Halo: no row in the ring around the macro
        ring = (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
        crossing = sum(1 for row in rows if overlaps(row, ring))
        checker.report(crossing == 0, f"halo {name}",
                       f"{crossing} rows within {HALO_UM} um")

        if level == "sbr_router":
            continue

        # Keep-out for hold buffers in front of the pins
        side = macro_pin_side(block, inst)
        touched_pin_edge = side in touched
        checker.report(side is not None and not touched_pin_edge, f"pins {name}",
                       f"face {side}, {'onto a core edge' if touched_pin_edge else 'toward the logic'}")
        inputs = sum(1 for mterm in inst.getMaster().getMTerms()
                     if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT")
        height = box[3] - box[1]
        buffer_area = um(block, buffer.getWidth()) * um(block, buffer.getHeight())
        needed = inputs * HOLD_BUFFERS * buffer_area / KEEPOUT_FILL
        reserved = 0.0
        for blockage, soft in blockages:
            if not soft:
                continue
            if blockage[3] < box[1] + 0.1 * height or blockage[1] > box[3] - 0.1 * height:
                continue
            if side == "east":
                near = abs(blockage[0] - box[2]) <= HALO_UM + 0.1
            else:
                near = abs(blockage[2] - box[0]) <= HALO_UM + 0.1
            if near:
                reserved += (blockage[2] - blockage[0]) * (blockage[3] - blockage[1])
        checker.report(reserved >= needed * 0.99, f"keep-out {name}",
                       f"{reserved:.1f} um2 beside the pins for {inputs} inputs, "
                       f"{needed:.1f} um2 needed")

    # Bank row and channels at the top
    if "row_order" in plan and all(name in found for name in plan["row_order"]):
        boxes = [box_um(block, found[name].getBBox()) for name in plan["row_order"]]
        ordered = all(boxes[i][0] < boxes[i + 1][0] for i in range(len(boxes) - 1))
        checker.report(ordered, "bank order", "west to east " + ", ".join(plan["row_order"]))
        for i in range(len(boxes) - 1):
            channel = boxes[i + 1][0] - boxes[i][2]
            checker.report(0 <= channel <= plan["channel_um"],
                           f"channel {plan['row_order'][i]}-{plan['row_order'][i + 1]}",
                           f"{channel:.2f} um against {plan['channel_um']} um")


def expected_order(bterms_by_base, names):
    order = []
    for name in names:
        bits = sorted(bterms_by_base.get(name, []))
        order.extend(bterm for _, bterm in bits)
    return order


def check_pins(checker, block, plan):
    die = box_um(block, block.getDieArea())
    bterms = signal_bterms(block)
    by_base = {}
    for bterm in bterms:
        base, bit = base_name(bterm.getName())
        by_base.setdefault(base, []).append((bit, bterm.getName()))

    planned = set()
    for names in plan["edges"].values():
        planned.update(names)
    if "centre" in plan:
        planned.update(plan["centre"][1])
    unplanned = sorted(set(by_base) - planned)
    missing = sorted(planned - set(by_base))
    checker.report(not unplanned, "ports planned", f"{len(unplanned)} without a planned edge "
                   f"{unplanned[:5]}")
    checker.report(not missing, "ports present", f"{len(missing)} planned but absent {missing[:5]}")

    places = {}
    unplaced = []
    for bterm in bterms:
        box, layers = bterm_box(block, bterm)
        if box is None or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(bterm.getName())
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if abs(box[1] - die[1]) <= EDGE_UM:
            edge = "south"
        elif abs(box[3] - die[3]) <= EDGE_UM:
            edge = "north"
        elif abs(box[0] - die[0]) <= EDGE_UM:
            edge = "west"
        elif abs(box[2] - die[2]) <= EDGE_UM:
            edge = "east"
        else:
            edge = "inside"
        places[bterm.getName()] = (edge, x, y, layers)
    checker.report(not unplaced, "ports placed", f"{len(unplaced)} unplaced {unplaced[:5]}")

    counts = {}
    for edge, _, _, _ in places.values():
        counts[edge] = counts.get(edge, 0) + 1
    print("INFO ports per edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    centre_names = []
    if "centre" in plan:
        edge, names = plan["centre"]
        centre_names = expected_order(by_base, names)
        middle = (die[0] + die[2]) / 2
        span = die[2] - die[0]
        for name in centre_names:
            place = places.get(name)
            ok = place is not None and place[0] == edge and abs(place[1] - middle) <= 0.05 * span
            where = f"{place[0]} at {place[1]:.2f} um" if place else "unplaced"
            checker.report(ok, f"port {name}", f"{where}, planned {edge} centre {middle:.2f} um")

    for edge, names in plan["edges"].items():
        expected = expected_order(by_base, names)
        wrong_side = [n for n in expected if n in places and places[n][0] != edge]
        checker.report(not wrong_side, f"side {edge}",
                       f"{len(expected) - len(wrong_side)} of {len(expected)} ports on the {edge} edge"
                       + (f", off it: {wrong_side[:5]}" if wrong_side else ""))
        axis = 1 if edge in ("south", "north") else 2
        actual = sorted((places[n][axis], n) for n, p in places.items()
                        if p[0] == edge and n not in centre_names)
        actual_names = [n for _, n in actual]
        first = next((i for i, (a, b) in enumerate(zip(actual_names, expected)) if a != b), None)
        in_order = actual_names == expected
        detail = f"{len(actual_names)} ports in planned order"
        if not in_order:
            if first is None:
                detail = f"{len(actual_names)} ports found, {len(expected)} planned"
            else:
                detail = (f"position {first}: {actual_names[first]} where "
                          f"{expected[first]} is planned")
        checker.report(in_order, f"order {edge}", detail)

    if "under" in plan:
        name, pattern = plan["under"]
        inst = find_macro(block, name)
        if inst is None:
            checker.report(False, "ports under partition", f"{name} not found")
        else:
            offsets = []
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if not pattern.match(pin) or pin not in places:
                    continue
                box = iterm.getBBox()
                offsets.append(abs(um(block, (box.xMin() + box.xMax()) / 2) - places[pin][1]))
            worst = max(offsets) if offsets else None
            checker.report(bool(offsets) and worst <= 0.01, "ports under partition",
                           f"{len(offsets)} ports under {name}, worst offset "
                           f"{worst if worst is None else round(worst, 3)} um")
    return places


def config_layers(level, root):
    config = os.path.join(root, "flow", level, "config.mk")
    command = ["make", "--no-print-directory", "-f",
               os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={config}", "print-MIN_ROUTING_LAYER", "print-MAX_ROUTING_LAYER"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    values = dict(re.findall(r"^(\w+_ROUTING_LAYER)[:=]\s*(\S+)", result.stdout, re.M))
    return values


def check_layers(checker, block, plan, level, root, places):
    limit = plan["max_layer"]
    try:
        values = config_layers(level, root)
    except (OSError, subprocess.SubprocessError, KeyError) as error:
        checker.report(False, "routing layers", f"flow settings could not be read: {error}")
        values = {}
    if values:
        checker.report(values.get("MAX_ROUTING_LAYER") == limit, "routing layers",
                       f"flow routes {values.get('MIN_ROUTING_LAYER')} to "
                       f"{values.get('MAX_ROUTING_LAYER')}, planned top {limit}")
    else:
        checker.report(False, "routing layers", "flow settings not found")

    top = LAYER_ORDER.index(limit)
    high = sorted({layer for _, _, _, layers in places.values() for layer in layers
                   if LAYER_ORDER.index(layer) > top})
    checker.report(not high, "port layers", f"signal ports above {limit}: {high or 'none'}")

    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                supply_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    if level == "sbr_router":
        print(f"INFO supply pins on {sorted(supply_layers) or 'none'}")
    else:
        checker.report(supply_layers == {"M6"}, "supply pins",
                       f"on {sorted(supply_layers) or 'none'}, planned M6")
        grid_layers = set()
        for net in block.getNets():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    layer = sbox.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        grid_layers.add(layer.getName())
        over = sorted(l for l in grid_layers if LAYER_ORDER.index(l) > top)
        checker.report(not over, "grid layers", f"supply wires above {limit}: {over or 'none'}")


SYNC_FIRST = re.compile(r"_sync\.meta([^A-Za-z0-9_]|_reg|$)")
# Plain registers at each end of a partition chain, named by the chain's index
CHAIN_END = re.compile(r"^scan_(head|tail)_q\[(\d+)\]")


def chain_end(inst):
    """('head' or 'tail', chain index) of a partition chain register, else None"""
    if not re.match(r"^DFF", inst.getMaster().getName()):
        return None
    match = CHAIN_END.match(inst.getName().replace("\\", ""))
    return (match.group(1), int(match.group(2))) if match else None


def flop_scan_pins(inst):
    si = inst.findITerm("SI")
    out = inst.findITerm("QN") or inst.findITerm("Q")
    return si, out


def follow_scan(net, depth=0):
    """Scan inputs, partition scan inputs and output ports reached from a net through buffers"""
    reached = []
    if net is None or depth > 8:
        return reached
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        segment = re.match(r"^scan_in\[(\d+)\]$", pin)
        if pin == "SI" and master.startswith("SDF"):
            reached.append(("flop", inst))
        elif pin == "D" and chain_end(inst):
            reached.append(("flop", inst))
        elif segment and inst.getMaster().isBlock():
            reached.append(("segment", (inst, int(segment.group(1)))))
        elif re.match(r"^(BUF|INV|HB|DLL|DHL)", master):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    reached.extend(follow_scan(out.getNet(), depth + 1))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and re.match(r"^scan_out\[\d+\]$", bterm.getName()):
            reached.append(("port", bterm))
    return reached


def trace_chain(bterm, seen):
    """Follow one chain from its scan_in port; a partition is passed as one segment"""
    chain = {"start": bterm.getName(), "flops": [], "segment": None, "end": None, "after": 0}
    net = bterm.getNet()
    while True:
        reached = follow_scan(net)
        next_flops = [inst for kind, inst in reached if kind == "flop" and inst.getName() not in seen]
        segments = [entry for kind, entry in reached if kind == "segment"]
        ports = [b for kind, b in reached if kind == "port"]
        if segments and not next_flops and chain["segment"] is None:
            inst, index = segments[0]
            chain["segment"] = (inst.getName(), index)
            out = inst.findITerm(f"scan_out[{index}]")
            net = out.getNet() if out else None
            continue
        if ports and not next_flops and not segments:
            chain["end"] = ports[0]
            return chain
        if len(next_flops) != 1 or segments:
            return chain
        inst = next_flops[0]
        seen.add(inst.getName())
        chain["flops"].append(inst)
        if chain["segment"]:
            chain["after"] += 1
        net = flop_scan_pins(inst)[1].getNet()


def check_chains(checker, block, required):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
    ends = [i for i in block.getInsts() if chain_end(i)]
    plain = sum(1 for i in block.getInsts() if re.match(r"^(DFF|ASYNC_DFF)", i.getMaster().getName())) - len(ends)
    checker.report(plain == 0, "scan flops", f"{len(flops)} scan flops, {plain} plain flops, "
                   f"{len(ends)} partition chain registers")
    if not flops:
        return
    unstitched = 0
    for inst in flops:
        si, out = flop_scan_pins(inst)
        if si is not None and out is not None and si.getNet() is not None \
                and si.getNet() == out.getNet():
            unstitched += 1
    if unstitched == len(flops):
        message = f"not stitched yet, every one of {len(flops)} scan flops reads its own output"
        if required:
            checker.report(False, "scan chains", message)
        else:
            checker.skip("scan chains", message)
        return

    seen = set()
    inputs = sorted((b for b in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", b.getName())),
                    key=lambda b: base_name(b.getName())[1])
    chains = [trace_chain(bterm, seen) for bterm in inputs]
    broken = [c["start"] for c in chains
              if c["end"] is None or base_name(c["end"].getName())[1] != base_name(c["start"])[1]]
    checker.report(not broken, "scan chain ends", f"{len(chains) - len(broken)} of {len(chains)} "
                   f"chains reach their own scan_out port" + (f", broken: {broken[:5]}" if broken else ""))
    on_chains = sum(1 for inst in flops if inst.getName() in seen)
    checker.report(on_chains == len(flops), "scan coverage",
                   f"{on_chains} of {len(flops)} scan flops on chains")
    sync_ends = [c["start"] for c in chains if c["flops"] and (SYNC_FIRST.search(c["flops"][-1].getName())
                                                                or SYNC_FIRST.search(c["flops"][0].getName()))]
    checker.report(not sync_ends, "scan synchronizer ends",
                   f"{len(sync_ends)} chains begin or end on a synchronizer first stage {sync_ends[:5]}")

    # The level's own chains are balanced here, partition chains at their own level
    own = [len(c["flops"]) for c in chains if c["segment"] is None]
    if own:
        mean = sum(own) / len(own)
        longest = max(own)
        checker.report(mean > 0 and longest <= 1.1 * mean, "scan balance",
                       f"{len(own)} own chains, longest {longest}, mean {mean:.1f}, limit {1.1 * mean:.1f}")
    else:
        checker.report(False, "scan balance", "no chain of this level's own flops")

    # Each chain through a partition passes its own head register, the partition and its own tail register
    through = [c for c in chains if c["segment"] is not None]
    if through or ends:
        odd = []
        for chain in through:
            index = base_name(chain["start"])[1]
            found = [chain_end(inst) for inst in chain["flops"]]
            if chain["after"] != 1 or found != [("head", index), ("tail", index)]:
                odd.append(chain["start"])
        passed = {inst.getName() for chain in through for inst in chain["flops"]}
        stray = sum(1 for inst in ends if inst.getName() not in passed)
        checker.report(not odd and stray == 0, "scan partition ends",
                       f"{len(through) - len(odd)} of {len(through)} partition chains pass exactly their own "
                       f"head and tail register, {stray} such registers on none" + (f", not: {odd[:5]}" if odd else ""))
        for label, port_key, flop_index in (("first", "start", 0), ("last", "end", -1)):
            distances = []
            for chain in through:
                if chain["end"] is None or not chain["flops"]:
                    continue
                port = chain[port_key]
                if isinstance(port, str):
                    port = block.findBTerm(port)
                box = bterm_box(block, port)[0]
                flop = box_um(block, chain["flops"][flop_index].getBBox())
                if box:
                    distances.append(abs((box[0] + box[2] - flop[0] - flop[2]) / 2)
                                     + abs((box[1] + box[3] - flop[1] - flop[3]) / 2))
            if distances:
                print(f"INFO scan partition ends: {label} flop {min(distances):.1f} to {max(distances):.1f} um "
                      f"from its port")


def finish(code):
    # openroad -python prints a traceback for SystemExit, so leave directly
    sys.stdout.flush()
    os._exit(code)


def main():
    parser = argparse.ArgumentParser(description="Check a level's floorplan against its plan")
    parser.add_argument("level", choices=sorted(PLANS))
    parser.add_argument("database", help="placed or floorplanned .odb of the level")
    parser.add_argument("--chains", action="store_true", help="fail when the chains are not stitched")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    plan = PLANS[args.level]
    print(f"check_floorplan: {args.level} from {args.database}")
    if not os.path.exists(args.database):
        print(f"FAIL database: {args.database} not found")
        finish(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != args.level:
        print(f"FAIL database: holds {block.getName() if block else 'no block'}, not {args.level}")
        finish(1)

    checker = Checker()
    check_outline(checker, block, plan)
    check_utilization(checker, block, plan)
    check_macros(checker, db, block, plan, args.level)
    places = check_pins(checker, block, plan)
    check_layers(checker, block, plan, args.level, root, places)
    check_chains(checker, block, args.chains)

    if checker.failures:
        print(f"check_floorplan: {args.level} FAILED, {checker.failures} checks missed")
        finish(1)
    print(f"check_floorplan: {args.level} passed")
    finish(0)


if __name__ == "__main__":
    main()
