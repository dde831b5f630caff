#!/usr/bin/env python3
import argparse
import re
import sys

import netlist


def chain_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"^#\s*chain\s+(\d+):\s*(\d+)\s+flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise ValueError(f"{path} lists no chain")
    if min(lengths.values()) < 1:
        raise ValueError(f"{path} lists an empty chain")
    return lengths


def scan_flops(module):
    return sum(1 for instance in module.instances if "SI" in instance.pins)


BENCH = """\
module scan_flush_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
{declarations}
  {top} dut (
{connections}
  );

  // SHIFT
  // Every chain gets its own stream: alternating bits for one chain length,
  // then ones, then zeros, then pseudo-random bits. What leaves a chain is
  // compared with what entered it one chain length before, inverted once for
  // every stage because the scan flop has only QN.
  bit sent [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] random_state [CHAINS];

  function automatic bit stream(int chain, int cycle);
    int length = LENGTH[chain];
    if (cycle < length) return cycle[0];
    if (cycle < 2 * length) return 1'b1;
    if (cycle < 3 * length) return 1'b0;
    random_state[chain] = random_state[chain] ^ (random_state[chain] << 13);
    random_state[chain] = random_state[chain] ^ (random_state[chain] >> 17);
    random_state[chain] = random_state[chain] ^ (random_state[chain] << 5);
    return random_state[chain][0];
  endfunction

  initial begin
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      random_state[c] = 32'h9e3779b9 ^ (c * 32'h01000193);
    end
    #50;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] && scan_out[c] !== (sent[c][cycle - LENGTH[c]] ^ LENGTH[c][0])) begin
          if (mismatches[c] == 0) first_mismatch[c] = cycle;
          mismatches[c]++;
        end
        sent[c][cycle] = stream(c, cycle);
        scan_in[c] = sent[c][cycle];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0)
        $display("chain %0d length %0d PASS, %0d bits compared", c, LENGTH[c], CYCLES - LENGTH[c]);
      else begin
        $display("chain %0d length %0d FAIL, %0d of %0d bits wrong, the first in cycle %0d", c, LENGTH[c],
                 mismatches[c], CYCLES - LENGTH[c], first_mismatch[c]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Writes the scan flush bench of a netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the design's netlist, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", nargs="*", default=[], help="chain reports of the top's own chains")
    parser.add_argument("--block", help="module of the hardened block whose chains pass the top")
    parser.add_argument("--block-report", help="chain report of the block")
    parser.add_argument("--blocks", type=int, default=0, help="copies of the block, u_stop0 and on")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = netlist.read_verilog(args.netlist)
    top = modules.get(args.top)
    if top is None:
        print(f"SCAN FAIL: {args.top} is not in {args.netlist}")
        return 1

    # CHAIN LENGTHS
    lengths = {}
    faults = []
    if args.block:
        block_lengths = chain_lengths(args.block_report)
        per_block = len(block_lengths)
        for copy in range(args.blocks):
            for chain, length in block_lengths.items():
                lengths[copy * per_block + chain] = length
    for report in args.report:
        for chain, length in chain_lengths(report).items():
            lengths[chain] = length
    scan_in = top.bits_of("scan_in")
    chains = len(scan_in)
    missing = [c for c in range(chains) if c not in lengths]
    if missing:
        faults.append(f"no length for chains {missing}")
    flops = scan_flops(top)
    if args.block:
        copies = sum(1 for instance in top.instances if instance.cell == args.block)
        if copies != args.blocks:
            faults.append(f"{copies} copies of {args.block}, expected {args.blocks}")
        flops += copies * scan_flops(modules[args.block])
    if flops != sum(lengths.values()):
        faults.append(f"{flops} scan flops in the netlist, {sum(lengths.values())} on the listed chains")
    for fault in faults:
        print(f"SCAN FAIL: {fault}")
    if faults:
        return 1

    # BENCH
    declarations = []
    connections = []
    for name in top.port_order:
        direction, msb, lsb = top.ports[name]
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
            continue
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        signal = f"port_{name}"
        if direction == "input":
            if name in args.clocks:
                connections.append(f"    .{name}(clock)")
                continue
            value = "'1" if name in args.high or name in ("scan_en", "test_mode") else "'0"
            declarations.append(f"  logic {width}{signal} = {value};")
        else:
            declarations.append(f"  wire {width}{signal};")
        connections.append(f"    .{name}({signal})")
    longest = max(lengths.values())
    text = BENCH.format(
        chains=chains,
        cycles=5 * longest,
        lengths=", ".join(str(lengths[c]) for c in range(chains)),
        top=args.top,
        declarations="\n".join(declarations),
        connections=",\n".join(connections),
    )
    with open(args.out, "w") as out:
        out.write("// Written by checks/scan_flush.py.\n" + text)
    print(f"{chains} chains, {flops} scan flops, longest chain {longest}, bench written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)
