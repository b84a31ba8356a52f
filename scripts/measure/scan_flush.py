#!/usr/bin/env python3
"""Scan chain flush of a level's final netlist.

Reads the netlist (and, for the top, the partition's netlist), traces every chain from
scan_in[k] through the scan inputs (SCD) of the scan flip-flops, buffers and the partitions'
own chains to scan_out[k], and takes each chain's length from that trace. It then simulates the
netlist in Verilator with scan_en = 1, shifts a different pseudo-random pattern into each chain
and checks that every bit leaves at scan_out[k] exactly LENGTH[k] clock edges after it entered.

Cell models come from the kit's Liberty through Yosys's read_liberty; the clock gates, which
that leaves out, get a model written here (the enable is caught by a latch while the clock is
low); the SRAMs are empty boxes, since no chain passes through them.

Exits 1 on a chain that branches, loops, ends at another chain's output or leaves scan flops
out, on any bit that arrives late, early or changed, and on any tool error.

    scan_flush.py --netlist build/prach_ant/final/final.v --top prach_ant
    scan_flush.py --netlist TOP.v --partition build/prach_ant/final/final.v --top prach_top
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

CELL_CORNER = "typ_1p20V_25C"
SRAM_NAMES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SRAM_CORNER = "typ_1p20V_25C"
PARTITION = "prach_ant"

# Model of the clock gates that read_liberty leaves out: GCLK = CLK & latch(GATE | SCE), the latch
# open while CLK is low.
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> (direction, msb, lsb)
        self.buses = {}  # name -> (msb, lsb), ports and wires
        self.instances = []  # (cell, name, {pin bit: net})
        self.aliases = []  # (net, net) from assign statements


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def bits(module, expression):
    """The nets of a connection, most significant bit first."""
    found = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            width, _, value = token.partition("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                found += ["1'bx"] * int(width)
            else:
                number = int(digits, radix)
                found += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            position += 1
            continue
        name = token
        if position + 3 < len(expression) + 1 and position + 1 < len(expression) and expression[position + 1] == "[":
            index = expression[position + 2]
            if expression[position + 3] == ":":
                low = expression[position + 4]
                for bit in range(int(index), int(low) - 1, -1):
                    found.append(f"{name}[{bit}]")
                position += 6
            else:
                found.append(f"{name}[{index}]")
                position += 4
            continue
        if name in module.buses:
            msb, lsb = module.buses[name]
            step = -1 if msb >= lsb else 1
            found += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            found.append(name)
        position += 1
    return found


def parse_verilog(path, modules, ports_only=False):
    """Structural Verilog as written by the router or by Yosys: ports, wires, assigns, instances.
    Of cell models only the ports are read."""
    words = tokens(pathlib.Path(path).read_text())
    statements = []
    current = []
    for word in words:
        if word == ";":
            statements.append(current)
            current = []
        elif word == "endmodule":
            statements.append(["endmodule"])
            current = []
        else:
            current.append(word)
    module = None
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire", "reg", "logic"):
            rest = statement[1:]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in [word for word in rest if word not in (",", "wire", "reg", "logic")]:
                if msb is not None:
                    module.buses[name] = (msb, lsb)
                if head in ("input", "output", "inout"):
                    module.ports[name] = (head, msb, lsb)
        elif ports_only:
            continue
        elif head == "assign":
            equal = statement.index("=")
            left = bits(module, statement[1:equal])
            right = bits(module, statement[equal + 1:])
            module.aliases += list(zip(left, right))
        elif head in ("always", "initial", "function", "task", "parameter", "localparam", "(*", "specify"):
            continue
        elif len(statement) > 2 and statement[2] == "(":
            cell, name = statement[0], statement[1]
            pins = {}
            body = statement[3:-1]
            position = 0
            while position < len(body):
                if body[position] == "." and position + 2 < len(body) and body[position + 2] == "(":
                    pin = body[position + 1]
                    depth = 0
                    end = position + 2
                    while True:
                        if body[end] == "(":
                            depth += 1
                        elif body[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = body[position + 3:end]
                    position = end + 1
                else:
                    position += 1
            module.instances.append((cell, name.lstrip("\\"), pins))
    return modules


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Netlist:
    """Connectivity of one module: every net's loads and every instance's output nets."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.outputs = {}
        self.scan_flops = []
        clocks = {}
        tied = set()
        for cell, name, pins in module.instances:
            master = cells.get(cell)
            if master is None:
                raise SystemExit(f"FAIL scan_flush: no model of cell {cell} ({name})")
            for pin, expression in pins.items():
                nets = [find(net) for net in bits(module, expression)]
                if pin not in master.ports:
                    raise SystemExit(f"FAIL scan_flush: cell {cell} has no pin {pin} ({name})")
                names = port_bits(master, pin)
                for bit_name, net in zip(names, nets):
                    if master.ports[pin][0] == "output":
                        self.outputs[(name, bit_name)] = net
                    else:
                        self.loads.setdefault(net, []).append((cell, name, bit_name))
            if "SCD" in master.ports and "Q" in master.ports:
                self.scan_flops.append(name)
                clocks[name] = find(bits(module, pins.get("CLK", ["1'bx"]))[0])
            if cell.startswith("sg13g2_tie"):
                tied.update(self.outputs[(name, pin)] for pin in master.ports if master.ports[pin][0] == "output"
                            and (name, pin) in self.outputs)
        # Spare flip-flops, whose clock is tied, belong to no chain.
        self.unclocked = [name for name in self.scan_flops if clocks[name] in tied or clocks[name].startswith("1'b")]
        self.scan_flops = [name for name in self.scan_flops if name not in self.unclocked]
        self.port_of = {}
        for port, (direction, _, _) in module.ports.items():
            for bit_name in port_bits(module, port):
                if direction == "output":
                    self.port_of.setdefault(find(bit_name), []).append(bit_name)

    def net_of_port(self, bit_name):
        return self.find(bit_name)

    def next_links(self, net):
        """What a net reaches through buffers: scan inputs, partition scan inputs and output ports."""
        found = []
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            net, inverted = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inverted))
            for cell, name, pin in self.loads.get(net, []):
                if pin == "SCD":
                    found.append(("flop", name, inverted))
                elif cell == PARTITION and pin.startswith("scan_in"):
                    found.append(("partition", (name, pin), inverted))
                elif re.match(r"sg13g2_(buf|dlygate|dlyb)", cell) and pin == "A":
                    waiting.append((self.outputs[(name, "X")], inverted))
                elif re.match(r"sg13g2_inv", cell) and pin == "A":
                    waiting.append((self.outputs[(name, "Y")], 1 - inverted))
        return found


