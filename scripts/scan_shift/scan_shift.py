#!/usr/bin/env python3
# usage: scripts/scan_shift/scan_shift.py NETLIST... --top NAME --out DIR [--chains N] [--margin BITS] [--seed N]
# A NETLIST ending in .odb is written out as Verilog with openroad first.
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PERIOD_NS = 10
CLOCKS = ("clk", "pclk")

# The kit's models switch every flop output in zero time, so a flop behind a deep clock tree can take
# the new data of the flop before it in the same edge. The run-time copies give flop outputs this delay
# and leave every other cell at zero. They also drop the gates that feed only the timing checks, which
# iverilog does not run without -gspecify, and this halves the run time.
CLOCK_TO_OUTPUT_NS = 0.1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|[()\[\]{}:;,.=#]")


class CheckFailed(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits(name) if name in self.ports else []


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name
    return token


def parse_netlist(path, modules):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckFailed(f"{path}: netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckFailed(f"{path}: expected {expected!r} and found {token!r} at token {position}")
        position += 1
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise CheckFailed(f"{path}: expected a number and found {token!r}")
        return int(token)

    def expression(module):
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression(module)
                if take() == "}":
                    return result
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if token[0].isdigit():
            return [None]
        name = identifier(token)
        if peek() != "[":
            return module.bits(name)
        take("[")
        msb = number()
        if peek() == ":":
            take(":")
            lsb = number()
            take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        take("]")
        return [f"{name}[{msb}]"]

    module = None
    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(identifier(take()))
            while take() != ";":
                pass
        elif token == "endmodule":
            if module.name in modules:
                raise CheckFailed(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
            module = None
        elif token in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                msb = number()
                take(":")
                lsb = number()
                take("]")
                span = (msb, lsb)
            while True:
                name = identifier(take())
                if span:
                    module.ranges[name] = span
                if token != "wire":
                    module.ports[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            target = expression(module)
            take("=")
            source = expression(module)
            take(";")
            module.assigns.append((target, source))
        elif module is not None:
            cell = identifier(token)
            if peek() == "#":
                raise CheckFailed(f"{path}: parameters on instance of {cell} are not expected in a netlist")
            name = identifier(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = identifier(take())
                take("(")
                pins[pin] = [] if peek() == ")" else expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell, name, pins))
        else:
            raise CheckFailed(f"{path}: unexpected {token!r} outside a module")
    if module is not None:
        raise CheckFailed(f"{path}: module {module.name} has no endmodule")


def netlist_from_odb(odb, directory):
    """Writes DIRECTORY/BLOCK.v from a database and returns its path."""
    directory.mkdir(parents=True, exist_ok=True)
    script = directory / "write_netlist.tcl"
    script.write_text(f"read_db {{{Path(odb).resolve()}}}\n"
                      f"set netlist {directory.resolve()}/[[ord::get_db_block] getName].v\n"
                      "write_verilog $netlist\n"
                      "puts \"NETLIST $netlist\"\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=600)
    written = re.findall(r"^NETLIST (\S+)$", result.stdout, flags=re.M)
    if result.returncode != 0 or len(written) != 1 or not Path(written[0]).is_file():
        raise CheckFailed(f"openroad could not write a netlist from {odb}: {result.stderr.strip()[-400:]}")
    return Path(written[0])


# chain tracing

def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL"))


def repeater_inverts(cell):
    if cell.startswith(("INV", "CKINV")):
        return True
    if cell.startswith(("BUF", "HB")):
        return False
    return None


class Chain:
    def __init__(self, number):
        self.number = number
        self.length = 0
        self.inverted = False
        self.order = []
        self.complete = False


class Level:
    """Scan chains of one module, with those of the hardened modules it instantiates."""

    def __init__(self, module, modules, levels):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.flops = []
        self.segments = []
        self.unscanned = []
        self.hardened = {}

        for cell, name, pins in module.instances:
            single = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}
            if cell in modules:
                if cell not in levels:
                    levels[cell] = Level(modules[cell], modules, levels)
                inner = levels[cell]
                self.hardened[name] = cell
                scan_in = modules[cell].port_bits("scan_in")
                scan_out = modules[cell].port_bits("scan_out")
                for pin, bits in (("scan_in", pins.get("scan_in", [])), ("scan_out", pins.get("scan_out", []))):
                    expected = len(scan_in if pin == "scan_in" else scan_out)
                    if len(bits) != expected:
                        raise CheckFailed(f"{name}.{pin} connects {len(bits)} bits of {expected}")
                for index, net in enumerate(reversed(pins["scan_in"])):
                    self.add_load(net, ("segment", name, index))
                for index, net in enumerate(reversed(pins["scan_out"])):
                    self.drivers[(name, index)] = net
                for chain in inner.chains:
                    self.segments.append((name, chain.number))
            elif is_scan_flop(cell):
                self.flops.append(name)
                self.add_load(single.get("SI"), ("flop", name))
                self.drivers[name] = single.get("QN")
            elif is_register(cell):
                self.unscanned.append(name)
            elif repeater_inverts(cell) is not None:
                self.add_load(single.get("A"), ("repeater", name, repeater_inverts(cell)))
                self.drivers[name] = single.get("Y")
        for target, source in module.assigns:
            if len(target) != len(source):
                raise CheckFailed(f"{module.name}: assign of {len(source)} bits to {len(target)} bits")
            for target_net, source_net in zip(target, source):
                self.add_load(source_net, ("assign", target_net))

        self.inputs = module.port_bits("scan_in")
        self.outputs = module.port_bits("scan_out")
        self.faults = []
        if not self.inputs or len(self.inputs) != len(self.outputs):
            raise CheckFailed(f"{module.name}: scan_in has {len(self.inputs)} bits and scan_out {len(self.outputs)}")
        self.chains = [self.trace(number, net, levels) for number, net in enumerate(reversed(self.inputs))]

        on_chain = {name for chain in self.chains for name, _ in chain.order}
        for name in self.flops:
            if name not in on_chain:
                self.faults.append(f"scan flop {name} is on no chain")
        for name, number in self.segments:
            if f"{name}/{number}" not in on_chain:
                self.faults.append(f"chain {number} of {name} is on no chain")
        for name in self.unscanned:
            self.faults.append(f"register {name} has no scan input")

    def add_load(self, net, load):
        if net is not None:
            self.loads.setdefault(net, []).append(load)

    def next_stops(self, net):
        """Flops, segments and scan outputs that a net reaches through repeaters, with the polarity on the way."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                stops.append(("output", net, inverted))
            for load in self.loads.get(net, []):
                if load[0] == "repeater":
                    if self.drivers[load[1]] is not None:
                        pending.append((self.drivers[load[1]], inverted ^ load[2]))
                elif load[0] == "assign":
                    pending.append((load[1], inverted))
                else:
                    stops.append(load + (inverted,))
        return stops

    def trace(self, number, net, levels):
        chain = Chain(number)
        start = net
        visited = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = f"after {chain.order[-1][0]}" if chain.order else f"at {start}"
                found = ", ".join(f"{stop[0]} {stop[1]}" for stop in stops) or "nothing"
                self.faults.append(f"chain {number} cannot be traced {where}: its net {net} reaches {found}")
                return chain
            stop = stops[0]
            chain.inverted ^= stop[-1]
            if stop[0] == "output":
                if stop[1] != self.outputs[len(self.outputs) - 1 - number]:
                    self.faults.append(f"chain {number} leaves at {stop[1]}")
                else:
                    chain.complete = True
                return chain
            key = stop[1] if stop[0] == "flop" else f"{stop[1]}/{stop[2]}"
            if key in visited:
                self.faults.append(f"chain {number} loops back to {key}")
                return chain
            visited.add(key)
            if stop[0] == "flop":
                chain.order.append((key, 1))
                chain.length += 1
                chain.inverted ^= True
                net = self.drivers[stop[1]]
            else:
                inner = levels[self.hardened[stop[1]]].chains[stop[2]]
                chain.order.append((key, inner.length))
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                net = self.drivers[(stop[1], stop[2])]
            if net is None:
                self.faults.append(f"chain {number} stops at {key}, whose output is unconnected")
                return chain


# simulation

def cell_models(platform, flavors, out):
    """Run-time copies of the kit's cell models, one set for each threshold flavour in the netlists."""
    sources = sorted((Path(platform) / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    sources.append(Path(platform) / "verilog" / "stdcell" / "empty.v")
    if len(sources) < 6 or not all(source.exists() for source in sources):
        raise CheckFailed(f"cell models not found under {platform}/verilog/stdcell")
    models = out / "cells"
    models.mkdir(exist_ok=True)
    copies = []
    for flavor in sorted(flavors):
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", source.read_text())
            if "_SEQ_" in source.name:
                text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, ", text, flags=re.M)
                if count == 0:
                    raise CheckFailed(f"no flop output found to delay in {source}")
                text = re.sub(r"(\t// Additional timing wires\n).*?(\n\tspecify\n)", r"\1\2", text, flags=re.S)
            copy = models / f"{source.stem}_{flavor}.v"
            copy.write_text(text)
            copies.append(copy)
    return copies


def testbench(module, chains, cycles, out):
    connections = []
    for name, direction in module.ports.items():
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({len(module.port_bits(name))}'d0)")
        else:
            connections.append(f".{name}()")
    connections = ",\n    ".join(connections)
    path = out / "scan_shift_tb.v"
    path.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in = {chains}'d0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  always #{PERIOD_NS / 2} clock = ~clock;

  // every other input, resets included, is held at 0
  {module.name} dut (
    {connections}
  );

  // drive on the falling edge, sample just ahead of the rising edge
  initial begin
    $readmemb("{(out / 'pattern.mem').resolve()}", pattern);
    log = $fopen("{(out / 'scan_out.txt').resolve()}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS / 2 - 0.5} $fdisplay(log, "%b", scan_out);
      if (cycle % 1000 == 999) begin
        $display("cycle %0d", cycle + 1);
        $fflush;
      end
      #{PERIOD_NS / 2 + 0.5};
    end
    $fclose(log);
    $display("SHIFTED {cycles} cycles");
    $finish;
  end
endmodule
""")
    return path


def simulate(netlists, level, modules, platform, margin, seed, out, seconds):
    chains = level.chains
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(chain.length + margin)] for chain in chains]
    cycles = max(chain.length + len(pattern) for chain, pattern in zip(chains, patterns))
    with open(out / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            bits = [str(pattern[cycle]) if cycle < len(pattern) else "0" for pattern in patterns]
            handle.write("".join(reversed(bits)) + "\n")

    flavors = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            match = re.search(r"_ASAP7_75t_(\w+)$", cell)
            if match:
                flavors.add(match.group(1))
    models = cell_models(platform, flavors, out)
    memories = sorted((ROOT / "views").glob("*.v"))
    bench = testbench(level.module, len(chains), cycles, out)

    # physical-only cells without a kit model get an empty one
    defined = set(modules)
    for path in models + memories:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    empty = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in defined or cell in empty:
                continue
            if pins:
                raise CheckFailed(f"no simulation model for {cell} ({name})")
            empty.add(cell)
    stubs = out / "physical_cells.v"
    stubs.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(empty)))
    models.append(stubs)

    image = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(bench)]
    command += [str(path) for path in netlists] + [str(path) for path in models + memories]
    started = time.time()
    with open(out / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
    if result.returncode != 0:
        errors = [line for line in (out / "compile.log").read_text().splitlines() if "sorry: ifnone" not in line]
        raise CheckFailed("iverilog did not compile the netlist:\n  " + "\n  ".join(errors[:20]))
    compiled = time.time()
    with open(out / "sim.log", "w") as log:
        result = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT,
                                timeout=seconds - (compiled - started))
    if result.returncode != 0 or f"SHIFTED {cycles} cycles" not in (out / "sim.log").read_text():
        raise CheckFailed(f"vvp did not finish {cycles} cycles, see {out / 'sim.log'}")
    print(f"scan_shift: {cycles} cycles at {PERIOD_NS} ns, compile {compiled - started:.0f} s, "
          f"simulation {time.time() - compiled:.0f} s")

    samples = (out / "scan_out.txt").read_text().split()
    if len(samples) != cycles or any(len(sample) != len(chains) for sample in samples):
        raise CheckFailed(f"{out / 'scan_out.txt'} holds {len(samples)} samples of {cycles}")
    results = []
    for chain, pattern in zip(chains, patterns):
        column = len(chains) - 1 - chain.number
        seen = [sample[column] for sample in samples]
        expected = [str(bit) for bit in pattern]
        errors = sum(seen[chain.length + index] != bit for index, bit in enumerate(expected))
        note = "" if errors == 0 else arrival(seen, expected)
        results.append((len(pattern), errors, note))
    return results


def arrival(seen, expected):
    inverse = {"0": "1", "1": "0"}
    for delay in range(len(seen) - len(expected) + 1):
        window = seen[delay:delay + len(expected)]
        if window == expected:
            return f"pattern arrives after {delay} cycles"
        if window == [inverse[bit] for bit in expected]:
            return f"pattern arrives inverted after {delay} cycles"
    unknown = sum(bit not in "01" for bit in seen[-len(expected):])
    return f"pattern never arrives intact, {unknown} unknown bits at the end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, help="the number of chains that the specification gives")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7"))
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "report.txt", "chains.txt"):
        (out / stale).unlink(missing_ok=True)

    try:
        netlists = []
        for path in arguments.netlists:
            if not Path(path).is_file():
                raise CheckFailed(f"{path} not found")
            netlists.append(netlist_from_odb(path, out / "netlist") if path.endswith(".odb") else Path(path))
            print(f"scan_shift: reading {path}")
        modules = {}
        for path in netlists:
            parse_netlist(path, modules)
        if arguments.top not in modules:
            raise CheckFailed(f"no module {arguments.top} in {', '.join(map(str, netlists))}")

        levels = {}
        level = Level(modules[arguments.top], modules, levels)
        levels[arguments.top] = level
        with open(out / "chains.txt", "w") as handle:
            for chain in level.chains:
                for index, (name, length) in enumerate(chain.order):
                    handle.write(f"{chain.number} {index} {name} {length}\n")
        faults = [f"{name}: {fault}" for name, inner in levels.items() for fault in inner.faults]
        print(f"scan_shift: {arguments.top} has {len(level.flops)} scan flops of its own, "
              f"{len(level.segments)} partition segments and {len(level.chains)} chains")
        for chain in level.chains:
            if chain.complete:
                polarity = "inverted" if chain.inverted else "uninverted"
                print(f"scan_shift: chain {chain.number} traced, {chain.length} flops, {polarity}")
            else:
                print(f"scan_shift: chain {chain.number} trace stops after {chain.length} flops")
        if arguments.chains is not None and len(level.chains) != arguments.chains:
            faults.append(f"{arguments.top}: {len(level.chains)} chains, not the {arguments.chains} of the specification")
        if faults:
            raise CheckFailed(f"{len(faults)} fault{'s' * (len(faults) > 1)} in the chains:\n  " + "\n  ".join(faults[:20]))

        results = simulate(netlists, level, modules, arguments.platform, arguments.margin, arguments.seed,
                           out, arguments.seconds)
    except CheckFailed as error:
        print(f"SCAN_SHIFT FAIL: {error}")
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"SCAN_SHIFT FAIL: {error.cmd[0]} ran past {error.timeout:.0f} s")
        return 1

    lines = ["chain  flops  pattern bits  errors  note"]
    for chain, (bits, errors, note) in zip(level.chains, results):
        lines.append(f"{chain.number:5d}  {chain.length:5d}  {bits:12d}  {errors:6d}  {note}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = [str(chain.number) for chain, result in zip(level.chains, results) if result[1]]
    if failed:
        print(f"SCAN_SHIFT FAIL: the pattern does not come through on chain{'s' * (len(failed) > 1)} {', '.join(failed)}")
        return 1
    expected = "" if arguments.chains is None else f" (specification {arguments.chains})"
    print(f"SCAN_SHIFT PASS: {len(level.chains)} chains of {arguments.top}{expected}, "
          f"{sum(c.length for c in level.chains)} flops, every pattern bit through")
    return 0


if __name__ == "__main__":
    sys.exit(main())
