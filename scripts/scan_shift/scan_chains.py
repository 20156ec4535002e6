#!/usr/bin/env python3
"""Trace the stitched scan chains of a netlist and write the shift bench's setup."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_cells  # noqa: E402
import netlist  # noqa: E402

FIRST_STAGE = re.compile(r"sync[/.]stage\[0\]")


class Design:
    def __init__(self, module, cells, models, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        self.directions = {}

        for left, right in module.assigns:
            self.join(left, right)
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            if not pins:
                continue
            directions = self.pin_directions(master, models)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    direction = directions.get(pin)
                    if direction is None:
                        raise SystemExit(f"scan_chains: pin {pin} of {master} ({name}) has no direction")
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.ports = {}
        for port in module.ports:
            for bit in netlist.port_bits(module, port):
                self.ports.setdefault(self.find(bit), []).append((bit, module.ports[port][0]))

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_directions(self, master, models):
        if master in self.directions:
            return self.directions[master]
        if master in self.cells:
            cell = self.cells[master]
            found = {pin: "input" for pin in cell.inputs}
            found.update({pin: "output" for pin in cell.outputs})
        elif master in self.blocks:
            found = {port: spec[0] for port, spec in self.blocks[master]["module"].ports.items()}
        elif master in models:
            found = models[master]
        else:
            raise SystemExit(f"scan_chains: no pin directions for {master}")
        self.directions[master] = found
        return found

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        master, pins = self.instances[name]
        base = pin.split("[")[0]
        bits = pins.get(base)
        if bits is None:
            return None
        if len(bits) == 1:
            return self.find(bits[0])
        index = int(pin.split("[")[1].rstrip("]"))
        return self.find(bits[len(bits) - 1 - index])

    def output_net(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        return self.pin_net(name, next(iter(cell.outputs)))

    def is_scan_flop(self, name):
        cell = self.cells.get(self.master(name))
        return cell is not None and cell.state is not None and "SI" in cell.inputs

    def clock_port(self, net):
        """The input port that a clock net comes from, through buffers and clock gates."""
        for _ in range(64):
            for bit, direction in self.ports.get(net, []):
                if direction == "input":
                    return bit
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            name, pin = drivers[0]
            cell = self.cells.get(self.master(name))
            if cell is None:
                return None
            if asap7_cells.is_buffer(cell):
                net = self.pin_net(name, cell.inputs[0])
            elif cell.clock_gate:
                net = self.pin_net(name, "CLK")
            else:
                return None
        return None

    def chain_ends(self, net, inverted):
        """Scan chain loads reached from a net through buffers and inverters."""
        found = []
        stack = [(net, inverted, 0)]
        while stack:
            net, inverted, depth = stack.pop()
            if depth > 64:
                raise SystemExit("scan_chains: more than 64 buffers in a row")
            for bit, direction in self.ports.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    found.append(("port", bit, inverted))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                cell = self.cells.get(master)
                if cell is not None:
                    kind = asap7_cells.is_buffer(cell)
                    if kind:
                        stack.append((self.output_net(name), inverted ^ (kind == "inverter"), depth + 1))
                    elif pin == "SI" and self.is_scan_flop(name):
                        found.append(("flop", name, inverted))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inverted))
        return found


def trace(design, domains_by_chain):
    module = design.module
    problems = []
    flop_domain = {}
    for name in design.instances:
        if design.is_scan_flop(name):
            port = design.clock_port(design.pin_net(name, "CLK"))
            if port is None:
                problems.append(f"scan flop {name} has a clock from no input port")
            flop_domain[name] = port

    block_domain = {}
    for name, (master, pins) in design.instances.items():
        if master in design.blocks:
            block = design.blocks[master]["chains"]
            for chain in block:
                pin_net = design.pin_net(name, chain["domain"])
                block_domain[(name, chain["index"])] = design.clock_port(pin_net) if pin_net else None

    chains = []
    seen_flops = {}
    seen_blocks = {}
    for bit in netlist.port_bits(module, "scan_in"):
        index = int(bit.split("[")[1].rstrip("]"))
        net = design.find(bit)
        inverted = False
        links = []
        length = 0
        domains = set()
        end = None
        last_flop = None
        while True:
            ends = design.chain_ends(net, inverted)
            if len(ends) != 1:
                where = links[-1] if links else bit
                if not ends:
                    problems.append(f"chain {index}: broken after {where}, nothing scan-related is driven")
                else:
                    names = ", ".join(str(item[1]) for item in ends[:4])
                    problems.append(f"chain {index}: forks after {where} into {names}")
                break
            kind, item, inverted = ends[0]
            if kind == "port":
                end = item
                break
            if kind == "flop":
                if item in seen_flops:
                    problems.append(f"chain {index}: {item} is passed twice (chains {seen_flops[item]} and {index})")
                    break
                seen_flops[item] = index
                links.append(item)
                length += 1
                inverted = not inverted
                domains.add(flop_domain.get(item))
                last_flop = item
                net = design.pin_net(item, "QN")
                if net is None:
                    problems.append(f"chain {index}: {item} has no QN net")
                    break
            else:
                name, pin = item
                chain_index = int(pin.split("[")[1].rstrip("]"))
                block = design.blocks[design.master(name)]
                inner = next((chain for chain in block["chains"] if chain["index"] == chain_index), None)
                if inner is None or not inner["passed"]:
                    problems.append(f"chain {index}: {name} chain {chain_index} is not a good chain of the block")
                    break
                if (name, chain_index) in seen_blocks:
                    problems.append(f"chain {index}: {name} chain {chain_index} is passed twice")
                    break
                seen_blocks[(name, chain_index)] = index
                links.append(f"{name}/scan_in[{chain_index}]")
                length += inner["length"]
                inverted = inverted ^ inner["inverted"]
                domains.add(block_domain.get((name, chain_index)))
                last_flop = f"{name}/{inner['last']}"
                net = design.pin_net(name, f"scan_out[{chain_index}]")

        chain = {"index": index, "length": length, "inverted": inverted, "links": links,
                 "last": last_flop, "end": end, "domain": None, "passed": False}
        failed = False
        if end is None:
            failed = True
        elif end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end}")
            failed = True
        if None in domains or len(domains) > 1:
            problems.append(f"chain {index}: crosses domains {sorted(str(domain) for domain in domains)}")
            failed = True
        elif domains:
            chain["domain"] = domains.pop()
        if length == 0 and end is not None:
            problems.append(f"chain {index}: no flop between {bit} and {end}")
            failed = True
        configured = domains_by_chain.get(index)
        if configured and chain["domain"] and chain["domain"] != configured:
            problems.append(f"chain {index}: on {chain['domain']}, configured for {configured}")
            failed = True
        if last_flop and FIRST_STAGE.search(last_flop):
            problems.append(f"chain {index}: ends on a synchronizer's first stage, {last_flop}")
            failed = True
        chain["passed"] = not failed
        chains.append(chain)
    chains.sort(key=lambda chain: chain["index"])

    # every scan flop and block chain is passed, and a domain's flops share one chain
    for name, domain in sorted(flop_domain.items()):
        if name not in seen_flops:
            problems.append(f"scan flop {name} on {domain} is on no chain")
    for key in sorted(block_domain):
        if key not in seen_blocks:
            problems.append(f"{key[0]} chain {key[1]} is on no chain")
    for index, domain in domains_by_chain.items():
        expected = sum(1 for value in flop_domain.values() if value == domain)
        chain = next((chain for chain in chains if chain["index"] == index), None)
        if chain is None:
            problems.append(f"chain {index} on {domain} has no scan_in bit")
            continue
        own = sum(1 for link in chain["links"] if link in flop_domain)
        if own != expected:
            problems.append(f"chain {index}: passes {own} of the {expected} scan flops on {domain}")
            chain["passed"] = False
    for chain in chains:
        if any(problem.startswith(f"chain {chain['index']}:") for problem in problems):
            chain["passed"] = False
    return chains, problems, flop_domain


def write_bench(path, design, chains, clocks):
    module = design.module
    lines = [f"// generated by {os.path.relpath(__file__)}",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int SCAN_BITS = {len(netlist.port_bits(module, 'scan_in'))};",
             f"localparam int CLOCKS = {len(clocks)};",
             f"localparam int CYCLES = {3 * max([chain['length'] for chain in chains] + [0]) + 64};"]
    clock_of = [clocks.index(chain["domain"]) if chain["domain"] in clocks else 0 for chain in chains]
    for key, values in (("chain_index", [chain["index"] for chain in chains]),
                        ("chain_length", [chain["length"] for chain in chains]),
                        ("chain_inverted", [int(chain["inverted"]) for chain in chains]),
                        ("chain_clock", clock_of)):
        lines.append(f"function automatic int {key}(int chain);")
        lines.append("  case (chain)")
        for position, value in enumerate(values):
            lines.append(f"    {position}: return {value};")
        lines.append("    default: return -1;")
        lines.append("  endcase")
        lines.append("endfunction")
    lines.append("")
    lines.append("`define SCAN_DUT \\")
    connections = []
    for port in module.port_order:
        direction = module.ports[port][0]
        if port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut ( \\")
    for position, connection in enumerate(connections):
        tail = "" if position == len(connections) - 1 else ","
        lines.append(f"    {connection}{tail} \\")
    lines.append("  );")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module to trace")
    parser.add_argument("--chains", required=True, help="SCAN_CHAINS of the flow, as 'port index ...'")
    parser.add_argument("--clocks", required=True, help="clock ports that the bench drives")
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST=CHAINS_JSON of a hardened block")
    parser.add_argument("--models", action="append", default=[], help="behavioural models, for their pin directions")
    parser.add_argument("--json", required=True)
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"scan_chains: {arguments.top} is not in {arguments.netlist}")
    module = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.ports:
            raise SystemExit(f"scan_chains: {arguments.top} has no {port} port")

    blocks = {}
    for text in arguments.block:
        name, path, chains_path = text.split("=")
        with open(chains_path) as stream:
            block_trace = json.load(stream)
        if block_trace["problems"]:
            raise SystemExit(f"scan_chains: the trace of {name} in {chains_path} failed")
        blocks[name] = {"module": netlist.read(path)[name], "chains": block_trace["chains"]}

    models = {}
    for path in arguments.models:
        models.update(netlist.read_port_directions(path))
    masters = {master for master, _, pins in module.instances if pins}
    wanted = {master for master in masters if re.search(r"_ASAP7_75t_(R|L|SL)$", master)}
    cells = asap7_cells.read_liberty(asap7_cells.liberty_files(), wanted)
    for master in wanted - set(cells):
        if master not in models:
            raise SystemExit(f"scan_chains: {master} is in neither the Liberty nor the models")

    words = arguments.chains.split()
    domains_by_chain = {int(words[position + 1]): words[position] for position in range(0, len(words), 2)}
    clocks = arguments.clocks.split()

    design = Design(module, cells, models, blocks)
    chains, problems, flop_domain = trace(design, domains_by_chain)

    with open(arguments.json, "w") as stream:
        json.dump({"netlist": arguments.netlist, "top": arguments.top, "chains": chains,
                   "problems": problems, "scan_flops": len(flop_domain)}, stream, indent=1)
    write_bench(arguments.bench, design, chains, clocks)

    for chain in chains:
        state = "traced" if chain["passed"] else "FAILED"
        print(f"chain {chain['index']:2d} {str(chain['domain']):9s} {chain['length']:6d} flops "
              f"{'inverting' if chain['inverted'] else 'true'} {state}")
    for problem in problems:
        print(f"error: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
