#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : scan shift simulation through every chain
# =============================================================================

import argparse
import collections
import os
import random
import re
import signal
import subprocess
import sys
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

TOP = "echo_synth"
CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]
SHIFT_INPUTS = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1, "ring_rst_n": 1}
PERIOD_NS = 40
MARGIN_CYCLES = 64

CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|\S")


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Verilog reading
# -----------------------------------------------------------------------------

def statements(path):
    """Token lists of the statements of a structural Verilog file."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            if statement:
                yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def bit_nets(tokens):
    """Nets of an expression, one for each reference, None for a constant."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in "{},":
            continue
        if token[0].isdigit():
            nets.append(None)
            continue
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            token += "[" + "".join(tokens[index + 1:close]) + "]"
            index = close + 1
        nets.append(token)
    return nets


def declaration(statement):
    """(direction, names, width) of an input, output or inout statement."""
    width = 1
    names = statement[1:]
    if names and names[0] == "[":
        close = names.index("]")
        msb, lsb = "".join(names[1:close]).split(":")
        width = abs(int(msb) - int(lsb)) + 1
        names = names[close + 1:]
    return statement[0], [name for name in names if name not in (",", "wire", "reg")], width


def connections(statement):
    """{pin: [nets]} of an instance statement."""
    pins = {}
    index = statement.index("(") + 1
    while index < len(statement):
        if statement[index] != ".":
            index += 1
            continue
        pin = statement[index + 1]
        depth = 0
        start = index + 3
        index = start
        while depth > 0 or statement[index] != ")":
            depth += {"(": 1, ")": -1}.get(statement[index], 0)
            index += 1
        pins[pin] = bit_nets(statement[start:index])
        index += 1
    return pins


def read_models(paths):
    """{module: {pin: direction}} of cell model files, and the buffers among them."""
    models = {}
    bodies = collections.defaultdict(list)
    module = None
    for path in paths:
        for statement in statements(path):
            if statement[0] == "module":
                module = statement[1]
                models[module] = {}
            elif statement[0] in ("input", "output", "inout") and module:
                direction, names, _ = declaration(statement)
                for name in names:
                    models[module][name] = direction
            elif statement[0] == "assign" and module:
                bodies[module].append(statement)
    buffers = {module for module, pins in models.items()
               if pins == {"A": "input", "X": "output"} and bodies[module] == [["assign", "X", "=", "A"]]}
    return models, buffers


def read_netlist(path):
    """Ports, instances and assignments of the top module."""
    ports = {}
    instances = {}
    assigns = []
    inside = False
    for statement in statements(path):
        keyword = statement[0]
        if keyword == "module":
            inside = statement[1] == TOP
        elif not inside:
            continue
        elif keyword == "endmodule":
            inside = False
        elif keyword in ("input", "output", "inout"):
            direction, names, width = declaration(statement)
            for name in names:
                ports[name] = (direction, width)
        elif keyword == "assign":
            equal = statement.index("=")
            left = bit_nets(statement[1:equal])
            right = bit_nets(statement[equal + 1:])
            if len(left) != len(right):
                raise Failure(f"assign of unequal widths: {' '.join(statement)}")
            assigns.extend(zip(left, right))
        elif keyword in ("wire", "supply0", "supply1"):
            continue
        elif len(statement) > 2 and statement[2] == "(":
            instances[statement[1]] = (keyword, connections(statement))
        else:
            raise Failure(f"unparsed netlist statement: {' '.join(statement[:8])}")
    if not ports:
        raise Failure(f"module {TOP} not found in {path}")
    return ports, instances, assigns


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, ports, instances, assigns, models, buffers):
        self.ports = ports
        self.instances = instances
        self.buffers = buffers
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.assigned_from = {}
        self.assigned_to = collections.defaultdict(list)
        self.port_nets = {}
        for name, (direction, width) in ports.items():
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                self.port_nets[bit] = direction
        for left, right in assigns:
            if left and right:
                self.assigned_from[left] = right
                self.assigned_to[right].append(left)
        for name, (master, pins) in instances.items():
            directions = models[master]
            for pin, nets in pins.items():
                if len(nets) != 1 or nets[0] is None:
                    continue
                if directions.get(pin) == "output":
                    self.drivers[nets[0]] = (name, pin)
                elif directions.get(pin) == "input":
                    self.loads[nets[0]].append((name, pin))

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def is_scan_flop(self, instance):
        return "SCD" in self.instances[instance][1]

    def scan_sinks(self, net):
        """Scan data pins and scan outputs that a net reaches through buffers."""
        sinks = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.port_nets.get(current) == "output":
                sinks.append(current)
            for instance, pin in self.loads.get(current, []):
                if pin == "SCD" and self.is_scan_flop(instance):
                    sinks.append(instance)
                elif self.master(instance) in self.buffers:
                    output = self.net(instance, "X")
                    if output:
                        pending.append(output)
            pending.extend(self.assigned_to.get(current, []))
        return sinks

    def root_port(self, net):
        """Input port that drives a net through buffers and clock gates."""
        for _ in range(100):
            if net is None:
                return None
            if self.port_nets.get(net) == "input":
                return net
            if net in self.assigned_from:
                net = self.assigned_from[net]
                continue
            if net not in self.drivers:
                return None
            instance, _ = self.drivers[net]
            master = self.master(instance)
            if master in self.buffers:
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(master):
                net = self.net(instance, "CLK")
            else:
                return None
        return None


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

