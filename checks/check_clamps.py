#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from collections import Counter, defaultdict

import netlist

# Clamp wrappers by instance prefix, with the value that each holds while the
# ring supply is off.
WRAPPERS = {"u_port_clamp": 0, "u_status_clamp": 0, "u_idle_clamp": 1}
RING_OUTPUTS = re.compile(r"^(req|presp)_out_(\w+)$")
MAX_ENABLE_REGISTERS = 10
MAX_CONE_CELLS = 400


def ring_partner(stop, pin, stops):
    """The stop and input pin that a ring output must drive, and nothing else."""
    base, _, bit = pin.partition("[")
    rail, field = RING_OUTPUTS.match(base).groups()
    neighbour = (stop + 1) % stops if rail == "req" else (stop - 1) % stops
    return f"u_stop{neighbour}", f"{rail}_in_{field}" + (f"[{bit}" if bit else "")


class Design:
    def __init__(self, connectivity, cells, stop_module):
        self.net = connectivity
        self.cells = cells
        self.stop_module = stop_module
        self.trees = {}

    def tree(self, cell, pin):
        key = (cell, pin)
        if key not in self.trees:
            self.trees[key] = netlist.parse_function(self.cells[cell].functions[pin])
        return self.trees[key]

    def input_port(self, net):
        for bit, direction in self.net.port_of.get(net, []):
            if direction == "input":
                return bit
        return None

    def cone_sources(self, net, found, seen, stop_outputs):
        """Registers and ports behind a net, through combinational cells."""
        if net in netlist.CONSTANTS or net in seen:
            return
        seen.add(net)
        if len(seen) > MAX_CONE_CELLS:
            raise ValueError("enable cone too large to evaluate")
        port = self.input_port(net)
        if port is not None:
            found.add(("port", port))
            return
        drivers = self.net.drivers.get(net, [])
        if len(drivers) != 1:
            found.add(("undriven" if not drivers else "contention", net))
            return
        name, pin = drivers[0]
        instance = self.net.instances[name]
        if instance.cell == self.stop_module:
            stop_outputs.add(f"{name}/{pin}")
            found.add(("stop", f"{name}/{pin}"))
            return
        cell = self.cells[instance.cell]
        if cell.sequential or pin not in cell.functions:
            found.add(("register", f"{name}/{pin}"))
            return
        for variable in netlist.variables(self.tree(instance.cell, pin)):
            self.cone_sources(self.net.net_of(name, variable), found, seen, stop_outputs)

    def value(self, net, given, memo):
        if net in netlist.CONSTANTS:
            return {"0": 0, "1": 1}.get(net)
        if net in memo:
            return memo[net]
        port = self.input_port(net)
        if port is not None:
            result = given.get(("port", port))
        else:
            drivers = self.net.drivers.get(net, [])
            result = None
            if len(drivers) == 1:
                name, pin = drivers[0]
                instance = self.net.instances[name]
                cell = self.cells.get(instance.cell)
                if instance.cell == self.stop_module:
                    result = given.get(("stop", f"{name}/{pin}"))
                elif cell is None or cell.sequential or pin not in cell.functions:
                    result = given.get(("register", f"{name}/{pin}"))
                else:
                    tree = self.tree(instance.cell, pin)
                    inputs = {v: self.value(self.net.net_of(name, v), given, memo) for v in netlist.variables(tree)}
                    result = netlist.evaluate(tree, inputs)
        memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="Clamps on every stop output that enters the top.")
    parser.add_argument("--netlist", required=True, help="the top's routed netlist")
    parser.add_argument("--stop-netlist", required=True, help="the stop's netlist, for its port directions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="snoop_ring")
    parser.add_argument("--stop-module", default="ring_stop")
    parser.add_argument("--stops", type=int, default=8)
    parser.add_argument("--show", type=int, default=12, help="faults listed of each kind")
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    modules = netlist.read_verilog([args.netlist, args.stop_netlist])
    if args.top not in modules or args.stop_module not in modules:
        print(f"CLAMPS FAIL: {args.top} or {args.stop_module} is not defined")
        return 1
    connectivity = netlist.Connectivity(modules[args.top], cells, modules)
    design = Design(connectivity, cells, args.stop_module)
    faults = defaultdict(list)
    if connectivity.unknown_cells:
        faults["cell without a model"].extend(sorted(connectivity.unknown_cells))

    # STOPS
    stops = {}
    for instance in modules[args.top].instances:
        if instance.cell == args.stop_module:
            match = re.match(r"^u_stop(\d+)$", instance.name)
            if not match:
                faults["stop instance named out of pattern"].append(instance.name)
                continue
            stops[int(match.group(1))] = instance
    if sorted(stops) != list(range(args.stops)):
        faults["stop instances"].append(f"found {sorted(stops)}, expected 0 to {args.stops - 1}")
    stop_names = {instance.name for instance in stops.values()}
    stop_outputs = [bit for bit, direction in modules[args.stop_module].port_bits() if direction == "output"]

    # OUTPUT NETS
    counts = Counter()
    origins = defaultdict(dict)           # stop -> output net -> stop pins

    def wrapper_kind(name, stop):
        """The clamp value of the wrapper of this stop that holds a cell, else None."""
        wrapper = name.split("/")[0]
        for prefix, value in WRAPPERS.items():
            if wrapper == f"{prefix}{stop}" and "/" in name:
                return value
        return None

    for stop, instance in sorted(stops.items()):
        for pin in stop_outputs:
            counts["stop output bits"] += 1
            where = f"{instance.name}/{pin}"
            net = connectivity.net_of(instance.name, pin)
            ring = RING_OUTPUTS.match(pin.partition("[")[0])
            if net is None:
                if ring:
                    faults["ring output unconnected"].append(where)
                else:
                    counts["outputs unconnected"] += 1
                continue
            if net in netlist.CONSTANTS:
                faults["stop output tied to a constant"].append(f"{where} = {net}")
                continue
            drivers = connectivity.drivers[net]
            if drivers != [(instance.name, pin)]:
                faults["stop output net with other drivers"].append(f"{where}: {drivers[:3]}")
            ports = connectivity.port_of.get(net, [])
            if ports:
                faults["stop output reaches a port directly"].append(f"{where} -> {ports[0][0]}")
            loads = connectivity.loads.get(net, [])

            if ring:
                counts["ring nets"] += 1
                expected = ring_partner(stop, pin, args.stops)
                if loads != [expected]:
                    faults["ring net with a top cell or a wrong load"].append(f"{where} -> {loads[:3]}, expected {expected}")
                else:
                    counts["ring nets clean"] += 1
                continue

            counts["clamped outputs checked"] += 1
            if not loads:
                counts["outputs unloaded"] += 1
                continue
            origins[stop][net] = {pin}
            good = True
            for load, load_pin in loads:
                if load in stop_names:
                    faults["stop output reaches another stop"].append(f"{where} -> {load}/{load_pin}")
                    good = False
                elif wrapper_kind(load, stop) is None:
                    faults["stop output reaches top logic outside its clamps"].append(
                        f"{where} -> {load}/{load_pin} ({connectivity.instances[load].cell})")
                    good = False
            counts["outputs into clamp wrappers"] += good

    # CLAMP WRAPPERS
    # A stop output may pass several cells of its own stop's clamp wrappers.
    # Every net that leaves a wrapper on such a path must be held when the
    # enable clamps, and must follow its stop output when released.
    enable_registers = {}
    for stop in sorted(origins):
        leaving = {}                      # net -> (stop output, clamp value)
        waiting = list(origins[stop].items())
        reached = {}
        visited = set()
        while waiting:
            net, pins = waiting.pop()
            if (net, frozenset(pins)) in visited:
                continue
            visited.add((net, frozenset(pins)))
            for load, load_pin in connectivity.loads.get(net, []):
                kind = wrapper_kind(load, stop)
                if kind is None:
                    continue
                cell = cells.get(connectivity.instances[load].cell)
                if cell is None or cell.sequential:
                    faults["stop output reaches a register in a clamp wrapper"].append(f"{load} on u_stop{stop}")
                    continue
                counts["wrapper cells on stop paths"] += load not in reached
                reached.setdefault(load, set()).update(pins)
                for output in cell.outputs:
                    out_net = connectivity.net_of(load, output)
                    if out_net is not None and out_net not in netlist.CONSTANTS:
                        waiting.append((out_net, set(reached[load])))
            outside = [l for l in connectivity.loads.get(net, []) if wrapper_kind(l[0], stop) is None]
            driver = connectivity.drivers.get(net, [(None, None)])[0][0]
            if driver in reached and (outside or net in connectivity.port_of):
                if len(pins) != 1:
                    faults["clamp output mixes stop outputs"].append(f"{net} on u_stop{stop}: {sorted(pins)[:3]}")
                    continue
                leaving[net] = (next(iter(pins)), wrapper_kind(driver, stop))
        counts["clamped nets leaving the wrappers"] += len(leaving)

        sources = set()
        for net, (pin, clamp) in leaving.items():
            found = set()
            others = set()
            design.cone_sources(net, found, set(), others)
            others.discard(f"u_stop{stop}/{pin}")
            if others:
                faults["clamp output depends on other stop outputs"].append(f"{net} from u_stop{stop}/{pin}: {sorted(others)[:3]}")
            sources |= found
        registers = sorted(name for kind, name in sources if kind == "register")
        loose = sorted(name for kind, name in sources if kind in ("undriven", "contention"))
        if loose:
            faults["clamp enable undriven or in contention"].append(f"u_stop{stop}: {loose[:3]}")
        enable_registers[stop] = registers
        if not leaving:
            continue
        if not registers:
            faults["clamp enable without a register"].append(f"u_stop{stop}")
            continue
        if len(registers) > MAX_ENABLE_REGISTERS:
            faults["clamp enable cone too wide to enumerate"].append(f"u_stop{stop}: {len(registers)} registers")
            continue

        def follows(net, pin, given):
            source = ("stop", f"u_stop{stop}/{pin}")
            return [design.value(net, {**given, source: data}, {}) for data in (0, 1)]

        polarity = {}
        for net, (pin, clamp) in leaving.items():
            low, high = follows(net, pin, {("port", "test_mode"): 1})
            if low is None or high is None or low == high:
                faults["clamp not released in test mode"].append(f"{net} from u_stop{stop}/{pin}: {low}/{high} for 0/1")
            else:
                polarity[net] = low
        counts["clamps released in test mode"] += len(polarity)

        isolating = releasing = False
        for state in itertools.product((0, 1), repeat=len(registers)):
            given = {("port", "test_mode"): 0, ("port", "scan_en"): 0}
            given.update({("register", name): value for name, value in zip(registers, state)})
            memo = {}
            clamped = all(design.value(net, given, memo) == clamp ^ polarity.get(net, 0)
                          for net, (pin, clamp) in leaving.items())
            passing = all(follows(net, pin, given) == [polarity.get(net, 0), 1 - polarity.get(net, 0)]
                          for net, (pin, clamp) in leaving.items())
            isolating |= clamped
            releasing |= passing
        if isolating:
            counts["stops isolated by their enable"] += 1
        else:
            faults["no enable state clamps every output of the stop"].append(
                f"u_stop{stop}: {len(leaving)} clamped nets behind {registers}")
        if not releasing:
            faults["no enable state releases every output of the stop"].append(f"u_stop{stop}")

    # REPORT
    for stop, names in sorted(enable_registers.items()):
        print(f"u_stop{stop}: clamp enable from {', '.join(names) or 'no register'}")
    for key in ("stop output bits", "ring nets", "ring nets clean", "clamped outputs checked",
                "outputs into clamp wrappers", "outputs unloaded", "outputs unconnected",
                "wrapper cells on stop paths", "clamped nets leaving the wrappers",
                "clamps released in test mode", "stops isolated by their enable"):
        print(f"{key:34s} {counts[key]}")
    total = 0
    for kind, items in faults.items():
        total += len(items)
        print(f"FAULT {kind}: {len(items)}")
        for item in items[:args.show]:
            print(f"    {item}")
    if total == 0 and counts["ring nets"] and counts["clamped nets leaving the wrappers"]:
        print("CLAMPS PASS")
        return 0
    print(f"CLAMPS FAIL: {total} faults")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"CLAMPS FAIL: {error}")
        sys.exit(1)