def trace_chain(netlist, start, partition_netlist, faults, label):
    """Length, inversion and end port of the chain that starts at an input port bit."""
    net = netlist.net_of_port(start)
    length = 0
    inverted = 0
    visited = set()
    while True:
        links = netlist.next_links(net)
        if len(links) != 1:
            described = ", ".join(f"{kind} {name}" for kind, name, _ in links) or "nothing"
            faults.append(f"{label}: after {length} flip-flops the chain reaches {described}")
            return length, inverted, None
        kind, name, flipped = links[0]
        inverted ^= flipped
        if kind == "port":
            return length, inverted, name
        if kind == "flop":
            if name in visited:
                faults.append(f"{label}: the chain loops back to {name}")
                return length, inverted, None
            visited.add(name)
            length += 1
            net = netlist.outputs[(name, "Q")]
            netlist.chained.add(name)
            netlist.order.append(f"{label} {length} {name}")
            continue
        instance, pin = name
        inner, inner_inverted, inner_end = trace_chain(
            partition_netlist, pin, None, faults, f"{label} in {instance}")
        if inner_end is None:
            return length, inverted, None
        length += inner
        inverted ^= inner_inverted
        netlist.partition_chains.append((instance, pin, inner_end))
        net = netlist.outputs[(instance, inner_end)]


def run(command, log, cwd=None):
    with open(log, "w") as channel:
        finished = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=cwd)
    return finished.returncode


def cell_models(out):
    """Cell models from the kit's Liberty, the clock gates' model and empty SRAM boxes."""
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    cells = out / "cells.v"
    srams = out / "srams.v"
    if not cells.exists() or not srams.exists():
        sram_files = []
        for name in SRAM_NAMES:
            file = platform / f"{name}_{SRAM_CORNER}.lib"
            sram_files.append(file if file.exists() else kit / f"{name}_{SRAM_CORNER}.lib")
        script = (f"read_liberty -ignore_miss_func {platform / f'sg13g2_stdcell_{CELL_CORNER}.lib'}; "
                  f"write_verilog -noattr {cells}; design -reset; "
                  + "".join(f"read_liberty -lib {file}; " for file in sram_files)
                  + f"write_verilog -noattr -blackboxes {srams}")
        if run(["yosys", "-q", "-p", script], out / "models.log") != 0:
            raise SystemExit(f"FAIL scan_flush: Yosys could not write the cell models, see {out / 'models.log'}")
    gates = out / "clock_gates.v"
    gates.write_text(CLOCK_GATE_MODELS)
    return [cells, gates, srams]


