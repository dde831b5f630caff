#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# TARGETS
# The specification's figures, held here because sign-off does not measure them.
STOP_UTILIZATION = 62.0           # at sizing
UTILIZATION_TOLERANCE = 0.5
SLVT_SHARE = 35.0                 # percent of cells, at each level
CHANNEL_UM = 10.0                 # plain channels and U-turns
STOP_SIGNAL_LAYER = 6
TOP_SIGNAL_LAYER = 7
STOP_SUPPLY_LAYER = 6
TOP_SUPPLY_LAYERS = ("M8", "M9")
TOP_SUPPLIES = ("VDD", "VDD_RING", "VSS")

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        self.failed += 0 if good else 1

    def figure(self, name, detail):
        print(f"INFO {name}: {detail}")


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 99


def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pin_layers": defaultdict(set), "signal_layers": defaultdict(set),
              "supply_layers": defaultdict(set), "supply_use": {}, "rows": []}
    section = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS" and section is None:
            design["dbu"] = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(w) for w in words if re.match(r"^-?\d+$", w)]
            design["die"] = numbers[:4]
        elif head == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = head
        elif head == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            if head == "-":
                current = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    design["components"][current] = {"master": words[2]}
            if section == "COMPONENTS":
                for i, word in enumerate(words):
                    if word in ("PLACED", "FIXED"):
                        design["components"][current]["place"] = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
            for i, word in enumerate(words[:-1]):
                if section == "PINS" and word == "LAYER":
                    design["pin_layers"][current].add(words[i + 1])
                elif section == "NETS" and word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    design["signal_layers"][current].add(words[i + 1])
                elif section == "SPECIALNETS" and word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    design["supply_layers"][current].add(words[i + 1])
                elif section == "SPECIALNETS" and word == "USE":
                    design["supply_use"][current] = words[i + 1]
    if "die" not in design:
        raise ValueError(f"{path} has no DIEAREA")
    return design


# An included settings file comes first, so that the including file's own
# lines override it, as in make.
def read_settings(path):
    text = open(path).read()
    settings = {}
    for included in re.findall(r"(?m)^include\s+(\S+)", text):
        settings.update(read_settings(included))
    settings.update({key: value for key, value in re.findall(r"\b(\w+)\s*[:?]?=\s*(\S+)", text)})
    return settings


def slvt_share(path):
    counts = defaultdict(int)
    for match in re.finditer(r"(?m)^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", open(path).read()):
        if not NOT_COUNTED.match(match.group(1)):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if not total:
        raise ValueError(f"{path} holds no kit cells")
    return 100.0 * counts["SL"] / total, counts["SL"], total


def utilization(design, sizes):
    dbu = design["dbu"]
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows")
    height = sizes["TAPCELL_ASAP7_75t_R"][1]
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[3] for r in rows)
    y1 = max(r[1] for r in rows) + round(height * dbu)
    core = (x1 - x0) * (y1 - y0) / dbu ** 2
    area = 0.0
    for component in design["components"].values():
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        if component["master"] not in sizes:
            raise ValueError(f"no LEF for {component['master']}")
        width, tall = sizes[component["master"]]
        area += width * tall
    return 100.0 * area / core, core


def channels(design, sizes, stop_master, report):
    dbu = design["dbu"]
    die_x0, _, die_x1, _ = design["die"]
    width = sizes[stop_master][0]
    rows = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] == stop_master:
            if "place" not in component:
                report.check("channels", False, f"{name} is not placed")
                return
            x, y, orient = component["place"]
            rows[y].append((x / dbu, name))
    if sum(len(row) for row in rows.values()) != 8 or len(rows) != 2:
        report.check("channels", False, f"expected eight stops in two rows, found {dict(rows)}")
        return
    west = []
    east = []
    for y, row in sorted(rows.items()):
        row.sort()
        names = " ".join(name for _, name in row)
        gaps = [b[0] - (a[0] + width) for a, b in zip(row, row[1:])]
        report.check(f"channels in the row at y {y / dbu:g}", all(0 <= gap <= CHANNEL_UM for gap in gaps),
                     f"{names}: {', '.join(f'{gap:.3f}' for gap in gaps)} um, at most {CHANNEL_UM:g}")
        west.append(row[0][0] - die_x0 / dbu)
        east.append(die_x1 / dbu - (row[-1][0] + width))
    for side, gaps in (("west", west), ("east", east)):
        report.check(f"{side} U-turn channel", all(0 <= gap <= CHANNEL_UM for gap in gaps),
                     f"{max(gaps):.3f} um from the die edge to the end stops, at most {CHANNEL_UM:g}")


