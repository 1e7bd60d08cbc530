#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain flush simulation of a netlist
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
VT_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CPUS = os.environ.get("CHECK_CPUS", "0-2")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log, timeout, cwd=None):
    tool = command[0]
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
    if shutil.which("taskset"):
        command = ["taskset", "-c", CPUS, *command]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{tool} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{tool} exit {result.returncode} (log {log})")


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self.parse()

    def parse(self):
        if not self.path.is_file():
            fail(f"no netlist {self.path}")
        text = self.path.read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    fail(f"{self.path.name}: more than one module, a flat netlist is needed")
                self.top = self.name(self.take())
                self.skip_group("(", ")")
                self.expect(";")
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            elif re.match(r"^[A-Za-z_\\]", word) and self.top:
                self.instance(word)
            else:
                fail(f"{self.path.name}: unparsed text near '{' '.join(self.tokens[self.position - 1:self.position + 8])}'")
        if not self.top:
            fail(f"{self.path.name}: no module")

    def take(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path.name}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.take()
        if found != token:
            fail(f"{self.path.name}: expected '{token}', found '{found}' near token {self.position}")

    def skip_group(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            token = self.take()
            depth += (token == opening) - (token == closing)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            bits = (msb, lsb)
        while True:
            name = self.name(self.take())
            if bits:
                self.widths[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, bits)
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                fail(f"{self.path.name}: unparsed declaration of {name}")

    def bits_of(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"{self.path.name}: unparsed concatenation near token {self.position}")
        match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$", token)
        if match:
            width = int(match.group(1) or 32)
            digits = match.group(3).replace("_", "").lower()
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[match.group(2).lower()]
            if any(c in "xz?" for c in digits):
                return ["1'bx"] * width
            value = int(digits, base)
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        if not re.match(r"^[A-Za-z_\\]", token):
            fail(f"{self.path.name}: unparsed expression '{token}' near token {self.position}")
        name = self.name(token)
        if self.peek() != "[":
            return self.bits_of(name)
        self.take()
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            last = int(self.take())
            self.expect("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.expect("]")
        return [f"{name}[{first}]"]

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            fail(f"{self.path.name}: assign of unequal widths to {left[0]}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, cell):
        name = self.name(self.take())
        if name == "#":
            fail(f"{self.path.name}: parameterised instance of {cell}")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.name(self.take())
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 1000:
                fail(f"assign loop at {bit}")
        return bit


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

FLOP_MODEL = """\
module {name} (CLK, D, {pins}{output});
  input CLK, D{inputs};
  output {output};
  reg {output};
  reg clock_was;
  wire next = {next};
  initial clock_was = 1'bx;
  // A rise from or to X loads only a value that the flop already holds.
  always @(CLK) begin
    if (clock_was === 1'b0 && CLK === 1'b1)
      {output} <= next;
    else if ((clock_was === 1'b0 && CLK !== 1'b0) || (clock_was !== 1'b1 && CLK === 1'b1))
      {output} <= ({output} === next) ? {output} : 1'bx;
    clock_was = CLK;
  end
endmodule
"""

GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = (enable === (ENA | SE)) ? enable : 1'bx;
  assign GCLK = CLK & enable;
endmodule
"""


def sequential_models():
    models = []
    for flavour in VT_FLAVOURS:
        suffix = f"_ASAP7_75t_{flavour}"
        for size in ("x1", "x2", "x3"):
            models.append(FLOP_MODEL.format(name=f"DFFHQN{size}{suffix}", pins="", inputs="", output="QN", next="~D"))
        models.append(FLOP_MODEL.format(name=f"DFFHQx4{suffix}", pins="", inputs="", output="Q", next="D"))
        for size in ("x1", "x2", "x3", "x4"):
            models.append(FLOP_MODEL.format(name=f"SDFH{size}{suffix}", pins="SE, SI, ", inputs=", SE, SI",
                                            output="QN", next="SE ? ~SI : ~D"))
        for size in ("x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"):
            models.append(GATE_MODEL.format(name=f"ICG{size}{suffix}"))
    return "".join(models)


def physical_models():
    """Empty modules for taps, fillers and decaps, which have no function."""
    models = []
    for flavour in VT_FLAVOURS:
        lef = PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not lef.is_file():
            fail(f"no cell LEF {lef}")
        for name in re.findall(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\w*)", lef.read_text(), flags=re.M):
            models.append(f"module {name} ();\nendmodule\n")
    return "".join(models)


def liberty_files(groups):
    files = []
    for group in groups:
        for flavour in VT_FLAVOURS.values():
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {flavour} Liberty under {PLATFORM / 'lib' / 'NLDM'}")
            files.append(found[0])
    return files


def cell_models(work):
    """Writes cells.v for simulation and returns the pin directions and one-input functions of every cell."""
    work.mkdir(parents=True, exist_ok=True)
    combinational = work / "liberty_cells.v"
    reference = work / "liberty_seq.v"
    script = work / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(["AO", "INVBUF", "OA", "SIMPLE"])]
    lines.append(f"write_verilog -noattr {combinational}")
    lines.append("design -reset")
    lines += [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(["SEQ"])]
    lines.append(f"write_verilog -noattr {reference}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log", 300)

    own = sequential_models() + physical_models()
    for macro in MACROS:
        path = ROOT / "tb" / "macros" / f"{macro}.sv"
        if not path.is_file():
            fail(f"no macro model {path}")
    models = work / "cells.v"
    models.write_text("// Generated by scripts/scan_shift.py from the ASAP7 Liberty files\n"
                      + "`timescale 1ns/1ps\n" + combinational.read_text() + own)
    cells = module_pins(combinational.read_text() + own)
    for name, info in module_pins(reference.read_text()).items():
        if name in cells:
            cells[name]["liberty"] = info["body"]
    for macro in MACROS:
        text = (ROOT / "tb" / "macros" / f"{macro}.sv").read_text()
        outputs = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
        inputs = set(re.findall(r"input\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
        cells[macro] = {"inputs": inputs, "outputs": outputs, "body": "", "macro": True}
    return models, cells


def module_pins(text):
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M):
        body = match.group(2)
        inputs, outputs = set(), set()
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
            for pin in names.split(","):
                (inputs if kind == "input" else outputs).add(pin.strip())
        cells[match.group(1)] = {"inputs": inputs, "outputs": outputs, "body": body}
    return cells


def evaluate(body, output, values):
    """Value of an output of a Yosys cell model, with each register taken as its next state."""
    definitions = {}
    for target, source in re.findall(r"assign\s+(\w+)\s*=\s*([^;]+);", body):
        definitions[target] = source
    for target, source in re.findall(r"(\w+)\s*<=\s*([^;]+);", body):
        definitions.setdefault(target, source)

    def value(name, depth=0):
        if name in values:
            return values[name]
        if depth > 50 or name not in definitions:
            raise KeyError(name)
        source = definitions[name].replace("1'h1", "1").replace("1'h0", "0")
        if "?" in source:
            raise KeyError(name)
        names = set(re.findall(r"[A-Za-z_]\w*", source))
        local = {item: value(item, depth + 1) for item in names}
        return eval(source, {"__builtins__": {}}, local) & 1

    return value(output)


def single_input_function(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
    if "function" not in cell:
        cell["function"] = one_input_table(cell)
    return cell["function"]


def one_input_table(cell):
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    (pin,), (output,) = cell["inputs"], cell["outputs"]
    try:
        table = [evaluate(cell["body"], output, {pin: value}) for value in (0, 1)]
    except (KeyError, SyntaxError, NameError):
        return None
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))


def shift_polarity(cell):
    """+1 or -1 from SI to the output in shift, from the cell's Liberty next state."""
    if "liberty" not in cell or len(cell["outputs"]) != 1:
        return None
    (output,) = cell["outputs"]
    table = {}
    try:
        for data in (0, 1):
            for scan in (0, 1):
                table[data, scan] = evaluate(cell["liberty"], output, {"CLK": 0, "D": data, "SE": 1, "SI": scan})
    except (KeyError, SyntaxError, NameError):
        return None
    if table[0, 0] != table[1, 0] or table[0, 1] != table[1, 1] or table[0, 0] == table[0, 1]:
        return None
    return 1 if table[0, 1] == 1 else -1


# ----------------------------------------------------------------------------
# Netlist from a database
# ----------------------------------------------------------------------------

def netlist_from(path, work):
    path = Path(path)
    if not path.is_file():
        fail(f"no netlist or database {path}")
    if path.suffix != ".odb":
        return path
    work.mkdir(parents=True, exist_ok=True)
    lef = PLATFORM / "lef"
    script = work / "write_netlist.tcl"
    netlist = work / (path.stem + ".v")
    script.write_text("\n".join([
        f"read_lef {lef}/asap7_tech_1x_201209.lef",
        *[f"read_lef {lef}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in VT_FLAVOURS],
        *[f"read_lef {lef}/{macro}.lef" for macro in MACROS],
        f"read_db {path.resolve()}",
        f"write_verilog {netlist}",
    ]) + "\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log", 600)
    if not netlist.is_file():
        fail(f"openroad wrote no netlist from {path}")
    return netlist


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def drivers(netlist, cells):
    driven = {}
    for cell_name, name, pins in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"no model for cell {cell_name} ({name})")
        for pin, bits in pins.items():
            if pin not in cell["inputs"] and pin not in cell["outputs"]:
                fail(f"{name}: cell {cell_name} has no pin {pin}")
            if pin in cell["outputs"]:
                for bit in bits:
                    bit = netlist.resolve(bit)
                    if bit in driven:
                        fail(f"net {bit} has two drivers, {driven[bit][1]} and {name}")
                    driven[bit] = (cell_name, name, pin, pins)
    return driven


def trace_chain(index, netlist, cells, driven):
    """Scan flops of chain index from scan_in to scan_out, and the inversions on the way."""
    flops = []
    inversions = 0
    net = netlist.resolve(f"scan_out[{index}]")
    target = netlist.resolve(f"scan_in[{index}]")
    visited = set()
    while net != target:
        if net in visited:
            fail(f"chain {index}: loop at net {net}")
        visited.add(net)
        if net not in driven:
            fail(f"chain {index}: net {net} has no cell driver and is not scan_in[{index}]")
        cell_name, name, pin, pins = driven[net]
        cell = cells[cell_name]
        kind = single_input_function(cell)
        if kind:
            (input_pin,) = cell["inputs"]
            inversions += kind == "inverter"
            bits = pins.get(input_pin) or []
        elif {"SE", "SI"} <= cell["inputs"]:
            polarity = shift_polarity(cell)
            if polarity is None:
                fail(f"chain {index}: no shift function for {cell_name}")
            inversions += polarity < 0
            flops.append((name, cell_name, pins))
            bits = pins.get("SI") or []
        else:
            fail(f"chain {index}: net {net} is driven by {name} ({cell_name}), not by a scan flop, buffer or inverter")
        if len(bits) != 1:
            fail(f"chain {index}: {name} has no single-bit input")
        net = netlist.resolve(bits[0])
    flops.reverse()
    return flops, inversions % 2


def scan_enable_polarity(bits, netlist, cells, driven):
    net = netlist.resolve(bits[0]) if len(bits) == 1 else None
    target = netlist.resolve("scan_en")
    inversions = 0
    for _ in range(200):
        if net == target:
            return inversions % 2
        if net not in driven:
            return None
        cell_name, name, pin, pins = driven[net]
        kind = single_input_function(cells[cell_name])
        if not kind:
            return None
        (input_pin,) = cells[cell_name]["inputs"]
        inversions += kind == "inverter"
        net = netlist.resolve((pins.get(input_pin) or [None])[0])
    return None


def read_chain_report(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no chain report {path}")
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        fail(f"{path}: no chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: unparsed line '{line}'")
        unescape = lambda text: text.replace("\\[", "[").replace("\\]", "]")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                  "first": unescape(fields[3]), "last": unescape(fields[4])}
    return chains


# ----------------------------------------------------------------------------
# Flush testbench
# ----------------------------------------------------------------------------

TESTBENCH = """\
// Generated by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
  reg [{last_chain}:0] pattern [0:{cycles_less}];
  integer cycle, log;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    log = $fopen("{out_file}", "w");
{idle}
    scan_en = 1'b1;
    clk = 1'b0;
    hclk = 1'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #({period} * 0.1);
      $fwrite(log, "%b\\n", scan_out);
      scan_in = pattern[cycle];
      #({period} * 0.4);
      clk = 1'b1;
      hclk = 1'b1;
      #({period} * 0.5);
      clk = 1'b0;
      hclk = 1'b0;
    end
    $fclose(log);
    $display("SHIFT DONE %0d", cycle);
    $finish;
  end
endmodule
"""


def testbench(netlist, work, chains, cycles, period_ns, pattern_file, out_file):
    declarations, connections, idle = [], [], []
    for name, (direction, bits) in netlist.ports.items():
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        declarations.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("clk", "hclk", "scan_en", "scan_in"):
            value = "'1" if name in ("rst_n", "hresetn") else "'0"
            idle.append(f"    {name} = {value};")
    for required in ("clk", "hclk", "scan_en", "scan_in", "scan_out"):
        if required not in netlist.ports:
            fail(f"{netlist.path.name}: no port {required}")
    text = TESTBENCH.format(declarations="\n".join(declarations), connections=",\n".join(connections),
                            idle="\n".join(idle), top=netlist.top, last_chain=chains - 1, cycles=cycles,
                            cycles_less=cycles - 1, period=period_ns, pattern_file=pattern_file, out_file=out_file)
    path = work / "scan_shift_tb.v"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Flushes a random pattern through every scan chain of a netlist.")
    parser.add_argument("design", help="netlist (.v) or database (.odb) with stitched chains")
    parser.add_argument("--chains", default=str(ROOT / "build/cmd/reports/4_1_scan_chains.txt"),
                        help="chain table written by the scan stage")
    parser.add_argument("--work", default=str(ROOT / "build/cmd/checks/scan_shift"))
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--extra", type=int, default=256, help="random bits shifted into each chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = read_chain_report(arguments.chains)
    count = len(report)
    if sorted(report) != list(range(count)) or count == 0:
        fail(f"{arguments.chains}: chains are not numbered 0 to {count - 1}")

    # Netlist and structure
    netlist = Netlist(netlist_from(arguments.design, work))
    models, cells = cell_models(work)
    driven = drivers(netlist, cells)
    width = netlist.ports.get("scan_in", ("", None))[1]
    if not width or width[0] - width[1] + 1 != count:
        fail(f"scan_in is not {count} bits wide")

    ports = {}
    for port in [f"scan_{kind}[{index}]" for kind in ("in", "out") for index in range(count)]:
        net = netlist.resolve(port)
        if net in ports:
            fail(f"{port} and {ports[net]} are one net")
        ports[net] = port

    problems = []
    traced = {}
    on_chain = set()
    for index in range(count):
        flops, parity = trace_chain(index, netlist, cells, driven)
        traced[index] = (flops, parity)
        expected = report[index]
        names = [name for name, _, _ in flops]
        on_chain.update(names)
        if len(flops) != expected["length"]:
            problems.append(f"chain {index}: {len(flops)} flops in the netlist, {expected['length']} in the chain table")
        if flops and (names[0] != expected["first"] or names[-1] != expected["last"]):
            problems.append(f"chain {index}: runs from {names[0]} to {names[-1]}, the table gives "
                            f"{expected['first']} to {expected['last']}")
        for name, cell_name, pins in flops:
            if scan_enable_polarity(pins.get("SE", []), netlist, cells, driven) != 0:
                problems.append(f"chain {index}: SE of {name} is not driven from scan_en")

    registers = [name for cell_name, name, _ in netlist.instances
                 if cell_name.startswith(("DFF", "SDF"))]
    outside = [name for name in registers if name not in on_chain]
    if outside:
        problems.append(f"{len(outside)} flip-flops are on no chain, e.g. {outside[0]}")

    # Pattern and simulation
    generator = random.Random(arguments.seed)
    longest = max(len(flops) for flops, _ in traced.values())
    cycles = longest + arguments.extra + 1
    # Random bits lead and zeros follow. Only the random window toggles the logic as it travels, which keeps
    # the simulation short, and the zeros behind it are checked as well.
    patterns = [[generator.randint(0, 1) if cycle < arguments.extra else 0 for cycle in range(cycles)]
                for _ in range(count)]
    pattern_file = work / "scan_in.mem"
    with open(pattern_file, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(count))) + "\n")
    out_file = work / "scan_out.txt"
    bench = testbench(netlist, work, count, cycles, arguments.period_ns, pattern_file, out_file)
    simulation = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", str(bench), str(models),
         *[str(ROOT / "tb" / "macros" / f"{macro}.sv") for macro in MACROS], str(netlist.path)],
        work / "iverilog.log", 600)
    run(["vvp", "-n", str(simulation)], work / "vvp.log", arguments.timeout)
    if "SHIFT DONE" not in (work / "vvp.log").read_text():
        fail(f"simulation ended early (log {work / 'vvp.log'})")

    samples = out_file.read_text().split()
    if len(samples) != cycles or any(len(sample) != count for sample in samples):
        fail(f"{out_file}: {len(samples)} samples of scan_out for {cycles} cycles")
    rows = []
    for index in range(count):
        flops, parity = traced[index]
        length = len(flops)
        wrong, unknown, first = 0, 0, None
        for cycle in range(length, cycles):
            seen = samples[cycle][count - 1 - index]
            expected = str(patterns[index][cycle - length] ^ parity)
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                wrong += 1
            if seen != expected and first is None:
                first = cycle
        rows.append(f"  {index:<5} {report[index]['clock']:<5} {length:>7} {'inverting' if parity else 'true':<10} "
                    f"{wrong:>6} {unknown:>8}")
        if wrong or unknown:
            problems.append(f"chain {index}: {wrong} wrong and {unknown} unknown bits of {cycles - length} at "
                            f"scan_out[{index}], first in shift cycle {first}")

    print(f"  {'chain':<5} {'clock':<5} {'length':>7} {'polarity':<10} {'wrong':>6} {'unknown':>8}")
    print("\n".join(rows))
    for problem in problems:
        print(f"FAIL  {problem}")
    total = sum(len(flops) for flops, _ in traced.values())
    if problems:
        print(f"SCAN SHIFT FAIL: {len(problems)} problems, {count} chains, {total} flops ({netlist.path.name})")
        return 1
    print(f"SCAN SHIFT PASS: {count} chains, {total} flops, {arguments.extra} random bits flushed through each "
          f"({netlist.path.name})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
