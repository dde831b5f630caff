#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import netlist

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(bit, module):
    """A net bit as it must be written in the netlist."""
    if bit in netlist.CONSTANTS:
        return f"1'b{bit}"
    base, _, index = bit.partition("[")
    if index and module.width_of(base) is not None:
        return bit if SIMPLE_NAME.match(base) else f"\\{base} [{index}"
    return bit if SIMPLE_NAME.match(bit) else f"\\{bit} "


class Text:
    """The netlist as text, edited one instance statement at a time."""

    def __init__(self, path):
        self.text = open(path).read()
        self.extra = []

    def statement(self, name):
        escaped = re.escape(name)
        pattern = re.compile(r"(?m)^\s*[A-Za-z_]\w*\s+(?:\\" + escaped + r" |" + escaped + r")\s*\(")
        matches = list(pattern.finditer(self.text))
        if len(matches) != 1:
            raise ValueError(f"instance {name} found {len(matches)} times")
        start = matches[0].start()
        end = self.text.index(";", matches[0].end())
        return start, end

    def connect(self, instance, pin, value):
        start, end = self.statement(instance)
        body = self.text[start:end]
        match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
        if not match:
            raise ValueError(f"{instance} has no pin {pin}")
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        body = body[:match.end()] + value + body[position - 1:]
        self.text = self.text[:start] + body + self.text[end:]

    def write(self, path, module_name):
        text = self.text
        if self.extra:
            pattern = re.compile(r"(?s)(module\s+" + re.escape(module_name) + r"\b.*?)(\bendmodule\b)")
            text = pattern.sub(lambda m: m.group(1) + "".join(self.extra) + m.group(2), text, count=1)
        with open(path, "w") as out:
            out.write(text)


def pick(connectivity, pattern, pin):
    names = sorted(name for name, instance in connectivity.instances.items()
                   if fnmatch.fnmatchcase(name, pattern) and pin in instance.pins)
    if not names:
        raise ValueError(f"no instance matches {pattern} with a pin {pin}")
    return names[0]


def leaving_net(connectivity, start, wrapper):
    """The first net on the path from a stop output that leaves its clamp wrapper."""
    waiting = [start]
    seen = set()
    while waiting:
        net = waiting.pop(0)
        if net in seen:
            continue
        seen.add(net)
        loads = connectivity.loads.get(net, [])
        if net != start and (net in connectivity.port_of or any(not name.startswith(wrapper + "/") for name, _ in loads)):
            return net
        for name, pin in loads:
            if name.startswith(wrapper + "/"):
                waiting.extend(connectivity.driven[name])
    raise ValueError(f"no net leaves {wrapper} behind {start}")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with the edits of a test case.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", required=True, help="the module that the edits change")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--more", nargs="*", default=[], help="netlists that define the module's sub-blocks")
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    modules = netlist.read_verilog([args.netlist] + args.more)
    if args.module not in modules:
        print(f"EDIT FAIL: {args.module} is not in {args.netlist}")
        return 1
    module = modules[args.module]
    connectivity = netlist.Connectivity(module, cells, modules)
    text = Text(args.netlist)
    done = 0

    for number, line in enumerate(open(args.edits), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        operation, operands = words[0], words[1:]
        try:
            if operation == "tie" and len(operands) == 3:
                # tie INSTANCE_PATTERN PIN VALUE
                name = pick(connectivity, operands[0], operands[1])
                text.connect(name, operands[1], operands[2])
                print(f"line {number}: {name}/{operands[1]} tied to {operands[2]}")
            elif operation == "tie-enable" and len(operands) == 2:
                # tie-enable WRAPPER VALUE: every input that enters the wrapper
                # from anything but a stop is tied.
                wrapper, value = operands
                tied = 0
                for name, instance in sorted(connectivity.instances.items()):
                    if not name.startswith(wrapper + "/"):
                        continue
                    for pin in instance.pins:
                        net = connectivity.net_of(name, pin)
                        drivers = connectivity.drivers.get(net, [])
                        if net is None or pin not in cells[instance.cell].inputs or not drivers:
                            continue
                        source = drivers[0][0]
                        if source.startswith(wrapper + "/") or re.match(r"^u_stop\d+$", source):
                            continue
                        text.connect(name, pin, value)
                        tied += 1
                if not tied:
                    raise ValueError(f"no enable input found on {wrapper}")
                print(f"line {number}: {tied} enable inputs of {wrapper} tied to {value}")
            elif operation == "bypass" and len(operands) == 3:
                # bypass STOP PIN WRAPPER: what the wrapper drove from this stop
                # output now takes the stop output itself.
                stop, pin, wrapper = operands
                start = connectivity.net_of(stop, pin)
                if start is None:
                    raise ValueError(f"{stop}/{pin} is not connected")
                leaving = leaving_net(connectivity, start, wrapper)
                for name, load_pin in connectivity.loads.get(leaving, []):
                    if not name.startswith(wrapper + "/"):
                        text.connect(name, load_pin, verilog_name(start, module))
                for bit, direction in connectivity.port_of.get(leaving, []):
                    driver, driver_pin = connectivity.drivers[leaving][0]
                    text.connect(driver, driver_pin, "")
                    text.extra.append(f"  assign {verilog_name(bit, module)} = {verilog_name(start, module)};\n")
                print(f"line {number}: {leaving} replaced by {stop}/{pin}")
            elif operation == "wire-port" and len(operands) == 3:
                # wire-port STOP PIN PORT: an output port takes a stop output
                # straight, and its own driver is left open.
                stop, pin, port = operands
                start = connectivity.net_of(stop, pin)
                target = connectivity.find(port)
                if start is None or target not in connectivity.port_of:
                    raise ValueError(f"{stop}/{pin} or the port {port} is not connected")
                for driver, driver_pin in connectivity.drivers.get(target, []):
                    text.connect(driver, driver_pin, "")
                text.extra.append(f"  assign {verilog_name(port, module)} = {verilog_name(start, module)};\n")
                print(f"line {number}: port {port} driven by {stop}/{pin}")
            elif operation == "feed" and len(operands) == 4:
                # feed INSTANCE_PATTERN PIN STOP STOP_PIN: a top cell's input
                # takes a stop output straight.
                name = pick(connectivity, operands[0], operands[1])
                start = connectivity.net_of(operands[2], operands[3])
                if start is None:
                    raise ValueError(f"{operands[2]}/{operands[3]} is not connected")
                text.connect(name, operands[1], verilog_name(start, module))
                print(f"line {number}: {name}/{operands[1]} fed from {operands[2]}/{operands[3]}")
            else:
                raise ValueError(f"cannot read {line.strip()!r}")
        except ValueError as error:
            print(f"EDIT FAIL: {args.edits} line {number}: {error}")
            return 1
        done += 1

    if not done:
        print(f"EDIT FAIL: {args.edits} holds no edit")
        return 1
    text.write(args.out, args.module)
    print(f"{done} edits written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
