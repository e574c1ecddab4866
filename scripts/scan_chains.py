#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in to scan_out, through buffers and inverters."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")
CLOCK_GATE = """module {cell} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""
MODEL = re.compile(r"module\s+(\w+)\s*\(([^)]*)\);(.*?)endmodule", re.S)


def net_name(text):
    return text.strip()


def read_models(paths):
    """All modelled cells, and the one-input cells whose output copies or inverts the input."""
    modelled = set()
    single = {}
    for path in paths:
        with open(path) as handle:
            models = MODEL.findall(handle.read())
        for name, _, body in models:
            modelled.add(name)
            inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.M)
            outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
            if len(inputs) != 1 or len(outputs) != 1 or re.search(r"\balways\b|\breg\b", body):
                continue
            match = re.search(r"assign\s+" + outputs[0] + r"\s*=\s*(~?)\s*\(?\s*" + inputs[0] + r"\s*\)?\s*;", body)
            if match:
                single[name] = (inputs[0], outputs[0], match.group(1) == "~")
    return modelled, single


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            sys.exit(f"scan_chains: module {top} not found in {path}")
        body = text[start.end():text.find("endmodule", start.end())]
        self.instances = {}
        self.loads = defaultdict(list)
        self.parent = {}
        statements = body.split(";")
        for statement in statements[1:]:
            if re.match(r"^\s*(input|output|inout|wire)\b", statement):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.join(net_name(match.group(1)), net_name(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if match:
                cell, name, pins = match.groups()
                self.instances[name] = (cell, {pin: net_name(net) for pin, net in PIN.findall(pins)})
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads[self.find(net)].append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def trace(netlist, single, scan_cell, chain):
    """Returns the flip-flops of one chain in shift order and the inversions from scan_in to scan_out."""
    end = netlist.find(f"scan_out[{chain}]")
    net = netlist.find(f"scan_in[{chain}]")
    inverted = False
    order = []
    seen = set()
    while True:
        # Follow buffers and inverters to the next SI pin or to scan_out.
        frontier = [(net, inverted)]
        visited = set()
        targets = []
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                targets.append(("scan_out", parity))
            for name, pin in netlist.loads[current]:
                cell, pins = netlist.instances[name]
                if cell in single and pin == single[cell][0]:
                    output = pins.get(single[cell][1])
                    if output:
                        frontier.append((netlist.find(output), parity ^ single[cell][2]))
                elif scan_cell.match(cell) and pin == "SI":
                    targets.append((name, parity))
        if len(targets) != 1:
            what = "nothing" if not targets else ", ".join(target for target, _ in targets)
            raise ValueError(f"chain {chain} after {len(order)} stages reaches {what}")
        target, inverted = targets[0]
        if target == "scan_out":
            return order, inverted
        if target in seen:
            raise ValueError(f"chain {chain} loops at {target}")
        seen.add(target)
        order.append(target)
        cell, pins = netlist.instances[target]
        if "QN" in pins:
            net, inverted = netlist.find(pins["QN"]), not inverted
        elif "Q" in pins:
            net = netlist.find(pins["Q"])
        else:
            raise ValueError(f"chain {chain}: {target} has no output connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-cell", default=r"^SDF[HL]x\d")
    parser.add_argument("--report", required=True, help="table of chains")
    parser.add_argument("--plusargs", required=True, help="lengths and inversions for the testbench")
    parser.add_argument("--order", help="every chain's flip-flops in shift order")
    parser.add_argument("--cut", metavar="CHAIN", type=int, help="write a copy with this chain cut in its middle")
    parser.add_argument("--cut-netlist", help="the copy that --cut writes")
    parser.add_argument("--stubs", help="models for the clock gates and physical cells that have none")
    args = parser.parse_args()

    modelled, single = read_models(args.models)
    netlist = Netlist(args.netlist, args.top)
    scan_cell = re.compile(args.scan_cell)
    flops = [name for name, (cell, _) in netlist.instances.items() if scan_cell.match(cell)]

    # The Liberty views give clock gates no function, so each gets a latch that is open while CLK is low.
    if args.stubs:
        missing = {}
        for cell, pins in netlist.instances.values():
            if cell not in modelled:
                missing.setdefault(cell, set()).update(pins)
        with open(args.stubs, "w") as handle:
            for cell, pins in sorted(missing.items()):
                if not pins:
                    handle.write(f"module {cell};\nendmodule\n")
                elif pins <= {"CLK", "ENA", "SE", "GCLK"}:
                    handle.write(CLOCK_GATE.format(cell=cell))
                else:
                    sys.exit(f"scan_chains: no model for {cell}")

    chains = []
    failed = False
    for chain in range(args.chains):
        try:
            chains.append(trace(netlist, single, scan_cell, chain))
        except ValueError as error:
            print(f"scan_chains: {error}")
            chains.append(([], False))
            failed = True

    stitched = sum(len(order) for order, _ in chains)
    with open(args.report, "w") as handle:
        handle.write("chain\tlength\tinverts\tfirst\tlast\n")
        for chain, (order, inverted) in enumerate(chains):
            first, last = (order[0], order[-1]) if order else ("-", "-")
            handle.write(f"{chain}\t{len(order)}\t{int(inverted)}\t{first}\t{last}\n")
        handle.write(f"total\t{stitched}\tof {len(flops)} scan flip-flops\n")
    with open(args.plusargs, "w") as handle:
        for chain, (order, inverted) in enumerate(chains):
            handle.write(f"+length{chain}={len(order)} +inverts{chain}={int(inverted)}\n")
    if args.order:
        with open(args.order, "w") as handle:
            for chain, (order, _) in enumerate(chains):
                for position, name in enumerate(order):
                    handle.write(f"{chain}\t{position}\t{name}\n")
    print(f"scan_chains: {stitched} of {len(flops)} scan flip-flops in {args.chains} chains of "
          + ", ".join(str(len(order)) for order, _ in chains))

    # The cut ties the SI pin of the middle flip-flop low, as an open in the chain would leave it.
    if args.cut is not None:
        order = chains[args.cut][0]
        victim = order[len(order) // 2]
        with open(args.netlist) as handle:
            text = handle.read()
        escaped = re.escape(victim) + (r"\s" if victim.startswith("\\") else r"\b")
        pattern = re.compile(r"(" + escaped + r"\s*\((?:[^;]*?))\.SI\s*\([^)]*\)", re.S)
        text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
        if count != 1:
            sys.exit(f"scan_chains: could not cut the SI pin of {victim}")
        with open(args.cut_netlist, "w") as handle:
            handle.write(text)
        print(f"scan_chains: chain {args.cut} cut at stage {len(order) // 2} ({victim}) in {args.cut_netlist}")

    if failed or stitched != len(flops):
        print(f"scan_chains: {len(flops) - stitched} scan flip-flops are on no chain" if not failed else
              "scan_chains: a chain could not be traced")
        sys.exit(1)


if __name__ == "__main__":
    main()