def layers(level, design, signal_top, report, supply_top=None, supply_layers=(), supplies=()):
    signal = set().union(*design["signal_layers"].values()) if design["signal_layers"] else set()
    pins = set()
    for name, used in design["pin_layers"].items():
        if name not in design["supply_use"]:
            pins |= used
    highest = max((layer_number(layer) for layer in signal | pins), default=0)
    routed = "routed" if signal else "not routed yet"
    report.check(f"{level} signal layers", highest <= signal_top,
                 f"{routed}, wires and pins up to M{highest}, allowed M1 to M{signal_top}")
    supply = set().union(*design["supply_layers"].values()) if design["supply_layers"] else set()
    if supply_top is not None:
        top = max((layer_number(layer) for layer in supply), default=0)
        report.check(f"{level} supply layers", top <= supply_top, f"supply wires up to M{top}, allowed M{supply_top}")
    for layer in supply_layers:
        nets = sorted(net for net, used in design["supply_layers"].items() if layer in used)
        others = [net for net in nets if design["supply_use"].get(net) not in ("POWER", "GROUND")]
        missing = [net for net in supplies if net not in nets]
        report.check(f"{level} {layer}", not others and not missing and not (signal & {layer}),
                     f"carries {', '.join(nets) or 'nothing'}; signal nets {'on it' if signal & {layer} else 'none'}"
                     + (f"; missing {', '.join(missing)}" if missing else ""))


def labelled(values):
    result = []
    for value in values:
        label, _, path = value.rpartition("=")
        result.append((label or path, path))
    return result


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that sign-off does not measure.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and stop LEF files")
    parser.add_argument("--stop-master", default="ring_stop")
    parser.add_argument("--stop-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--stop-floorplan", required=True, help="the stop floorplan stage's report")
    parser.add_argument("--stop-def", nargs="+", required=True, help="LABEL=DEF of the stop, placed first")
    parser.add_argument("--top-def", nargs="+", required=True, help="LABEL=DEF of the top, routed last")
    parser.add_argument("--stop-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    args = parser.parse_args()

    report = Report()
    sizes = read_lef(args.lef)

    # UTILIZATION OF THE STOP
    stop_settings = read_settings(args.stop_settings)
    setting = float(stop_settings.get("CORE_UTILIZATION", "nan"))
    figures = dict(line.split()[:2] for line in open(args.stop_floorplan) if len(line.split()) >= 2)
    sizing = float(figures["sizing_utilization_pct"])
    report.check("stop utilization at sizing", setting == STOP_UTILIZATION
                 and abs(sizing - STOP_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"CORE_UTILIZATION {setting:g}, {sizing:.2f}% of the core by the scan netlist, "
                 f"target {STOP_UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g}")
    stop_designs = []
    for label, path in labelled(args.stop_def):
        design = read_def(path)
        stop_designs.append((label, design))
        value, core = utilization(design, sizes)
        report.figure(f"stop utilization {label}", f"{value:.1f}% of {core:.0f} um2, fill and decap aside ({path})")

    # THRESHOLD MIX
    for level, path in (("stop", args.stop_netlist), ("top", args.top_netlist)):
        share, slvt, total = slvt_share(path)
        report.check(f"{level} SLVT share", share <= SLVT_SHARE,
                     f"{slvt} of {total} cells, {share:.1f}%, at most {SLVT_SHARE:g}% ({path})")

    # CHANNELS
    top_designs = [(label, read_def(path)) for label, path in labelled(args.top_def)]
    channels(top_designs[-1][1], sizes, args.stop_master, report)

    # LAYERS
    top_settings = read_settings(args.top_settings)
    for level, settings, limit in (("stop", stop_settings, STOP_SIGNAL_LAYER), ("top", top_settings, TOP_SIGNAL_LAYER)):
        value = settings.get("MAX_ROUTING_LAYER", "none")
        report.check(f"{level} routing setting", layer_number(value) <= limit, f"MAX_ROUTING_LAYER {value}, allowed M{limit}")
    for label, design in stop_designs:
        layers(f"stop {label}", design, STOP_SIGNAL_LAYER, report, supply_top=STOP_SUPPLY_LAYER)
    for label, design in top_designs:
        layers(f"top {label}", design, TOP_SIGNAL_LAYER, report, supply_layers=TOP_SUPPLY_LAYERS, supplies=TOP_SUPPLIES)

    print(f"TARGETS {'PASS' if not report.failed else 'FAIL'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"TARGETS FAIL: {error}")
        sys.exit(1)