def trace_chain(netlist, chain):
    """Flops of a chain in shift order, from scan_in to scan_out."""
    net = f"scan_in[{chain}]"
    flops = []
    visited = set()
    while True:
        sinks = netlist.scan_sinks(net)
        source = flops[-1] if flops else net
        if not sinks:
            raise Failure(f"{source} reaches no scan flop or scan_out")
        if len(sinks) > 1:
            raise Failure(f"{source} reaches {len(sinks)} scan sinks ({', '.join(sorted(sinks)[:3])})")
        sink = sinks[0]
        if sink.startswith("scan_out["):
            if sink != f"scan_out[{chain}]":
                raise Failure(f"chain ends on {sink}")
            return flops
        if sink in visited:
            raise Failure(f"loop at {sink}")
        visited.add(sink)
        flops.append(sink)
        net = netlist.net(sink, "Q")
        if net is None:
            raise Failure(f"{sink} has no Q net")


def chain_clock(netlist, flops):
    roots = collections.Counter()
    for flop in flops:
        pin = "CLK" if "CLK" in netlist.instances[flop][1] else "CLK_N"
        roots[netlist.root_port(netlist.net(flop, pin))] += 1
    if len(roots) != 1:
        named = ", ".join(f"{root or 'untraced'} ({count})" for root, count in roots.most_common())
        raise Failure(f"flops on several clocks: {named}")
    root = next(iter(roots))
    if root is None:
        raise Failure("clock does not trace to a port")
    return root


# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------

def run(command, log, deadline):
    """Runs a tool into a log and stops on an error or the time limit."""
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise Failure(f"time limit reached before {command[0]}")
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise Failure(f"{command[0]} cannot run: {error}")
        try:
            status = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{command[0]} stopped at the time limit, see {log}")
    if status != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {status}, see {log}:\n  " + "\n  ".join(tail))


