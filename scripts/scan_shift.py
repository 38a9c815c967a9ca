#!/usr/bin/env python3
"""Scan shift bench of a stitched netlist, traced chain by chain (make scan-shift-LEVEL)."""

import argparse
import os
import re
import sys

CELL = re.compile(r"^(\w+?)x\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# buffers, hold buffers and inverters pass the shift data on
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
FLOP_EDGES = {"SDFH": "posedge", "SDFL": "negedge"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def net_name(text):
    return text.strip().lstrip("\\").strip()


def expand_pins(pins):
    """Pin to net, with each bit of a concatenation as a pin of its own (most significant first)."""
    connections = {}
    for pin, net in PIN.findall(pins):
        net = net.strip()
        if net.startswith("{"):
            bits = [net_name(bit) for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(reversed(bits)):
                connections[f"{pin}[{index}]"] = bit
        elif net:
            connections[pin] = net_name(net)
    return connections


class Netlist:
    def __init__(self, path, top, blocks=None):
        self.path = path
        self.blocks = blocks or {}
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
        if not start:
            raise SystemExit(f"scan shift: no module {top} in {path}")
        end = text.index("endmodule", start.end())
        body = text[start.end():end]

        self.ports = [(kind, name, int(high) if high else None, int(low) if low else None)
                      for kind, high, low, name in PORT.findall(body)]
        self.cells = {}
        self.driver = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = net_name(name)
            connections = expand_pins(pins)
            self.cells[name] = (master, connections)
            block_outputs = self.blocks[master].outputs if master in self.blocks else None
            for pin, net in connections.items():
                if block_outputs is not None:
                    is_output = pin in block_outputs
                else:
                    is_output = pin in OUTPUT_PINS or pin.endswith("_out")
                if is_output:
                    self.driver[net] = (name, pin)

    @property
    def outputs(self):
        names = set()
        for kind, name, high, low in self.ports:
            if kind == "output":
                names.update([name] if high is None else [f"{name}[{bit}]" for bit in range(low, high + 1)])
        return names

    def kind(self, name):
        match = CELL.match(self.cells[name][0])
        return match.group(1) if match else self.cells[name][0]

    def trace_chain(self, scan_in, scan_out):
        """Walk back from the scan output to the scan input; return flops (input first) and inversions."""
        flops = []
        inversions = 0
        net = scan_out
        for _ in range(1000000):
            if net == scan_in:
                flops.reverse()
                return flops, inversions
            if net not in self.driver:
                raise ValueError(f"net {net} has no driver")
            name, pin = self.driver[net]
            kind = self.kind(name)
            connections = self.cells[name][1]
            if kind in self.blocks:
                # A hardened block passes its own chain: scan_out[c] back to scan_in[c].
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if match is None:
                    raise ValueError(f"net {net} comes from {name} pin {pin}, not a scan output")
                chain = int(match.group(1))
                block_flops, block_inversions = self.blocks[kind].chains[chain]
                flops.extend(f"{name}/{flop}" for flop in reversed(block_flops))
                inversions += block_inversions
                net = connections.get(f"scan_in[{chain}]")
            elif kind in FLOP_EDGES:
                flops.append(name)
                inversions += 1
                net = connections.get("SI")
            elif REPEATER.match(kind):
                inversions += int("INV" in kind)
                net = connections.get("A")
            else:
                raise ValueError(f"net {net} is driven by {self.cells[name][0]} {name}, not a flop or buffer")
            if net is None:
                raise ValueError(f"{name} has no scan input")
        raise ValueError("the chain does not end")


def write_models(netlists, path):
    """Sequential cells with nonblocking updates, so that a zero-delay clock tree has no races."""
    masters = sorted({master for netlist in netlists for master, _ in netlist.cells.values()})
    lines = ["// Shift models of the kit's sequential cells, written by scan_shift.py", ""]
    for master in masters:
        match = CELL.match(master)
        kind = match.group(1) if match else ""
        if kind in FLOP_EDGES:
            lines += [f"module {master} (output logic QN, input logic D, SE, SI, CLK);",
                      f"  always @({FLOP_EDGES[kind]} CLK) QN <= !(SE ? SI : D);",
                      "endmodule", ""]
        elif kind == "ICG":
            lines += [f"module {master} (output logic GCLK, input logic ENA, SE, CLK);",
                      "  logic open_latch;",
                      "  always_latch if (!CLK) open_latch = ENA | SE;",
                      "  assign GCLK = CLK & open_latch;",
                      "endmodule", ""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def write_bench(netlist, top, chains, path, period_ns):
    inputs = [(name, high, low) for kind, name, high, low in netlist.ports if kind == "input"]
    longest = max(len(flops) for flops, _ in chains)
    cycles = 2 * longest + 8
    count = len(chains)

    lines = ["// Scan shift bench, written by scan_shift.py", "", "module scan_shift_tb;", "",
             "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    for name, high, low in inputs:
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  logic {width}{name};")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append("")
    lines.append(f"  {top} dut (")
    connections = [f"    .{name}({name})" for name, _, _ in inputs] + ["    .scan_out(scan_out)"]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines.append(f"  int length [{count}] = '{{{', '.join(str(len(flops)) for flops, _ in chains)}}};")
    lines.append(f"  bit invert [{count}] = '{{{', '.join(str(inversions % 2) for _, inversions in chains)}}};")
    lines += ["  int cycle = 0;", "  int compared = 0;", "  int wrong = 0;", "",
              "  // pseudo-random bit k of the pattern of chain c",
              "  function automatic bit pattern(int chain, int index);",
              "    logic [31:0] value;",
              "    value = 32'(index) * 32'h9E3779B1 + 32'(chain) * 32'h85EBCA6B;",
              "    value = value ^ (value >> 15);",
              "    value = value * 32'h2C1B3C6D;",
              "    return value[17];",
              "  endfunction", "",
              f"  always #({period_ns / 2.0}) clk = !clk;", "",
              "  // Every other input is held low; in shift the flops and clock gates follow scan_en alone.",
              "  initial begin"]
    for name, _, _ in inputs:
        value = "1'b1" if name == "scan_en" else "'0"
        lines.append(f"    {name} = {value};")
    lines += ["  end", "",
              "  // A bit driven in cycle k leaves a chain of n flops in cycle k + n.",
              "  always @(negedge clk) begin",
              f"    for (int chain = 0; chain < {count}; chain++) begin",
              "      if (cycle >= length[chain] && cycle < 2 * length[chain]) begin",
              "        compared++;",
              "        if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ invert[chain])) begin",
              "          wrong++;",
              "          if (wrong <= 10) begin",
              "            $error(\"scan shift: chain %0d bit %0d is %b after %0d edges\", chain,",
              "                   cycle - length[chain], scan_out[chain], cycle);",
              "          end",
              "        end",
              "      end",
              "      scan_in[chain] = pattern(chain, cycle);",
              "    end",
              f"    if (cycle == {cycles}) begin",
              "      $display(\"FIGURE scan_bits_compared %0d\", compared);",
              "      $display(\"FIGURE scan_bits_wrong %0d\", wrong);",
              "      if (wrong == 0) $display(\"SCAN SHIFT PASS\");",
              "      else $error(\"scan shift: %0d of %0d bits wrong\", wrong, compared);",
              "      $finish;",
              "    end",
              "  end", "",
              "  always @(posedge clk) cycle++;", "",
              "endmodule", ""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def trace_level(netlist, top):
    """Every chain of the level, or None where one breaks or a register is left off."""
    widths = {name: high - low + 1 for _, name, high, low in netlist.ports if high is not None}
    count = widths.get("scan_out", 0)
    if count == 0 or widths.get("scan_in") != count:
        print(f"scan shift {top}: FAIL, scan_in and scan_out buses differ or are missing")
        return None

    chains = []
    for chain in range(count):
        try:
            flops, inversions = netlist.trace_chain(f"scan_in[{chain}]", f"scan_out[{chain}]")
        except ValueError as error:
            print(f"scan shift {top}: FAIL, chain {chain} breaks: {error}")
            return None
        chains.append((flops, inversions))
        print(f"{top} chain {chain}: {len(flops)} flops, {inversions} inversions, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")

    # Every register must sit on exactly one chain.
    own = [flop for flops, _ in chains for flop in flops if flop in netlist.cells]
    scan_flops = {name for name in netlist.cells if netlist.kind(name) in FLOP_EDGES}
    plain = sorted(name for name in netlist.cells if re.match(r"^(DFF|DHL|DLL)", netlist.kind(name)))
    missing = scan_flops - set(own)
    twice = len(own) - len(set(own))
    if plain or missing or twice:
        example = (plain or sorted(missing) or [""])[0]
        print(f"scan shift {top}: FAIL, {len(plain)} registers without scan, {len(missing)} scan flops "
              f"on no chain, {twice} on two (such as {example})")
        return None
    if len({FLOP_EDGES[netlist.kind(flop)] for flop in own}) > 1:
        print(f"scan shift {top}: FAIL, chains mix rising- and falling-edge flops")
        return None
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist of the level, from the router")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the bench, models and chain list")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block placed in the level, with its own stitched netlist")
    parser.add_argument("--period-ns", type=float, default=5.0, help="shift clock, 200 MHz")
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        module, path = entry.split("=", 1)
        block = Netlist(path, module)
        block.chains = trace_level(block, module)
        if block.chains is None:
            return 1
        blocks[module] = block

    netlist = Netlist(args.netlist, args.top, blocks)
    chains = trace_level(netlist, args.top)
    if chains is None:
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w", encoding="utf-8") as handle:
        for chain, (flops, inversions) in enumerate(chains):
            handle.write(f"chain {chain}: {len(flops)} flops, {inversions} inversions\n")
            handle.writelines(f"  {flop}\n" for flop in flops)
    with open(os.path.join(args.out, "blocks.f"), "w", encoding="utf-8") as handle:
        handle.writelines(f"{os.path.abspath(block.path)}\n" for block in blocks.values())
    write_models([netlist, *blocks.values()], os.path.join(args.out, "shift_models.v"))
    write_bench(netlist, args.top, chains, os.path.join(args.out, "scan_shift_tb.sv"), args.period_ns)
    print(f"FIGURE scan_flops {sum(len(flops) for flops, _ in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
