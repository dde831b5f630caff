#!/usr/bin/env python3
"""Holds a placed tile and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# TARGETS
# Utilization counts the synthesized cells with scan flops over the core; the
# placed figure adds taps, port buffers and repair, and may exceed it by up to
# PLACED_GROWTH points. Aspect is the die's width over its height.
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 0.5
PLACED_GROWTH = 7.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
TOP_LAYER = 6
CHAINS = 4

EDGES = [
    (r"^(req_in|presp_out)_", "west"),
    (r"^(req_out|presp_in)_", "east"),
    (r"^agt_", "north"),
    (r".", "south"),
]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                pin = None
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[name]["outputs"].add(pin)
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement.split())
                statement = ""
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        status = next((w for w in words if w in ("PLACED", "FIXED")), None)
        place = words.index(status) if status else None
        location = (int(words[place + 2]), int(words[place + 3])) if status else None
        design["components"][name] = {"master": words[2], "location": location}
    elif section == "PINS":
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED")), None)
        location = (int(words[place + 2]), int(words[place + 3])) if place else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        net = unescape(words[words.index("NET") + 1]) if "NET" in words else name
        design["pins"][name] = {"layers": layers, "location": location, "use": use,
                                "direction": direction, "net": net}
    elif section == "NETS":
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][name] = [(unescape(a), unescape(b)) for a, b in members]
    elif section == "SPECIALNETS":
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                design["special_layers"].add(words[i + 1])


def layer_level(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 99


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        self.failed += 0 if good else 1


def port_order(netlist, top):
    text = open(netlist).read(200000)
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\(([^)]*)\)", text).group(1)
    return {port.strip(): rank for rank, port in enumerate(header.replace("\n", " ").split(","))}


def split_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_settings(report, settings):
    utilization = float(settings.get("CORE_UTILIZATION", "nan"))
    report.check("setting utilization", utilization == UTILIZATION, f"CORE_UTILIZATION {utilization:g}, target {UTILIZATION:g}")
    ratio = float(settings.get("DIE_ASPECT_RATIO", "nan"))
    report.check("setting aspect", abs(ratio * ASPECT - 1) < 1e-9, f"DIE_ASPECT_RATIO {ratio:g}, target {1 / ASPECT:g}")
    for key in ("MAX_ROUTING_LAYER", "PDN_TOP_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        value = settings.get(key, "none")
        report.check(f"setting {key.lower()}", layer_level(value) <= TOP_LAYER, f"{value}, top layer M{TOP_LAYER}")
    chains = settings.get("SCAN_CHAINS", "none")
    report.check("setting chains", chains == str(CHAINS), f"SCAN_CHAINS {chains}, target {CHAINS}")


def check_outline(report, design, masters):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    report.check("die aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"{(die_x1 - die_x0) / dbu:.2f} x {(die_y1 - die_y0) / dbu:.2f} um, {aspect:.3f} against {ASPECT:g} +-{ASPECT_TOLERANCE:.0%}")

    site_width, row_height = masters["TAPCELL_ASAP7_75t_R"]["size"][0] / 2, masters["TAPCELL_ASAP7_75t_R"]["size"][1]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[3] for r in design["rows"]),
            max(r[1] for r in design["rows"]) + round(row_height * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    outside = []
    blocks = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        width, height = master["size"]
        cell_area += width * height
        if master["class"].startswith("BLOCK"):
            blocks.append(name)
        x, y = component["location"]
        if x < core[0] or y < core[1] or x + width * dbu > core[2] + 1 or y + height * dbu > core[3] + 1:
            outside.append(name)
    utilization = 100 * cell_area / core_area
    report.check("placed utilization", UTILIZATION <= utilization <= UTILIZATION + PLACED_GROWTH,
                 f"{utilization:.1f}% of {core_area:.0f} um2, allowed {UTILIZATION:g} to {UTILIZATION + PLACED_GROWTH:g}%")
    report.check("keep-out", not outside, f"{len(outside)} cells outside the core, which keeps a {core[0] / dbu:g} um margin to the die edge")
    report.check("macros", not blocks, f"{len(blocks)} macros; the tile has none, so no orientation applies")
    return core


def check_sizing(report, floorplan):
    if floorplan is None:
        return
    figures = dict(line.split() for line in open(floorplan) if line.strip())
    sizing = float(figures["sizing_utilization_pct"])
    report.check("sizing utilization", abs(sizing - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{sizing:.2f}% of the core by the scan netlist, target {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g}")


def check_pins(report, design, ranks):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    by_edge = defaultdict(list)
    wrong = []
    layers = set()
    for name, pin in design["pins"].items():
        layers.update(pin["layers"])
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, bit = split_bit(name)
        edge = next(side for pattern, side in EDGES if re.match(pattern, base))
        x, y = pin["location"]
        found = {"west": x <= die_x0 + 200, "east": x >= die_x1 - 200,
                 "south": y <= die_y0 + 200, "north": y >= die_y1 - 200}
        if not found[edge]:
            wrong.append(name)
        by_edge[edge].append((ranks.get(base, -1), bit, name, x, y))
    report.check("pin sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:5]}")

    top = max(layer_level(layer) for layer in layers)
    report.check("pin layers", top <= TOP_LAYER, f"highest pin layer M{top}")
    supply = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check("supply pins", supply == {f"M{TOP_LAYER}"}, f"on {sorted(supply)}")

    east = {entry[2]: entry[4] for entry in by_edge["east"]}
    unpaired = []
    for rank, bit, name, x, y in by_edge["west"]:
        partner = name.replace("req_in_", "req_out_").replace("presp_out_", "presp_in_")
        if east.get(partner) != y:
            unpaired.append(name)
    report.check("ring pins mirrored", not unpaired and len(east) == len(by_edge["west"]),
                 f"{len(by_edge['west'])} west, {len(east)} east, {len(unpaired)} without a partner at the same height")

    for edge in ("north", "south"):
        pins = [entry for entry in sorted(by_edge[edge]) if entry[2] != "clk"]
        out_of_order = sum(1 for a, b in zip(pins, pins[1:]) if a[3] >= b[3])
        report.check(f"{edge} pin order", out_of_order == 0, f"{len(pins)} pins, {out_of_order} out of port order")


def check_layers(report, design):
    top = max(layer_level(layer) for layer in design["special_layers"] if layer.startswith("M"))
    report.check("grid layers", top <= TOP_LAYER, f"supply wires up to M{top}")


def check_chains(report, design, masters):
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "OUTPUT":
                    loads[net].append(("PIN", pin))
                continue
            pins_of[inst][pin] = net
            if pin not in masters[design["components"][inst]["master"]]["outputs"]:
                loads[net].append((inst, pin))
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain_flops = [name for name, c in design["components"].items() if re.match(r"^DFF", c["master"])]

    def next_stage(net):
        # The next scan input or scan output behind buffers and inverters.
        found = []
        waiting = [net]
        while waiting:
            current = waiting.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif inst in scan_flops and pin == "SI":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(design["components"][inst]["master"]):
                    waiting.extend(n for p, n in pins_of[inst].items() if p in masters[design["components"][inst]["master"]]["outputs"])
        return found

    lengths = []
    seen = set()
    faults = []
    for chain in range(CHAINS + 1):
        start = f"scan_in[{chain}]"
        if start not in design["pins"]:
            break
        length = 0
        stage = next_stage(design["pins"][start]["net"])
        while len(stage) == 1 and stage[0][0] != "PIN" and stage[0][0] not in seen:
            flop = stage[0][0]
            seen.add(flop)
            length += 1
            stage = next_stage(pins_of[flop].get("QN"))
        if stage != [("PIN", f"scan_out[{chain}]")]:
            faults.append(f"chain {chain} ends at {stage[:2]}")
        lengths.append(length)
    report.check("chains", len(lengths) == CHAINS and not faults,
                 f"{len(lengths)} chains from scan_in to scan_out, target {CHAINS} {faults[:2]}")
    report.check("chain cover", len(seen) == len(scan_flops) and not plain_flops,
                 f"{len(seen)} of {len(scan_flops)} scan flops on chains, {len(plain_flops)} flops without scan")
    # Shift takes as many cycles as the longest chain, so balance means that no chain is longer
    # than the flops shared out evenly.
    if lengths:
        shortest_possible = -(-len(seen) // CHAINS)
        report.check("chain balance", max(lengths) <= shortest_possible,
                     f"lengths {lengths}, longest allowed {shortest_possible}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the tile")
    parser.add_argument("--config", required=True, help="the flow's settings (make include)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the port order")
    parser.add_argument("--floorplan", help="the floorplan stage's report")
    parser.add_argument("--top", default="ring_stop")
    args = parser.parse_args()

    report = Report()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    check_settings(report, read_settings(args.config))
    check_sizing(report, args.floorplan)
    check_outline(report, design, masters)
    check_pins(report, design, port_order(args.netlist, args.top))
    check_layers(report, design)
    check_chains(report, design, masters)
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