def testbench(ports, lengths, cycles, pattern_file):
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("core_clk", "ring_clk", "scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        else:
            value = f"{width}'d{SHIFT_INPUTS.get(name, 0)}"
        connections.append(f"    .{name}({value})")
    length_lines = "\n".join(f"    length[{chain}] = {length};" for chain, length in enumerate(lengths))
    half = PERIOD_NS // 2
    quarter = PERIOD_NS // 4
    return f"""`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer CYCLES = {cycles};
  localparam integer CHAINS = 8;

  reg        core_clk;
  reg        ring_clk;
  reg  [7:0] scan_in;
  wire [7:0] scan_out;

  reg  [7:0] pattern [0:CYCLES-1];
  integer    length [0:CHAINS-1];
  integer    compared [0:CHAINS-1];
  integer    mismatches [0:CHAINS-1];
  integer    first_cycle [0:CHAINS-1];
  reg        first_value [0:CHAINS-1];
  integer    cycle;
  integer    chain;

  {TOP} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemh("{pattern_file}", pattern);
{length_lines}
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_cycle[chain] = -1;
      first_value[chain] = 1'b0;
    end
    core_clk = 1'b0;
    ring_clk = 1'b0;

    // Shift
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{quarter};
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== pattern[cycle - length[chain]][chain]) begin
            if (mismatches[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      #{half - quarter};
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #{half};
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    // Results
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d compared %0d mismatches %0d first %0d got %b",
               chain, compared[chain], mismatches[chain], first_cycle[chain], first_value[chain]);
    $display("flush done");
    $finish;
  end

endmodule
"""


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref",
                                                          "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--cells", default=os.path.join(PROJECT_DIR, "tb", "scan_flush_cells.v"))
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    deadline = time.monotonic() + args.timeout
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rows = []
    problems = []
    cycles = None
    shifted = False
    try:
        for path in (args.netlist, args.liberty, args.cells):
            if not os.path.isfile(path):
                raise Failure(f"missing file {path}")

        # Cell models
        # The clock gates have no Liberty function and are dropped here, to be
        # taken from the hand-written models.
        liberty_models = os.path.join(work, "cells_liberty.v")
        run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p",
             f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {liberty_models}"],
            os.path.join(work, "yosys.out"), deadline)
        models, buffers = read_models([liberty_models, args.cells])

        # Netlist
        ports, instances, assigns = read_netlist(args.netlist)
        for name in ["core_clk", "ring_clk", "scan_in", "scan_out"] + list(SHIFT_INPUTS):
            if name not in ports:
                raise Failure(f"port {name} missing from {args.netlist}")
        if ports["scan_in"][1] != 8 or ports["scan_out"][1] != 8:
            raise Failure("scan_in and scan_out must be 8 bits wide")

        # Physical-only cells
        # A master with no model gets an empty one only where no instance
        # connects a pin, since taps, fill and decap cells have none.
        unmodelled = collections.defaultdict(int)
        for master, pins in instances.values():
            if master not in models:
                unmodelled[master] += 1 if pins else 0
        wired = sorted(master for master, count in unmodelled.items() if count)
        if wired:
            raise Failure(f"no model for {', '.join(wired)}")
        physical_models = os.path.join(work, "cells_physical.v")
        with open(physical_models, "w") as handle:
            handle.write("// Empty models of physical-only cells, written by scan_flush.py\n")
            for master in sorted(unmodelled):
                handle.write(f"module {master} ();\nendmodule\n")
                models[master] = {}

        # Chains
        netlist = Netlist(ports, instances, assigns, models, buffers)
        lengths = []
        chained = set()
        for chain, expected_clock in enumerate(CHAIN_CLOCKS):
            row = {"chain": chain, "clock": "-", "flops": "-", "result": ""}
            rows.append(row)
            try:
                flops = trace_chain(netlist, chain)
                chained.update(flops)
                row["flops"] = len(flops)
                row["clock"] = chain_clock(netlist, flops)
                if row["clock"] != expected_clock:
                    raise Failure(f"on {row['clock']}, {expected_clock} expected")
                lengths.append(len(flops))
            except Failure as error:
                row["result"] = f"FAIL trace: {error}"
                lengths.append(0)
        scan_flops = [name for name in instances if netlist.is_scan_flop(name)]
        unchained = sorted(set(scan_flops) - chained)
        if unchained:
            problems.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no traced chain "
                            f"(first {unchained[0]})")

        # Scan enable
        # A flop whose SCE is held high by another net shifts correctly, so
        # only the netlist shows it.
        stray = sorted(name for name in scan_flops if netlist.root_port(netlist.net(name, "SCE")) != "scan_en")
        if stray:
            problems.append(f"{len(stray)} scan flops take SCE from elsewhere than scan_en (first {stray[0]})")
        if not any(lengths):
            raise Failure("no chain traced")

        # Testbench
        cycles = 2 * max(lengths) + MARGIN_CYCLES
        generator = random.Random(args.seed)
        pattern_file = os.path.join(work, "pattern.hex")
        with open(pattern_file, "w") as handle:
            for _ in range(cycles):
                handle.write(f"{generator.getrandbits(8):02x}\n")
        bench = os.path.join(work, "scan_flush_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(ports, lengths, cycles, pattern_file))
        sources = [bench, liberty_models, physical_models, args.cells, os.path.abspath(args.netlist)]

        # Simulation
        if args.simulator == "verilator":
            build = os.path.join(work, "verilator")
            run(["verilator", "--binary", "-j", str(args.threads), "--top-module", "scan_flush_tb",
                 "--Mdir", build, "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--x-assign", "unique", "--x-initial", "unique", "--output-split", "20000",
                 "-CFLAGS", "-O1"] + sources, os.path.join(work, "build.log"), deadline)
            # Flops start from random values rather than zero, since a
            # two-state simulator has no X to show an unloaded flop.
            run([os.path.join(build, "Vscan_flush_tb"), "+verilator+rand+reset+2",
                 f"+verilator+seed+{args.seed}"], os.path.join(work, "simulation.log"), deadline)
        else:
            image = os.path.join(work, "scan_flush.vvp")
            run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image] + sources,
                os.path.join(work, "build.log"), deadline)
            run(["vvp", "-n", image], os.path.join(work, "simulation.log"), deadline)

        # Results
        results = {}
        finished = False
        with open(os.path.join(work, "simulation.log")) as handle:
            for line in handle:
                match = re.match(r"chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+) got (\S+)$", line.strip())
                if match:
                    results[int(match.group(1))] = match.groups()[1:]
                elif line.strip() == "flush done":
                    finished = True
        if not finished:
            raise Failure("simulation ended without its results")
        for row, length in zip(rows, lengths):
            if not length:
                continue
            if row["chain"] not in results:
                row["result"] = "FAIL no result line"
                continue
            compared, mismatches, first, value = results[row["chain"]]
            if int(compared) != cycles - length:
                row["result"] = f"FAIL compared {compared} of {cycles - length} cycles"
            elif int(mismatches):
                row["result"] = f"FAIL {mismatches} of {compared} bits differ, first at cycle {first}, read {value}"
            else:
                row["result"] = f"pass, {compared} bits"
        shifted = True
    except Failure as error:
        problems.append(str(error))

    simulator = "icarus, four-state" if args.simulator == "icarus" else "verilator, two-state without X"
    print(f"scan_flush: {args.netlist}, {simulator}, "
          + (f"{cycles} cycles of {PERIOD_NS} ns" if shifted else "not simulated"))
    print()
    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}  result")
    for row in rows:
        print(f"{row['chain']:>5}  {row['clock'] or '-':<9} {row['flops']:>6}  {row['result'] or 'not simulated'}")
    for problem in problems:
        print(f"\nFAIL {problem}")
    passed = len(rows) == len(CHAIN_CLOCKS) and not problems and all(row["result"].startswith("pass") for row in rows)
    print(f"\nscan_flush: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