def testbench(module, chains, cycles):
    """A bench that shifts a pseudo-random pattern into each chain and checks each output."""
    count = len(chains)
    lengths = ", ".join(str(length) for _, _, length, _, _ in chains)
    inversions = ", ".join(str(inverted) for _, _, _, inverted, _ in chains)
    declarations = []
    for port, (direction, msb, lsb) in module.ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        declarations.append(f"  logic {width}{port};")
    settings = []
    for port, (direction, _, _) in module.ports.items():
        if direction == "input" and port not in ("clk", "scan_en", "scan_in"):
            value = "'1" if port == "rst_n" else "'0"
            settings.append(f"    {port} = {value};")
    return f"""// Scan flush bench written by scripts/measure/scan_flush.py
module flush_bench;
{chr(10).join(declarations)}
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};
  logic [CHAINS-1:0] applied [CYCLES];
  logic [31:0] state [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int failed;

  {module.name} dut (.*);

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
{chr(10).join(settings)}
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (applied[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            if (errors[chain] < 5) begin
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], applied[cycle - LENGTH[chain]][chain] ^ INVERTED[chain]);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
        applied[cycle][chain] = state[chain][0];
      end
      scan_in = applied[cycle];
      #5 clk = 1'b1;
      #10 clk = 1'b0;
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed = 1;
      end
    end
    if (failed != 0) begin
      $display("FLUSH FAIL");
    end else begin
      $display("FLUSH PASS");
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="the level's module: prach_ant or prach_top")
    parser.add_argument("--partition", help="the partition's final netlist, for the top")
    parser.add_argument("--out", default="build/measure/scan")
    parser.add_argument("--extra", type=int, default=100, help="cycles shifted after the longest chain is full")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlists = [arguments.netlist] + ([arguments.partition] if arguments.partition else [])
    for file in netlists:
        if not pathlib.Path(file).is_file():
            print(f"FAIL scan_flush: missing file {file}")
            return 1

    # CONNECTIVITY
    models = cell_models(out)
    cells = {}
    for model in models:
        parse_verilog(model, cells, ports_only=True)
    design = {}
    for file in netlists:
        parse_verilog(file, design)
    if arguments.top not in design:
        print(f"FAIL scan_flush: no module {arguments.top} in {arguments.netlist}")
        return 1
    partition = None
    if PARTITION in design and arguments.top != PARTITION:
        cells[PARTITION] = design[PARTITION]
        partition = Netlist(design[PARTITION], cells)
        partition.chained = set()
        partition.partition_chains = []
    top = Netlist(design[arguments.top], cells)
    top.chained = set()
    top.partition_chains = []
    top.order = []
    if partition is not None:
        partition.order = []

    # CHAINS, FROM THE NETLIST
    faults = []
    module = design[arguments.top]
    chains = []
    for start in port_bits(module, "scan_in"):
        index = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else 0
        if partition is not None:
            partition.chained = set()
        length, inverted, end = trace_chain(top, start, partition, faults, f"chain {index}")
        expected = f"scan_out[{index}]" if "[" in start else "scan_out"
        if end is not None and end != expected:
            faults.append(f"chain {index}: starts at {start} and ends at {end}")
        chains.append((index, start, length, inverted, end))
    unchained = sorted(set(top.scan_flops) - top.chained)
    if unchained:
        faults.append(f"{len(unchained)} scan flip-flops of {arguments.top} are on no chain, such as {unchained[0]}")
    if partition is not None:
        used = {}
        for instance, pin, end in top.partition_chains:
            used.setdefault(instance, set()).add(pin)
        for cell, name, _ in module.instances:
            if cell == PARTITION and len(used.get(name, ())) != len(port_bits(design[PARTITION], "scan_in")):
                faults.append(f"{name}: only {sorted(used.get(name, ()))} of its chains are on a top chain")
        partition.chained = set()
        for pin in port_bits(design[PARTITION], "scan_in"):
            trace_chain(partition, pin, None, [], "partition")
        unchained = sorted(set(partition.scan_flops) - partition.chained)
        if unchained:
            faults.append(f"{len(unchained)} scan flip-flops of {PARTITION} are on no chain, such as {unchained[0]}")
    chains.sort()
    (out / "chains.txt").write_text("\n".join(top.order) + "\n")
    report = [f"{arguments.top}: {len(top.scan_flops)} clocked scan flip-flops at this level, "
              f"{len(top.unclocked)} spare ones with a tied clock left out"]
    if partition is not None:
        report.append(f"{PARTITION}: {len(partition.scan_flops)} clocked scan flip-flops in each copy, "
                      f"{len(partition.unclocked)} spare ones left out")
    for index, start, length, inverted, end in chains:
        report.append(f"chain {index}: {start} to {end}, {length} flip-flops, {'inverted' if inverted else 'not inverted'}")
    print("\n".join(report))
    for fault in faults:
        print(f"trace fault: {fault}")

    # SIMULATION
    cycles = max(length for _, _, length, _, _ in chains) + arguments.extra
    bench = out / "flush_bench.sv"
    bench.write_text(testbench(module, chains, cycles))
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "flush_bench",
               "-Mdir", str(build), "-o", "flush", "-CFLAGS", "-O1"]
    command += [str(model) for model in models] + [str(pathlib.Path(file).resolve()) for file in netlists] + [str(bench)]
    if run(command, out / "build.log") != 0:
        print(f"FAIL scan_flush: Verilator could not build the bench, see {out / 'build.log'}")
        return 1
    code = run([str(build / "flush"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"], out / "run.log")
    text = (out / "run.log").read_text()
    print("\n".join(line for line in text.splitlines() if line.startswith(("chain", "mismatch", "FLUSH"))))
    if code != 0 or "FLUSH PASS" not in text:
        faults.append("the simulated flush does not match the chains of the netlist")
    if faults:
        for fault in faults:
            print(f"FAIL scan_flush: {fault}")
        return 1
    print(f"PASS scan_flush: {len(chains)} chains of {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
