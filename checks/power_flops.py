#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "module", "begin", "end", "assign", "always", "initial",
            "case", "default", "for", "if", "else", "function", "task", "logic", "bit", "int", "string"}

# The cell models of checks/cell_models.py keep a clock gate's state in this
# register.
CLOCK_GATE_STATE = "enable_latch"


def reference(path):
    """A hierarchical name as the simulator must read it."""
    return ".".join(part if SIMPLE_NAME.match(part) and part not in KEYWORDS else f"\\{part} " for part in path)


def collect(modules, cells, module, path, block, found, faults):
    """Every sequential cell below module, outside the instances of block."""
    for instance in module.instances:
        here = path + [instance.name]
        if instance.cell == block:
            continue
        if instance.cell in modules:
            collect(modules, cells, modules[instance.cell], here, block, found, faults)
            continue
        cell = cells.get(instance.cell)
        if cell is None:
            # Taps and fill have no Liberty and no connections.
            if any(instance.pins.values()):
                faults.append(f"{'/'.join(here)}: cell {instance.cell} has no Liberty")
            continue
        if cell.sequential:
            found.append((here, cell))


def main():
    parser = argparse.ArgumentParser(
        description="Writes a module that exposes the state of every flop, latch and clock gate of a netlist's top.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="module of the switched blocks, left out")
    parser.add_argument("--blocks", type=int, required=True, help="instances of the block that the top must hold")
    parser.add_argument("--scope", required=True, help="hierarchical name of the top in the bench")
    parser.add_argument("--module", required=True, help="name of the written module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="plain list of the flops")
    args = parser.parse_args()

    try:
        cells = netlist.read_liberty(args.liberty)
        modules = netlist.read_verilog([args.netlist])
    except (OSError, ValueError) as error:
        print(f"FLOPS FAIL: {error}")
        return 1
    if args.top not in modules:
        print(f"FLOPS FAIL: {args.top} is not in {args.netlist}")
        return 1
    top = modules[args.top]

    blocks = [instance.name for instance in top.instances if instance.cell == args.block]
    if len(blocks) != args.blocks:
        print(f"FLOPS FAIL: {args.top} holds {len(blocks)} instances of {args.block}, not {args.blocks}")
        return 1

    found = []
    faults = []
    collect(modules, cells, top, [], args.block, found, faults)
    if faults:
        for fault in faults:
            print(f"FLOPS FAIL: {fault}")
        return 1
    if not found:
        print(f"FLOPS FAIL: no flop found in {args.top} outside {args.block}")
        return 1

    # ONE BIT PER OUTPUT
    # A clock gate's output is low while its clock is low, whatever its latch
    # holds, so the latch is watched as well.
    bits = []
    for path, cell in found:
        for pin in cell.outputs:
            bits.append((path, pin))
        if cell.clock_gate:
            bits.append((path, CLOCK_GATE_STATE))
    scope = args.scope.split(".")

    with open(args.out, "w") as out:
        out.write(f"// Written by checks/power_flops.py from {args.netlist}.\n")
        out.write(f"module {args.module};\n")
        out.write(f"  localparam int FLOPS = {len(found)};\n")
        out.write(f"  localparam int BITS = {len(bits)};\n\n")
        out.write("  wire [BITS-1:0] state;\n")
        for index, (path, pin) in enumerate(bits):
            out.write(f"  assign state[{index}] = {reference(scope + path + [pin])};\n")
        out.write("\n  function automatic string name(int index);\n    case (index)\n")
        for index, (path, pin) in enumerate(bits):
            out.write(f"      {index}: return \"{'/'.join(path)} {pin}\";\n")
        out.write("      default: return \"?\";\n    endcase\n  endfunction\nendmodule\n")

    with open(args.list, "w") as out:
        for path, cell in found:
            out.write(f"{'/'.join(path)} {cell.name}\n")

    kinds = {}
    for _, cell in found:
        kind = "clock gates" if cell.clock_gate else ("latches" if cell.state["kind"] == "latch" else "flops")
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"{len(found)} sequential cells of {args.top} outside {len(blocks)} {args.block} instances "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), {len(bits)} bits, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
