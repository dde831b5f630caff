#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFF)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REPAIR = re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|fanout|gain|clone)")
NUMBER = re.compile(r"(\d+)$")

# Both rails are merged in the module table.
RAIL = re.compile(r"^g_rail\[\d+\]\.u_rail\.")


class InputError(Exception):
    pass


# READERS

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_power(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: not an instance power table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    ports, instances = {}, {}
    modules = 0
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split(" ", 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(\w+) (?:\[(\d+):(\d+)\] )?(\\\S+|[\w$]+)", statement)
            if not match:
                raise InputError(f"{path}: unparsed declaration: {statement[:80]}")
            direction, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if keyword == "wire":
            continue
        match = re.fullmatch(r"([\w$]+) (\\\S+|[\w$]+) ?\((.*)\)", statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for connection in re.split(r",(?= ?\.)", body):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.fullmatch(r"\.(\w+) ?\( ?(\\\S+ |[^()\s]*) ?\)", connection)
            if not pin:
                raise InputError(f"{path}: unparsed connection of {name}: {connection[:80]}")
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, expected one flat module")
    return ports, instances


def read_activity(path):
    density = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            density[match.group(1).replace("\\", "")] = float(match.group(2))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not density:
        raise InputError(f"{path}: no activities")
    return density


def read_port_loads(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    loads = [(entry["name"], entry["load_ff"]) for entry in settings.get("timing", {}).get("port", []) if "load_ff" in entry]
    if not loads:
        raise InputError(f"{path}: no port loads in [[timing.port]]")
    return loads


LOG_COUNTS = [
    ("port", re.compile(r"Inserted (\d+) \S+ (?:input|output) buffers")),
    ("drc", re.compile(r"Inserted (\d+) buffers in \d+ nets")),
    ("setup", re.compile(r"Inserted (\d+) buffers\.")),
    ("removed", re.compile(r"Removed (\d+) buffers")),
    ("hold", re.compile(r"Inserted (\d+) hold buffers")),
    ("resized", re.compile(r"Resized (\d+) instances")),
    ("vt", re.compile(r"Resized \d+ instances: .* (\d+) VT")),
    ("rebuilt", re.compile(r"Rebuilt (\d+) cones")),
    ("port", re.compile(r"inputs buffered again: (\d+)")),
]
GPL_AREA = re.compile(r"Timing-driven: repair_design delta area: ([\d.]+) um\^2")
TABLE_ROW = re.compile(r"^\s+0 \|(.*)$")


def read_logs(folder):
    stages = {}
    logs = sorted(Path(folder).glob("*.log"))
    if not logs:
        raise InputError(f"{folder}: no logs")
    for log in logs:
        stage = re.sub(r"^\d+_", "", log.stem)
        if stage not in ("place", "cts", "grt"):
            continue
        counts = Counter()
        starts = []
        for line in read_text(log).splitlines():
            for key, pattern in LOG_COUNTS:
                match = pattern.search(line)
                if match:
                    counts[key] += int(match.group(1))
            match = GPL_AREA.search(line)
            if match:
                counts["gpl_area"] += float(match.group(1))
            match = TABLE_ROW.match(line)
            if match:
                columns = [column.strip() for column in match.group(1).split("|")]
                # setup tables have ten columns after the iteration, hold tables seven
                if len(columns) == 10:
                    starts.append(("setup", float(columns[6])))
                elif len(columns) == 7:
                    starts.append(("hold", float(columns[4])))
        stages[stage] = (counts, starts)
    for stage in ("place", "cts", "grt"):
        if stage not in stages:
            raise InputError(f"{folder}: no log of the {stage} stage")
    return stages


# CLASSIFICATION

class Layout:
    def __init__(self, label, power, netlist, synth, placed=None, activity=None, logs=None):
        self.label = label
        self.power = read_power(power)
        self.ports, self.instances = read_netlist(netlist)
        self.synth_names = set(read_netlist(synth)[1])
        self.placed = set(read_netlist(placed)[1]) if placed else None
        self.activity = read_activity(activity) if activity else None
        self.logs = read_logs(logs) if logs else None

        only_netlist = set(self.instances) - set(self.power)
        only_power = set(self.power) - set(self.instances)
        if only_netlist or only_power:
            sample = sorted(only_netlist | only_power)[:3]
            raise InputError(f"{label}: netlist and power table disagree on {len(only_netlist) + len(only_power)} instances, e.g. {sample}")

        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        self.flops = [name for name, (cell, _) in self.instances.items() if FLOP.match(cell)]
        if not self.flops:
            raise InputError(f"{label}: no flop in the netlist")
        self.classify()

    def trace_clock(self, net, tree):
        path = []
        while net in self.driver:
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            if cell.startswith("ICG"):
                tree.update((buffer, "gated") for buffer in path)
                return name
            if not re.match(r"^(BUF|INV|CKINV|HB)", cell) or "A" not in pins:
                raise InputError(f"{self.label}: clock of a flop passes {name} ({cell})")
            path.append(name)
            net = pins["A"]
        tree.update((buffer, tree.get(buffer, "main")) for buffer in path)
        return None

    def classify(self):
        self.group = {}
        self.gate_of = {}
        tree = {}
        for flop in self.flops:
            gate = self.trace_clock(self.instances[flop][1].get("CLK"), tree)
            self.gate_of[flop] = gate
            self.group[flop] = "flops, gated" if gate else "flops, free"
        for name, (cell, pins) in self.instances.items():
            if cell.startswith("ICG"):
                self.group[name] = "clock gates"
                self.trace_clock(pins.get("CLK"), tree)
        for name, part in tree.items():
            self.group[name] = "clock tree, below gates" if part == "gated" else "clock tree, main"

        first_port_buffer = min((int(NUMBER.search(name).group(1)) for name in self.instances
                                 if re.match(r"^(input|output)\d+$", name)), default=None)
        for name, (cell, pins) in self.instances.items():
            if name in self.group:
                continue
            if FILL.match(cell):
                group = "fill and taps"
            elif re.match(r"^input\d+$", name) or name.startswith("port_buffer"):
                group = "port buffers, input"
            elif re.match(r"^output\d+$", name):
                group = "port buffers, output"
            elif name.startswith("hold"):
                group = "hold, " + self.hold_paths(name)
            elif REPAIR.match(name):
                group = "repair, " + self.repair_stage(name, first_port_buffer)
            elif name.startswith("remap"):
                group = "logic rebuilt by setup repair"
            elif name in self.synth_names:
                match = VT.search(cell)
                group = "logic, " + (match.group(1) if match else "other")
            else:
                group = "other"
            self.group[name] = group

    def repair_stage(self, name, first_port_buffer):
        kind = "design rules" if name.startswith(("load_slew", "max_cap", "fanout")) else "setup"
        if self.placed is None:
            return kind
        if name not in self.placed:
            return kind + " after the tree"
        number = NUMBER.search(name)
        # The flow numbers new cells in order, and the port buffers are the
        # first cells after global placement, so lower numbers come from the
        # design-rule repair inside timing-driven global placement.
        if kind == "setup" and first_port_buffer and number and int(number.group(1)) < first_port_buffer:
            return "global placement"
        return kind + " at placement"

    def hold_paths(self, name):
        ends = set()
        pending = [self.instances[name][1].get("Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if net in self.ports:
                ends.add("scan" if net.startswith("scan_out") else "func")
            for load, pin in self.loads.get(net, []):
                cell, pins = self.instances[load]
                if load.startswith("hold"):
                    pending.append(pins.get("Y"))
                elif pin == "SI" and FLOP.match(cell):
                    ends.add("scan")
                else:
                    ends.add("func")
        if ends == {"scan"}:
            return "shift paths"
        if ends == {"func"}:
            return "func paths"
        if not ends:
            return "no load"
        return "both"

    # FIGURES

    def total(self, names):
        sums = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            for index, value in enumerate(self.power[name][1:]):
                sums[index] += value * 1e3
        return len(names), sums

    def members(self, prefix):
        return [name for name, group in self.group.items() if group == prefix or group.startswith(prefix + ",")]

    def port_load_power(self, port_loads, vdd):
        # switching of the port loads alone, in mW
        if self.activity is None:
            return None
        total = 0.0
        for name in self.members("port buffers, output"):
            net = self.instances[name][1].get("Y")
            if net not in self.ports:
                continue
            load_ff = 0.0
            for pattern, value in port_loads:
                if fnmatch.fnmatchcase(net, pattern):
                    load_ff = value
            total += 0.5 * load_ff * 1e-15 * vdd * vdd * self.activity.get(net, 0.0) * 1e3
        return total

    def free_modules(self):
        modules = defaultdict(list)
        for flop in self.members("flops, free"):
            inner = RAIL.sub("", flop)
            path = inner.rsplit(".", 1)
            if len(path) == 2:
                module = re.sub(r"\[\d+\]", "[*]", path[0])
            else:
                module = "(rail)" if inner != flop else "(top)"
            modules[module].append(flop)
        return modules

    def flop_clock_basis(self):
        if self.activity is None:
            return None
        basis = {}
        for group in ("flops, free", "flops, gated"):
            idle = [flop for flop in self.members(group)
                    if self.activity.get(flop + ".QN", 1) == 0 and self.activity.get(flop + ".D", 1) == 0]
            clocks = [self.activity.get(flop + ".CLK", 0.0) for flop in self.members(group)]
            basis[group] = (len(idle), statistics.median(self.power[flop][1] * 1e6 for flop in idle) if idle else None,
                            statistics.median(clocks) / 1e9 if clocks else None)
        return basis


# TABLES

def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def emit(title, header, rows, style):
    if style == "csv":
        writer = csv.writer(sys.stdout)
        writer.writerow([title])
        writer.writerow(header)
        writer.writerows(rows)
        sys.stdout.write("\n")
    else:
        print(title)
        print("-" * len(title))
        print()
        print(rst_table(header, rows))
        print()


def mw(value):
    return "--" if value is None else f"{value:.3f}"


CAUSES = [
    "flops, gated", "flops, free", "clock gates", "clock tree, main", "clock tree, below gates",
    "logic, R", "logic, L", "logic, SL", "logic, other", "logic rebuilt by setup repair",
    "port buffers, input", "port buffers, output",
    "repair, global placement", "repair, setup at placement", "repair, setup after the tree",
    "repair, design rules at placement", "repair, design rules after the tree", "repair, setup", "repair, design rules",
    "hold, shift paths", "hold, func paths", "hold, both", "hold, no load", "other",
]


def main(argv):
    groups, current = [[]], 0
    for token in argv:
        if token == "--layout":
            groups.append([])
            current += 1
        groups[current].append(token)
    common = argparse.ArgumentParser(description="Tile power and cells by cause, from the sign-off power table and the netlists.")
    common.add_argument("--signoff", help="sign-off settings with [[timing.port]] load_ff")
    common.add_argument("--vdd", type=float, default=0.7, help="supply of the power corner (V)")
    common.add_argument("--report", help="sign-off report.json of the first layout, to check the total against")
    common.add_argument("--format", choices=("rst", "csv"), default="rst")
    per_layout = argparse.ArgumentParser(prog="--layout")
    per_layout.add_argument("--layout", required=True, help="label of the layout, e.g. 1.0")
    per_layout.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    per_layout.add_argument("--netlist", required=True, help="final netlist")
    per_layout.add_argument("--synth", required=True, help="synthesis netlist")
    per_layout.add_argument("--placed", help="netlist after placement, to date the repair buffers")
    per_layout.add_argument("--activity", help="activity annotation of the power check")
    per_layout.add_argument("--logs", help="folder of the flow logs")
    options = common.parse_args(groups[0])
    if len(groups) < 2 or len(groups) > 3:
        common.error("give one or two --layout groups")
    layouts = []
    try:
        port_loads = read_port_loads(options.signoff) if options.signoff else None
        for group in groups[1:]:
            spec = per_layout.parse_args(group)
            layouts.append(Layout(spec.layout, spec.power, spec.netlist, spec.synth, spec.placed, spec.activity, spec.logs))
        if options.report:
            try:
                figures = json.loads(read_text(options.report))["figures"]
                reported = figures["power_mw"]
            except (ValueError, KeyError, TypeError):
                raise InputError(f"{options.report}: no figures.power_mw")
            summed = sum(row[4] for row in layouts[0].power.values()) * 1e3
            if abs(summed - reported) > 1e-3 * reported:
                raise InputError(f"instance power sums to {summed:.3f} mW, the report gives {reported:.3f} mW")
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    style = options.format
    labels = [layout.label for layout in layouts]

    # CAUSES
    header = ["cause"]
    for label in labels:
        header += [f"{label} cells", f"{label} mW", f"{label} int", f"{label} sw", f"{label} leak"]
    rows = []
    present = set()
    for layout in layouts:
        present.update(layout.group.values())
    for cause in CAUSES + sorted(present - set(CAUSES) - {"fill and taps"}):
        if cause not in present:
            continue
        row = [cause]
        for layout in layouts:
            count, sums = layout.total([name for name, group in layout.group.items() if group == cause])
            row += [count, *(mw(value) for value in (sums[3], sums[0], sums[1], sums[2]))]
        rows.append(row)
    row = ["placed cells"]
    for layout in layouts:
        count, sums = layout.total([name for name, group in layout.group.items() if group != "fill and taps"])
        row += [count, *(mw(value) for value in (sums[3], sums[0], sums[1], sums[2]))]
    rows.append(row)
    row = ["fill and taps"]
    for layout in layouts:
        count, sums = layout.total(layout.members("fill and taps"))
        row += [count, mw(sums[3]), "", "", ""]
    rows.append(row)
    emit("Power by cause", header, rows, style)

    # OUTPUT PORT LOADS
    if port_loads:
        header = ["output port buffers"] + labels
        switching = [mw(layout.total(layout.members("port buffers, output"))[1][1]) for layout in layouts]
        loads = [layout.port_load_power(port_loads, options.vdd) for layout in layouts]
        rest = [mw(None if load is None else layout.total(layout.members("port buffers, output"))[1][1] - load)
                for layout, load in zip(layouts, loads)]
        emit("Switching power of the output port buffers (mW)", header,
             [["switching, all", *switching], ["of it, the port loads", *(mw(load) for load in loads)],
              ["of it, wires and the rest", *rest]], style)

    # FREE FLOPS BY MODULE
    modules = defaultdict(dict)
    for layout in layouts:
        for module, flops in layout.free_modules().items():
            enabled = sum(1 for flop in flops if re.search(r"\$_S?DFFE", flop))
            count, sums = layout.total(flops)
            modules[module][layout.label] = (count, enabled, sums[3], sums[0])
    header = ["module"]
    for label in labels:
        header += [f"{label} flops", f"{label} with enable", f"{label} mW", f"{label} int"]
    rows = []
    for module in sorted(modules, key=lambda module: -max(entry[0] for entry in modules[module].values())):
        row = [module]
        for label in labels:
            count, enabled, total, internal = modules[module].get(label, (0, 0, 0.0, 0.0))
            row += [count, enabled, mw(total), mw(internal)]
        rows.append(row)
    emit("Flops clocked free, by module", header, rows, style)

    # CLOCK POWER PER FLOP
    if all(layout.activity for layout in layouts):
        header = ["flops"]
        for label in labels:
            header += [f"{label} idle flops", f"{label} uW each", f"{label} clock toggles/ns"]
        rows = []
        bases = [layout.flop_clock_basis() for layout in layouts]
        for group in ("flops, free", "flops, gated"):
            row = [group]
            for basis in bases:
                idle, median, clock = basis[group]
                row += [idle, "--" if median is None else f"{median:.3f}", "--" if clock is None else f"{clock:.3f}"]
            rows.append(row)
        emit("Internal power of flops whose data never moves (median)", header, rows, style)

    # VT CLASSES
    header = ["Vt"]
    for label in labels:
        header += [f"{label} cells", f"{label} share", f"{label} mW", f"{label} share", f"{label} leak"]
    rows = []
    for vt in ("R", "L", "SL"):
        row = [{"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]]
        for layout in layouts:
            placed = [name for name, group in layout.group.items() if group != "fill and taps"]
            chosen = [name for name in placed if (VT.search(layout.instances[name][0]) or [None, None])[1] == vt]
            count, sums = layout.total(chosen)
            all_count, all_sums = layout.total(placed)
            row += [count, f"{100 * count / all_count:.1f}%", mw(sums[3]), f"{100 * sums[3] / all_sums[3]:.1f}%", mw(sums[2])]
        rows.append(row)
    emit("Threshold classes over the placed cells", header, rows, style)

    # REPAIR STEPS FROM THE LOGS
    if all(layout.logs for layout in layouts):
        steps = [("port", "port buffers inserted"), ("drc", "design-rule buffers inserted"),
                 ("gpl_area", "timing-driven placement repair (um2)"),
                 ("setup", "setup buffers inserted"), ("removed", "buffers removed"),
                 ("rebuilt", "logic cones rebuilt"), ("resized", "cells resized"), ("vt", "of them, Vt swaps"),
                 ("hold", "hold buffers inserted")]
        header = ["step"]
        for label in labels:
            header += [f"{label} {stage}" for stage in ("place", "cts", "grt")]
        rows = []
        for key, text in steps:
            row = [text]
            for layout in layouts:
                row += [f"{layout.logs[stage][0][key]:g}" for stage in ("place", "cts", "grt")]
            rows.append(row)
        for kind in ("setup", "hold"):
            row = [f"worst {kind} slack at the start of each repair (ps)"]
            for layout in layouts:
                row += [" ".join(f"{value:g}" for what, value in layout.logs[stage][1] if what == kind) or "--"
                        for stage in ("place", "cts", "grt")]
            rows.append(row)
        row = ["hold cells in the final netlist"]
        for layout in layouts:
            row += [len(layout.members("hold")), "", ""]
        rows.append(row)
        emit("Repair steps in the flow logs", header, rows, style)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
