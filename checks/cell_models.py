#!/usr/bin/env python3
import argparse
import re
import sys

import netlist


def literal_edge(expression, cell):
    """The event and the active test of a clear, preset or clock expression."""
    tree = netlist.parse_function(expression)
    if tree[0] == "var":
        return f"posedge {tree[1]}", tree[1]
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}", f"~{tree[1][1]}"
    raise ValueError(f"{cell}: {expression!r} is not a single pin")


def state_value(code):
    return {"L": "1'b0", "H": "1'b1"}.get(code, "1'bx")


def model(cell):
    lines = [f"module {cell.name} ({', '.join(cell.pins)});"]
    for pin, direction in cell.pins.items():
        lines.append(f"  {direction} {pin};")

    if cell.clock_gate:
        pins = cell.clock_gate_pins
        if not cell.clock_gate.startswith("latch_posedge") or not {"clock", "enable", "output"} <= set(pins):
            raise ValueError(f"{cell.name}: clock gate of kind {cell.clock_gate} is not modelled")
        enable = pins["enable"] + (f" | {pins['test']}" if "test" in pins else "")
        lines += [
            "  reg enable_latch;",
            f"  always_latch if (~{pins['clock']}) enable_latch = {enable};",
            f"  assign {pins['output']} = {pins['clock']} & enable_latch;",
        ]

    elif cell.state:
        state = cell.state
        names = [state["state"]] + ([state["inverse"]] if state.get("inverse") else [])
        lines.append(f"  reg {state['state']};")
        if state.get("inverse"):
            lines.append(f"  wire {state['inverse']} = ~{state['state']};")
        if state["kind"] == "ff":
            event, _ = literal_edge(state["clocked_on"], cell.name)
            data = netlist.to_verilog(netlist.parse_function(state["next_state"]))
            events = [event]
            branches = []
            clear = literal_edge(state["clear"], cell.name) if "clear" in state else None
            preset = literal_edge(state["preset"], cell.name) if "preset" in state else None
            if clear and preset:
                branches.append(f"if ({clear[1]} & {preset[1]}) {names[0]} <= {state_value(state.get('clear_preset_var1'))};")
            if clear:
                events.append(clear[0])
                branches.append(f"if ({clear[1]}) {names[0]} <= 1'b0;")
            if preset:
                events.append(preset[0])
                branches.append(f"if ({preset[1]}) {names[0]} <= 1'b1;")
            branches.append(f"{names[0]} <= {data};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(branches))
        else:
            if "clear" in state or "preset" in state:
                raise ValueError(f"{cell.name}: latch with clear or preset is not modelled")
            enable = netlist.to_verilog(netlist.parse_function(state["enable"]))
            data = netlist.to_verilog(netlist.parse_function(state["data_in"]))
            lines.append(f"  always_latch if ({enable}) {names[0]} = {data};")

    for pin in cell.outputs:
        if cell.clock_gate and pin == cell.clock_gate_pins.get("output"):
            continue
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {netlist.to_verilog(netlist.parse_function(cell.functions[pin]))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the cells that netlists use, from Liberty.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="cells to model besides those the netlists use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    modules = netlist.read_verilog(args.netlist)
    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                used.setdefault(instance.cell, False)
                used[instance.cell] |= any(instance.pins.values())
    for name in args.cells:
        used[name] = True

    text = []
    faults = []
    for name in sorted(used):
        if name in cells:
            try:
                text.append(model(cells[name]))
            except ValueError as error:
                faults.append(str(error))
        elif not used[name] and re.search(r"_ASAP7_75t_\w+$", name):
            # Taps, fill and decap are placed but never connected.
            text.append(f"module {name};\nendmodule\n")
        else:
            faults.append(f"{name} has no Liberty")
    if faults:
        for fault in faults:
            print(f"MODELS FAIL: {fault}")
        return 1
    with open(args.out, "w") as out:
        out.write("// Written by checks/cell_models.py from the kit's Liberty.\n")
        out.write("".join(text))
    print(f"{len(text)} cell models written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
