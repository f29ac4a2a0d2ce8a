#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MAX_CHAIN = 300
EXTRA_CYCLES = 100
SHIFT_PERIOD_NS = 10


class ChainError(Exception):
    pass


def split_bit(net):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", net)
    return (match.group(1), int(match.group(2))) if match else (net, None)


class Level:
    """A netlist with its drivers, and the traced chains of its scan ports."""

    def __init__(self, path, models, blocks):
        self.path = path
        self.netlist = netlist.Netlist(path)
        self.module = self.netlist.top
        self.models = models
        self.blocks = blocks
        self.drivers = {}
        self.connections = {}
        for cell, name, pins in self.module.instances:
            if cell not in models and cell not in blocks:
                if not pins:
                    continue
                raise ChainError(f"{path}: no model of cell {cell} ({name})")
            model = blocks[cell].module if cell in blocks else models[cell]
            self.connections[name] = (cell, pins)
            for pin, bits in pins.items():
                if pin not in model.ports:
                    raise ChainError(f"{path}: {cell} has no pin {pin} ({name})")
                if model.ports[pin][0] != "output":
                    continue
                for index, net in enumerate(bits):
                    self.drivers[net] = (name, pin, model.width(pin) - 1 - index)
        for target, source in self.module.assigns:
            self.drivers[target] = ("assign", source, None)
        self.chains = {}

    def pin_net(self, instance, pin, bit):
        cell, pins = self.connections[instance]
        model = self.blocks[cell].module if cell in self.blocks else self.models[cell]
        bits = pins.get(pin)
        if bits is None:
            raise ChainError(f"{instance}.{pin} is open")
        return bits[model.width(pin) - 1 - bit] if model.ports[pin][1] is not None else bits[0]

    def clock_root(self, net):
        """The port that clocks a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net not in self.drivers:
                return split_bit(net)[0]
            instance, pin, _ = self.drivers[net]
            if instance == "assign":
                net = pin
                continue
            cell, _ = self.connections[instance]
            if cell.startswith("ICG"):
                net = self.pin_net(instance, "CLK", 0)
            elif re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = self.pin_net(instance, "A", 0)
            else:
                return f"{instance}.{pin}"
        return "unknown"

    def trace(self, chain):
        """Length, inversion, flops and clocks of a chain, walking back from its scan_out.

        The walk passes scan flops (SI to QN, which inverts), buffers, inverters and the chains of
        hardened blocks, and must end on the scan_in of the same number.
        """
        net = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        flops = []
        path = []
        clocks = set()
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain {chain} loops at net {net}")
            seen.add(net)
            base, bit = split_bit(net)
            if base == "scan_in" and net not in self.drivers:
                if bit != chain:
                    raise ChainError(f"chain {chain} starts at scan_in[{bit}]")
                if len(clocks) > 1:
                    raise ChainError(f"chain {chain} mixes the clocks {' and '.join(sorted(clocks))}")
                return {"length": length, "inverted": inverted, "flops": flops, "path": path, "clocks": clocks}
            if net not in self.drivers:
                raise ChainError(f"chain {chain}: net {net} has no driver")
            instance, pin, pin_bit = self.drivers[net]
            if instance == "assign":
                net = pin
                continue
            cell, _ = self.connections[instance]
            if cell in self.blocks:
                base, block_chain = split_bit(f"{pin}[{pin_bit}]")
                if base != "scan_out":
                    raise ChainError(f"chain {chain} runs through {instance}.{pin}")
                inner = self.blocks[cell].chains[block_chain]
                clocks |= {self.clock_root(self.pin_net(instance, port, 0)) for port in inner["clocks"]}
                length += inner["length"]
                inverted ^= inner["inverted"]
                path.append(f"{instance}:{block_chain}")
                net = self.pin_net(instance, "scan_in", block_chain)
            elif cell.startswith("SDFH") and pin == "QN":
                length += 1
                inverted ^= 1
                flops.append(instance)
                clocks.add(self.clock_root(self.pin_net(instance, "CLK", 0)))
                net = self.pin_net(instance, "SI", 0)
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = self.pin_net(instance, "A", 0)
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inverted ^= 1
                net = self.pin_net(instance, "A", 0)
            else:
                raise ChainError(f"chain {chain} runs through {cell} {instance}.{pin}, which is no scan flop, "
                                 f"buffer or inverter")

    def trace_all(self):
        chains = self.module.width("scan_out")
        if self.module.width("scan_in") != chains:
            raise ChainError("scan_in and scan_out differ in width")
        owners = {}
        for chain in range(chains):
            record = self.trace(chain)
            for flop in record["flops"]:
                if flop in owners:
                    raise ChainError(f"flop {flop} is on chains {owners[flop]} and {chain}")
                owners[flop] = chain
            if len(record["flops"]) > MAX_CHAIN:
                raise ChainError(f"chain {chain} has {len(record['flops'])} flops, over {MAX_CHAIN}")
            self.chains[chain] = record
        for cell, name, _ in self.module.instances:
            if cell.startswith("SDFH") and name not in owners:
                raise ChainError(f"scan flop {name} is on no chain")
        self.plain_flops = [name for cell, name, _ in self.module.instances if re.match(r"(DFF|SDFL)", cell)]
        return self.chains


def testbench(level, chains, clocks):
    """A testbench that holds scan_en high and checks that a known pattern leaves each chain exactly
    one chain length after it went in, with the traced polarity."""
    module = level.module
    count = len(chains)
    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    inverted = ", ".join(str(chains[index]["inverted"]) for index in range(count))
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    lines = [
        "// Scan shift of every chain, from the traced lengths and polarities",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        "",
    ]
    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            value = "'0"
            if port == "scan_en":
                value = "1'b1"
            if port in clocks or port == "scan_in":
                lines.append(f"  logic {width}{port} = '0;")
                value = port
            connections.append(f"    .{port}({value})")
        elif port == "scan_out":
            lines.append(f"  wire {width}{port};")
            connections.append(f"    .{port}({port})")
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Pattern bit of a chain for one shift cycle, from a hash of both",
        "  function automatic bit pattern(int chain, int cycle);",
        "    int unsigned value = (chain + 1) * 32'h9E37_79B1 ^ (cycle + 1) * 32'h85EB_CA6B;",
        "    value ^= value >> 15;",
        "    value *= 32'h2C1B_3C6D;",
        "    value ^= value >> 12;",
        "    return value[7];",
        "  endfunction",
        "",
        "  int errors = 0;",
        "  int checked [CHAINS];",
        "  logic expected;",
        "",
        "  initial begin",
        "    foreach (checked[chain]) checked[chain] = 0;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);",
        f"      #{SHIFT_PERIOD_NS / 2};",
    ]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines += [f"      #{SHIFT_PERIOD_NS / 2};"]
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += [
        "      // After edge cycle + 1, a chain of n flops shows the bit shifted in before edge cycle + 2 - n",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle + 1 >= LENGTH[chain]) begin",
        "          expected = pattern(chain, cycle + 1 - LENGTH[chain]) ^ INVERTED[chain];",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            errors++;",
        "            if (errors <= 20) begin",
        "              $error(\"chain %0d, shift %0d: scan_out %b, expected %b\", chain, cycle + 1, scan_out[chain],",
        "                     expected);",
        "            end",
        "          end",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %s, %0d bits checked\", chain, LENGTH[chain],",
        "               INVERTED[chain] ? \"inverting\" : \"not inverting\", checked[chain]);",
        "    end",
        "    if (errors == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $error(\"SCAN SHIFT FAIL: %0d bits wrong\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block and its placed netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--clock", action="append", required=True, help="clock ports, toggled together")
    parser.add_argument("--out", required=True, help="folder for the testbench and the log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Copies, so that a layout run that rewrites a netlist cannot change it under the simulation
    copies = {}
    for item in [f"top={args.netlist}"] + args.block:
        name, path = item.split("=", 1)
        copies[name] = os.path.join(args.out, os.path.basename(path))
        shutil.copyfile(path, copies[name])

    models = netlist.read_models(args.models)
    blocks = {}
    try:
        for item in args.block:
            name = item.split("=", 1)[0]
            block = Level(copies[name], models, {})
            block.trace_all()
            blocks[name] = block
            print(f"{name}: {len(block.chains)} chains of "
                  f"{', '.join(str(chain['length']) for chain in block.chains.values())} flops")
        level = Level(copies["top"], models, blocks)
        chains = level.trace_all()
    except ChainError as error:
        print(f"scan chain trace failed: {error}")
        return 1
    print(f"{level.module.name}: {len(chains)} chains of "
          f"{', '.join(str(chain['length']) for chain in chains.values())} flops in all")
    for item in [level] + list(blocks.values()):
        if item.plain_flops:
            print(f"{item.module.name}: {len(item.plain_flops)} flops without scan, off the chains: "
                  f"{' '.join(item.plain_flops)}")

    physical_path = os.path.join(args.out, "physical_cells.v")
    netlist.write_physical_stubs([item.module for item in [level] + list(blocks.values())], models, physical_path)

    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(testbench(level, chains, args.clock))
    files_path = os.path.join(args.out, "files.f")
    with open(files_path, "w") as handle:
        for path in args.models + [physical_path] + list(copies.values()) + [bench_path]:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index, chain in chains.items():
            handle.write(f"{index} {chain['length']} {chain['inverted']} {' '.join(sorted(chain['clocks']))} "
                         f"{' '.join(chain['path'])}\n")

    command = args.simulate.format(files=files_path, top="scan_shift_tb")
    log_path = os.path.join(args.out, "simulation.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    passed = result.returncode == 0 and re.search(r"^SCAN SHIFT PASS", text, re.MULTILINE)
    errors = [line for line in text.splitlines() if "chain" in line and "expected" in line]
    for line in errors[:10]:
        print(line)
    print(f"scan shift of {level.module.name}: {'pass' if passed else 'FAIL'}, {len(chains)} chains, "
          f"{sum(chain['length'] for chain in chains.values())} flops, {seconds:.0f} s (log {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
