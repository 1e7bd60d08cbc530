#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle to workload standard-cell power ratio
# ============================================================================

import argparse
import filecmp
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
VT_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CPUS = os.environ.get("CHECK_CPUS", "0-2")
BENCH_FILES = ["tb/cmd_power_tb.sv", "tb/cmd_tb_protocol.sv", "tb/cmd_tb.sv"]
BENCH_SCOPE = ["cmd_power_tb", "bench", "dut"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
CLOCK_PORTS = ["clk", "hclk"]
CHECK = "IDLE POWER"


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def cpu_count(cpus):
    count = 0
    for part in cpus.split(","):
        first, _, last = part.partition("-")
        count += int(last or first) - int(first) + 1
    return count


def run(command, log, timeout, cwd=None, environment=None):
    tool = command[0]
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
    if shutil.which("taskset"):
        command = ["taskset", "-c", CPUS, *command]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=environment)
    except subprocess.TimeoutExpired:
        fail(f"{tool} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{tool} exit {result.returncode} (log {log})")
    return Path(log).read_text(errors="replace")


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
        self.declared = set()
        self.wires = []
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
        del self.tokens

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
            self.declared.add(name)
            if bits:
                self.widths[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, bits)
            self.wires += self.bits_of(name)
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


# The tree stage names a buffer after the net it drives, and Verilator rejects an instance
# with the name of a net. Only the net takes a new name, since the SAIF names instances and pins.
def rename_shared_names(path, target):
    netlist = Netlist(path)
    instances = {name for _, name, _ in netlist.instances}
    shared = instances & netlist.declared
    if not shared:
        return 0
    if shared & set(netlist.ports):
        fail(f"{path.name}: port {sorted(shared & set(netlist.ports))[0]} has the name of an instance")
    renames = {name: f"{name}_net" for name in shared}
    taken = sorted(set(renames.values()) & (instances | netlist.declared))
    if taken:
        fail(f"{path.name}: no new name for net {taken[0][:-4]}, {taken[0]} is taken")
    text = path.read_text(errors="replace")

    def replace(match):
        token = match.group(0)
        if token not in renames:
            return token
        before = text[max(0, match.start() - 200):match.start()].rstrip()[-1:]
        after = text[match.end():match.end() + 200].lstrip()[:1]
        if before == "." or after == "(":
            return token
        return renames[token]

    target.write_text(re.sub(r"\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*", replace, text))
    return len(shared)


def netlist_from(path, work):
    path = Path(path)
    if not path.is_file():
        fail(f"no netlist or database {path}")
    netlist = work / (path.stem + ".v")
    written = work / (path.stem + ".new.v")
    written.unlink(missing_ok=True)
    if path.suffix != ".odb":
        renamed = rename_shared_names(path, written)
        if not renamed:
            return path, 0
        if path.resolve() == netlist.resolve():
            fail(f"the netlist {path} lies in the work folder, where its renamed copy would go")
        return keep_unchanged(netlist, written, renamed)
    lef = PLATFORM / "lef"
    script = work / "write_netlist.tcl"
    script.write_text("\n".join([
        f"read_lef {lef}/asap7_tech_1x_201209.lef",
        *[f"read_lef {lef}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in VT_FLAVOURS],
        *[f"read_lef {lef}/{macro}.lef" for macro in MACROS],
        f"read_db {path.resolve()}",
        f"write_verilog {written}",
    ]) + "\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log", 600)
    if not written.is_file():
        fail(f"openroad wrote no netlist from {path}")
    return keep_unchanged(netlist, written, rename_shared_names(written, written))


# An unchanged netlist keeps its date, so Verilator skips it and the simulator build is reused.
def keep_unchanged(netlist, written, renamed):
    if netlist.is_file() and filecmp.cmp(netlist, written, shallow=False):
        written.unlink()
    else:
        written.replace(netlist)
    return netlist, renamed


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

FLOP_MODEL = """\
module {name} (CLK, D, {pins}{output});
  input CLK, D{inputs};
  output reg {output};
  always @(posedge CLK)
    {output} <= {next};
endmodule
"""

# The enable latch is open while CLK is low, so an enable that changes at the
# falling edge (for example from a port) still reaches the next pulse.
GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def liberty_files(groups):
    files = []
    for group in groups:
        for flavour in VT_FLAVOURS.values():
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {flavour} typical Liberty under {LIBERTY}")
            files.append(found[0])
    return files


def sequential_models():
    models = []
    for flavour in VT_FLAVOURS:
        suffix = f"_ASAP7_75t_{flavour}"
        for size in ("x1", "x2", "x3"):
            models.append(FLOP_MODEL.format(name=f"DFFHQN{size}{suffix}", pins="", inputs="", output="QN",
                                            next="~D"))
        models.append(FLOP_MODEL.format(name=f"DFFHQx4{suffix}", pins="", inputs="", output="Q", next="D"))
        for size in ("x1", "x2", "x3", "x4"):
            models.append(FLOP_MODEL.format(name=f"SDFH{size}{suffix}", pins="SE, SI, ", inputs=", SE, SI",
                                            output="QN", next="~(SE ? SI : D)"))
        for size in ("x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"):
            models.append(GATE_MODEL.format(name=f"ICG{size}{suffix}"))
    return "".join(models)


def physical_models():
    models = []
    for flavour in VT_FLAVOURS:
        lef = PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not lef.is_file():
            fail(f"no cell LEF {lef}")
        for name in re.findall(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\w*)", lef.read_text(), flags=re.M):
            models.append(f"module {name} ();\nendmodule\n")
    return "".join(models)


def cell_models(work, netlist):
    combinational = work / "liberty_cells.v"
    combinational.unlink(missing_ok=True)
    script = work / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(["AO", "INVBUF", "OA", "SIMPLE"])]
    lines.append(f"write_verilog -noattr {combinational}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log", 300)
    if not combinational.is_file():
        fail(f"yosys wrote no cell models (log {work / 'cells.log'})")

    text = combinational.read_text()
    own = sequential_models() + physical_models()
    bodies = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text + own, flags=re.S | re.M):
        bodies[match.group(1)] = match.group(2)

    # every cell has a model, and every output of a Liberty model is driven
    used = sorted({cell for cell, _, _ in netlist.instances})
    outputs = {}
    for cell in used:
        if cell in MACROS:
            continue
        if cell not in bodies:
            fail(f"no simulation model for cell {cell}")
        outputs[cell] = re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)\s*;", bodies[cell], flags=re.M)
        for output in outputs[cell]:
            if not re.search(rf"(assign\s+{output}\s*=|{output}\s*<=)", bodies[cell]):
                fail(f"the Liberty function of {cell} gives no value for {output}")
    for macro in MACROS:
        if not (ROOT / "tb" / "macros" / f"{macro}.sv").is_file():
            fail(f"no macro model tb/macros/{macro}.sv")

    # Cell kinds for the power breakdown
    kinds = {name: "logic" for name in re.findall(r"^module\s+(\w+)", text, flags=re.M)}
    kinds.update((name, "gate" if name.startswith("ICG") else "register")
                 for name in re.findall(r"^module\s+(\w+)", sequential_models(), flags=re.M))
    kinds.update((name, "physical") for name in re.findall(r"^module\s+(\w+)", physical_models(), flags=re.M))
    kinds.update((macro, "macro") for macro in MACROS)
    cells = {cell: (kinds[cell], outputs.get(cell, [])) for cell in used}

    models = work / "cells.v"
    models.write_text("// Generated by scripts/idle_power.py from the ASAP7 typical Liberty and LEF files\n"
                      + "`timescale 1ns/1ps\n" + text + own)
    return models, used, cells


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build_simulator(work, netlist_path, models, timeout):
    sources = [ROOT / name for name in BENCH_FILES] + [models] \
        + [ROOT / "tb" / "macros" / f"{macro}.sv" for macro in MACROS] + [Path(netlist_path)]
    for source in sources:
        if not source.is_file():
            fail(f"no simulation source {source}")
    binary = work / "obj" / "cmd_power_sim"
    command = ["verilator", "--binary", "--timing", "-j", str(cpu_count(CPUS)), "--trace-vcd", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "cmd_power_tb", "-Mdir", str(work / "obj"),
               "-o", binary.name, *[str(source) for source in sources]]

    # Reuse the build while its sources and command are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = work / "obj.sha"
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        return binary, "reused"
    if stamp.is_file():
        stamp.unlink()
    started = time.time()
    run(command, work / "verilator.log", timeout)
    if not binary.is_file():
        fail(f"verilator built no simulator (log {work / 'verilator.log'})")
    stamp.write_text(digest.hexdigest() + "\n")
    return binary, f"built in {time.time() - started:.0f} s"


def simulate(binary, log, test, start, cycles, period_ps, timeout, dump=None):
    command = [str(binary), f"+test={test}", f"+period_ns={period_ps / 1000:.3f}", f"+window_start={start}",
               f"+window_cycles={cycles}"]
    if dump:
        command.append(f"+dump={dump}")
    run(command, log, timeout, cwd=ROOT)
    return read_bench_log(log, start, cycles)


def read_bench_log(log, start, cycles):
    if not Path(log).is_file():
        fail(f"no bench log {log}")
    text = Path(log).read_text(errors="replace")
    window = {}
    for line in text.splitlines():
        match = re.match(r"^POWER WINDOW START (\d+) ps cycle (\d+)$", line)
        if match:
            window["start_ps"], window["start_cycle"] = int(match.group(1)), int(match.group(2))
        match = re.match(r"^POWER WINDOW END (\d+) ps cycle (\d+) pix (\d+) vec (\d+) res (\d+)$", line)
        if match:
            window["end_ps"], window["end_cycle"], window["pix"], window["vec"], window["res"] = \
                map(int, match.groups())
    if "start_ps" not in window or "end_ps" not in window:
        fail(f"the run ended before the window of {cycles} cycles from cycle {start} closed (log {log})")
    if window["start_cycle"] != start or window["end_cycle"] - window["start_cycle"] != cycles:
        fail(f"window from cycle {window['start_cycle']} to {window['end_cycle']}, {cycles} cycles from {start} asked "
             f"(log {log})")
    figures = dict((key, int(value)) for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, flags=re.M))
    verdict = "PASS" if re.search(r"^BENCH PASS$", text, flags=re.M) else \
        "FAIL" if re.search(r"^BENCH FAIL$", text, flags=re.M) else None
    failures = re.findall(r"BENCH FAIL (.*)$", text, flags=re.M)
    return window, figures, verdict, failures


def window_activity(binary, work, name, part, start, cycles, period_ps, timeout, reuse):
    """Dump of one part of a window and the activity in it."""
    vcd = work / f"{name}_{part}.vcd"
    log = work / f"{name}_{part}_window.log"
    if reuse:
        window, _, _, _ = read_bench_log(log, start, cycles)
    else:
        vcd.unlink(missing_ok=True)
        window, _, _, _ = simulate(binary, log, name, start, cycles, period_ps, timeout, dump=vcd)
    activity = read_vcd(vcd, window["start_ps"], window["end_ps"])
    clock = activity.get("clk", (None, None))[0]
    if clock != 2 * cycles:
        fail(f"{vcd.name}: clk toggles {clock} times, {2 * cycles} expected")
    return window, activity


# The bench steps in 1 ps, so 841.7 ps runs as 842 ps.
def bench_period(name, window, cycles, period_ps):
    period = (window["end_ps"] - window["start_ps"]) / cycles
    if abs(period - period_ps) >= 1.0:
        fail(f"{name}: the bench ran clk at {period:g} ps, {period_ps:g} ps asked")
    return period


def split_window(start, cycles, parts):
    size = -(-cycles // parts)
    return [(first, min(size, start + cycles - first)) for first in range(start, start + cycles, size)]


# ----------------------------------------------------------------------------
# Switching activity
# ----------------------------------------------------------------------------

def read_vcd(path, start_ps, end_ps):
    """Toggle count and high time of every net of the netlist scope between two times."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no VCD {path}")
    scope, codes, vectors = [], {}, {}
    timescale = None
    with open(path) as handle:
        header = []
        for line in handle:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{path.name}: the header never ends")
        for match in re.finditer(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", "".join(header[:20])):
            timescale = (int(match.group(1)), match.group(2))
        if timescale != (1, "ps"):
            fail(f"{path.name}: timescale {timescale}, 1 ps expected")
        for line in header:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var" and scope == BENCH_SCOPE:
                width, code, name = int(fields[2]), fields[3], fields[4]
                if width == 1:
                    codes.setdefault(code, []).append(name)
                else:
                    match = re.match(r"^\[(\d+):(\d+)\]$", fields[5])
                    if not match:
                        fail(f"{path.name}: unparsed vector '{line.strip()}'")
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    step = -1 if msb >= lsb else 1
                    vectors.setdefault(code, []).append((name, list(range(msb, lsb + step, step))))
        if not codes:
            fail(f"{path.name}: no net under scope {'.'.join(BENCH_SCOPE)}")

        # Body, with the values at the first time as the starting state
        state = {}
        now = first = None
        for line in handle:
            head = line[:1]
            if head == "0" or head == "1" or head in ("x", "z", "X", "Z"):
                code = line[1:].rstrip("\n")
                if code in codes:
                    entry = state.get(code)
                    if entry is None:
                        if now != first:
                            fail(f"{path.name}: net code {code} has no value at the window start")
                        state[code] = [head, now, 0, 0]
                    elif entry[0] != head:
                        if entry[0] == "1":
                            entry[3] += now - entry[1]
                        entry[0], entry[1] = head, now
                        entry[2] += 1
                elif not code:
                    fail(f"{path.name}: unparsed line '{line.strip()}' at {now} ps")
            elif head == "#":
                try:
                    now = int(line[1:])
                except ValueError:
                    fail(f"{path.name}: unparsed time '{line.strip()}'")
                if first is None:
                    first = now
                if now > end_ps:
                    break
            elif head == "b" or head == "B":
                parts = line[1:].split()
                if len(parts) != 2:
                    fail(f"{path.name}: unparsed line '{line.strip()}' at {now} ps")
                bits, code = parts
                if code in vectors:
                    width = len(vectors[code][0][1])
                    bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])
                    for bit in range(width):
                        key = (code, bit)
                        entry = state.get(key)
                        if entry is None:
                            if now != first:
                                fail(f"{path.name}: vector code {code} has no value at the window start")
                            state[key] = [bits[bit], now, 0, 0]
                        elif entry[0] != bits[bit]:
                            if entry[0] == "1":
                                entry[3] += now - entry[1]
                            entry[0], entry[1] = bits[bit], now
                            entry[2] += 1
            elif head in ("r", "R", "$", "\n", ""):
                continue
            else:
                fail(f"{path.name}: unparsed line '{line.strip()}' at {now} ps")
    if first is None:
        fail(f"{path.name}: no value changes")
    if first != start_ps:
        fail(f"{path.name}: starts at {first} ps, the window at {start_ps} ps")
    if now is None or now < end_ps:
        fail(f"{path.name}: ends at {now} ps, before the window end at {end_ps} ps (truncated)")
    for entry in state.values():
        if entry[0] == "1":
            entry[3] += end_ps - entry[1]

    activity = {}
    for code, names in codes.items():
        if code in state:
            for name in names:
                activity[name] = (state[code][2], state[code][3])
    for code, entries in vectors.items():
        for name, indices in entries:
            for bit, index in enumerate(indices):
                if (code, bit) in state:
                    activity[f"{name}[{index}]"] = (state[(code, bit)][2], state[(code, bit)][3])
    return activity


def merge_activity(name, parts):
    names = set(parts[0])
    for activity in parts[1:]:
        if set(activity) != names:
            fail(f"{name}: the dumped parts hold different nets")
    return {net: (sum(activity[net][0] for activity in parts), sum(activity[net][1] for activity in parts))
            for net in names}


# OpenSTA matches instance names as written and strips the escapes from pin names.
def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, netlist, activity, duration):
    """Pin activities of every cell and port, from the activity of the net on each pin."""
    nets = set()
    lines = []
    for cell, name, pins in netlist.instances:
        entries = []
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                net = netlist.resolve(bit)
                nets.add(net)
                if net in activity:
                    toggles, high = activity[net]
                    # bus pins of the macros run from the highest bit down to 0
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    entries.append(f"        ({saif_name(label)} (T0 {duration - high}) (T1 {high}) (TX 0) "
                                   f"(TC {toggles}))")
        if entries:
            lines.append(f"      (INSTANCE {saif_name(name)}\n        (NET\n" + "\n".join(entries) + "\n        )\n      )")
    ports = []
    for port, (_, bits) in netlist.ports.items():
        for bit in netlist.bits_of(port):
            net = netlist.resolve(bit)
            nets.add(net)
            if bit in activity:
                toggles, high = activity[bit]
            elif net in activity:
                toggles, high = activity[net]
            else:
                continue
            ports.append(f"        ({saif_name(bit)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))")
    found = sum(net in activity for net in nets)
    with open(path, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        handle.write(f"(DESIGN \"{netlist.top}\")\n(PROGRAM_NAME \"scripts/idle_power.py\")\n")
        handle.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        handle.write(f"(INSTANCE {BENCH_SCOPE[0]}\n  (INSTANCE {BENCH_SCOPE[1]}\n    (INSTANCE {BENCH_SCOPE[2]}\n")
        if ports:
            handle.write("      (NET\n" + "\n".join(ports) + "\n      )\n")
        handle.write("\n".join(lines) + "\n    )\n  )\n)\n)\n")
    return found, len(nets)


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def supply_voltage():
    path = liberty_files(["INVBUF"])[0]
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", handle.read(200000))
    if not match:
        fail(f"no VDD voltage in {path}")
    return float(match.group(1))


def power_script(work, name, design, spef, saif, clock_tree, estimate):
    lines = []
    if estimate:
        lines.append(f"source {ROOT / 'flow' / 'common.tcl'}")
    for path in liberty_files(["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]):
        lines.append(f"read_liberty {path}")
    for macro in MACROS:
        path = LIBERTY / f"{macro}.lib"
        if not path.is_file():
            fail(f"no macro Liberty {path}")
        lines.append(f"read_liberty {path}")
    design = Path(design).resolve()
    if design.suffix == ".odb":
        lines.append(f"read_db {design}")
    else:
        lef = PLATFORM / "lef"
        lines.append(f"read_lef {lef}/asap7_tech_1x_201209.lef")
        lines += [f"read_lef {lef}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in VT_FLAVOURS]
        lines += [f"read_lef {lef}/{macro}.lef" for macro in MACROS]
        lines.append(f"read_verilog {design}")
        lines.append("link_design cmd_top")

    # A clock tree is taken as built when the clk port no longer drives the sinks directly.
    lines += [
        "set clk_loads [llength [get_pins -quiet -of_objects [get_nets -quiet clk] -filter \"direction == input\"]]",
        f"set mode {clock_tree}",
        "if {$mode == \"auto\"} { set ::clock_tree_built [expr {$clk_loads <= 64}] } "
        "else { set ::clock_tree_built [expr {$mode == \"built\"}] }",
        "puts \"CLOCK TREE $::clock_tree_built $clk_loads\"",
        f"read_sdc {ROOT / 'constraints' / 'cmd_func.sdc'}",
    ]
    if spef:
        lines.append(f"read_spef {Path(spef).resolve()}")
        lines.append("puts \"PARASITICS spef\"")
    elif estimate:
        lines += [
            "set_parasitic_estimates",
            "estimate_parasitics -placement",
            "puts \"PARASITICS estimate\"",
            "puts \"ESTIMATE CLOCK LAYER $cts_wire_layer\"",
        ]
    else:
        lines += [
            f"source {PLATFORM / 'setRC.tcl'}",
            "estimate_parasitics -placement",
            "puts \"PARASITICS placement\"",
        ]
    macro_filter = " || ".join(f"ref_name == {macro}" for macro in MACROS)
    lines += [
        f"read_saif -scope {'/'.join(BENCH_SCOPE)} {saif}",
        f"report_activity_annotation > {work / f'{name}_annotation.txt'}",
        f"report_power -digits 6 -format json > {work / f'{name}_power.json'}",
        f"report_power -digits 4 > {work / f'{name}_power.txt'}",
        f"set macros [get_cells -quiet -filter \"{macro_filter}\" *]",
        "puts \"MACRO INSTANCES [llength $macros]\"",
        f"report_power -digits 6 -format json -instances $macros > {work / f'{name}_macros.json'}",
        "set cells [get_cells -quiet -filter \"ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*\" *]",
        "puts \"POWERED INSTANCES [llength $cells]\"",
        f"report_power -digits 6 -format json -instances $cells > {work / f'{name}_instances.json'}",
        "set_cmd_units -capacitance fF",
        *[f"report_net -digits 4 {port} > {work / f'{name}_{port}_net.txt'}" for port in CLOCK_PORTS],
    ]
    script = work / f"{name}_power.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def measure_power(work, name, design, spef, saif, clock_tree, estimate, period_ps, timeout, reuse=False):
    if reuse:
        log = work / f"{name}_power.log"
        if not log.is_file():
            fail(f"{name}: no power log {log} to reuse")
        log = log.read_text(errors="replace")
    else:
        script = power_script(work, name, design, spef, saif, clock_tree, estimate)
        for suffix in ("annotation.txt", "power.json", "power.txt", "macros.json", "instances.json",
                       *[f"{port}_net.txt" for port in CLOCK_PORTS]):
            (work / f"{name}_{suffix}").unlink(missing_ok=True)
        environment = dict(os.environ, CLK_PERIOD=f"{period_ps:g}")
        if estimate:
            environment.update(FLOW_HOME=str(FLOW_HOME), BUILD_DIR=str(work), THREADS="1")
        log = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                  work / f"{name}_power.log", timeout, environment=environment)
    result = {}
    match = re.search(r"^CLOCK TREE (\d) (\d+)$", log, flags=re.M)
    if not match:
        fail(f"{name}: no clock tree line in {work / f'{name}_power.log'}")
    result["clock_tree"], result["clk_loads"] = bool(int(match.group(1))), int(match.group(2))
    match = re.search(r"^PARASITICS (\w+)$", log, flags=re.M)
    if not match:
        fail(f"{name}: no parasitics line in {work / f'{name}_power.log'}")
    result["parasitics"] = match.group(1)
    expected = "spef" if spef else "estimate" if estimate else "placement"
    if result["parasitics"] != expected:
        fail(f"{name}: parasitics '{result['parasitics']}' in {work / f'{name}_power.log'}, '{expected}' asked")
    if estimate:
        match = re.search(r"^ESTIMATE CLOCK LAYER (\w+)$", log, flags=re.M)
        if not match:
            fail(f"{name}: no clock wire layer of the flow's estimates in {work / f'{name}_power.log'}")
        result["clock_layer"] = match.group(1)
    match = re.search(r"^Annotated (\d+) pin activities\.$", log, flags=re.M)
    if not match:
        fail(f"{name}: read_saif gave no annotation count")
    result["saif_pins"] = int(match.group(1))
    match = re.search(r"^MACRO INSTANCES (\d+)$", log, flags=re.M)
    if not match:
        fail(f"{name}: no macro count in {work / f'{name}_power.log'}")
    result["macro_instances"] = int(match.group(1))
    match = re.search(r"^POWERED INSTANCES (\d+)$", log, flags=re.M)
    if not match:
        fail(f"{name}: no instance count in {work / f'{name}_power.log'}")
    result["powered_instances"] = int(match.group(1))
    errors = re.findall(r"^\[ERROR.*$", log, flags=re.M)
    if errors:
        fail(f"{name}: {errors[0]}")

    # Annotation
    counts = {}
    for line in (work / f"{name}_annotation.txt").read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^(vcd|saif|input|unannotated)\s+(\d+)$", line.strip())
        if not match:
            fail(f"{name}: unparsed annotation line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        fail(f"{name}: no unannotated count in the annotation report")
    result["pins"] = sum(counts.values())
    result["annotated_pins"] = counts.get("saif", 0)

    # Groups in W
    result["groups"] = read_power_json(work / f"{name}_power.json", name)
    macros = read_power_json(work / f"{name}_macros.json", name, instances=True)
    result["macro_sum"] = sum(entry["total"] for entry in macros)
    result["instances"] = read_power_json(work / f"{name}_instances.json", name, instances=True)
    if len(result["instances"]) != result["powered_instances"]:
        fail(f"{name}: {len(result['instances'])} entries in {name}_instances.json for "
             f"{result['powered_instances']} instances")

    # Clock port nets in fF
    result["port_nets"] = {}
    for port in CLOCK_PORTS:
        path = work / f"{name}_{port}_net.txt"
        text = path.read_text() if path.is_file() else ""
        match = re.search(r"^\s*Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?\s*$", text, flags=re.M)
        if not match:
            fail(f"{name}: no total capacitance in {path}")
        result["port_nets"][port] = float(match.group(2) or match.group(1))
    if len(macros) != result["macro_instances"]:
        fail(f"{name}: {len(macros)} macro power entries for {result['macro_instances']} macro instances")
    return result


def read_power_json(path, name, instances=False):
    if not path.is_file():
        fail(f"{name}: no power report {path}")
    # Escaped brackets in instance names are no JSON escapes
    text = re.sub(r'\\(?![\\"/bfnrtu])', r"\\\\", path.read_text())
    try:
        data = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{name}: unparsed power report {path}: {error}")
    if instances:
        if not isinstance(data, list):
            fail(f"{name}: {path} is not a list of instances")
        entries = data
    else:
        missing = [group for group in GROUPS + ["Total"] if group not in data]
        if missing:
            fail(f"{name}: no {', '.join(missing)} in {path}")
        entries = [data[group] for group in GROUPS + ["Total"]]
    for entry in entries:
        if not isinstance(entry, dict):
            fail(f"{name}: unparsed entry '{str(entry)[:80]}' in {path}")
        for field in ("internal", "switching", "leakage", "total"):
            if not isinstance(entry.get(field), (int, float)):
                fail(f"{name}: no {field} power in {path} ({entry.get('name', 'no name')})")
        if instances and not isinstance(entry.get("name"), str):
            fail(f"{name}: an entry without an instance name in {path}")
        if abs(entry["internal"] + entry["switching"] + entry["leakage"] - entry["total"]) \
                > 1e-5 * abs(entry["total"]) + 1e-11:
            fail(f"{name}: parts do not add up to the total for {entry.get('name', 'a group')} in {path}")
    return data


# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

BREAKDOWN = [
    ("tree_free", "clock tree, free clk"),
    ("tree_gated", "clock tree, gated clk"),
    ("tree_hclk", "clock tree, hclk"),
    ("gate_designed", "unit and channel gates"),
    ("gate_synthesis", "synthesis gates"),
    ("register_free", "registers, free clk"),
    ("register_gated", "registers, gated clk"),
    ("register_hclk", "registers, hclk"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("logic", "combinational logic"),
]
FIELDS = ["switching", "internal", "leakage", "total"]
MACRO_CLOCK_PINS = ["clk", "rclk", "wclk"]
# Buffers of the resizer and of the port and scan stages, by the name prefix each gives
REPAIR_PREFIXES = ("load_slew", "rebuffer", "wire", "max_length", "place", "split", "clone", "input", "output",
                   "scan_out_buffer")
# Clock tree cells by the name prefix the tree stage gives them
TREE_KINDS = [("delaybuf", "delay buffers"), ("clkload", "dummy loads"), ("clkbuf_macro", "macro taps"),
              ("", "other buffers")]
DESIGNED_GATE = re.compile(r"\.u_(unit|channel|fit)_gate\.u_icg$")
SYNTHESIS_GATE = re.compile(r"^_\d+_$")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")


def clock_trace(netlist, cells):
    """Clock port, nearest gate above and role of every instance on a clock net."""
    loads = {}
    for index, (cell, _, pins) in enumerate(netlist.instances):
        outputs = cells[cell][1]
        for pin, bits in pins.items():
            if pin in outputs:
                continue
            for bit in bits:
                if not bit.startswith("1'b"):
                    loads.setdefault(netlist.resolve(bit), []).append((index, pin))

    trace = {}
    for port in CLOCK_PORTS:
        stack = [(netlist.resolve(port), None)]
        while stack:
            net, gate = stack.pop()
            for index, pin in loads.get(net, []):
                cell, name, pins = netlist.instances[index]
                kind = cells[cell][0]
                # The register file has a read and a write clock pin
                if index in trace and not (kind == "macro" and trace[index][0] == port):
                    fail(f"clock trace: {name} is reached twice (from {trace[index][0]} and {port})")
                if kind == "macro" and pin in MACRO_CLOCK_PINS:
                    trace[index] = (port, gate, "macro")
                elif kind == "register" and pin == "CLK":
                    trace[index] = (port, gate, "register")
                elif kind == "gate" and pin == "CLK":
                    trace[index] = (port, gate, "gate")
                    if pins.get("GCLK"):
                        stack.append((netlist.resolve(pins["GCLK"][0]), name))
                elif kind == "logic" and BUFFER.match(cell) and pin == "A":
                    trace[index] = (port, gate, "buffer")
                    if pins.get("Y"):
                        stack.append((netlist.resolve(pins["Y"][0]), gate))
                else:
                    fail(f"clock trace: the {port} tree reaches pin {pin} of {name} ({cell}), which is no "
                         f"buffer, inverter, gate or register clock pin")
    return trace


def group_instances(netlist, cells):
    """Breakdown group of every instance that has power, by name."""
    trace = clock_trace(netlist, cells)
    groups, physical = {}, 0
    for index, (cell, name, _) in enumerate(netlist.instances):
        kind = cells[cell][0]
        port, gate, role = trace.get(index, (None, None, None))
        branch = "hclk" if port == "hclk" else "gated" if gate else "free"
        if kind == "physical":
            physical += 1
            continue
        if kind == "macro":
            group = "macro"
        elif kind == "gate":
            if DESIGNED_GATE.search(name):
                group = "gate_designed"
            elif SYNTHESIS_GATE.match(name):
                group = "gate_synthesis"
            else:
                fail(f"gate {name} has neither the gate wrapper's name nor a synthesis name")
            if port is None:
                fail(f"gate {name} is on no clock net from {' or '.join(CLOCK_PORTS)}")
        elif kind == "register":
            if role != "register":
                fail(f"register {name} has no clock from {' or '.join(CLOCK_PORTS)}")
            group = f"register_{branch}"
        elif role == "buffer":
            group = f"tree_{branch}"
        elif BUFFER.match(cell) and name.startswith("hold"):
            group = "hold"
        elif BUFFER.match(cell) and name.startswith(REPAIR_PREFIXES):
            group = "repair"
        elif kind == "logic":
            group = "logic"
        else:
            fail(f"no group for {name} ({cell})")
        groups[name] = (group, cell)
    return groups, physical, trace


def instance_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def breakdown(name, power, groups, tolerance):
    """Sums by group of the per-instance report, checked against the report's total."""
    sums = {key: dict.fromkeys(FIELDS, 0.0) for key, _ in BREAKDOWN + [("macro", "")]}
    counts = dict.fromkeys(sums, 0)
    members = {key: [] for key in sums}
    kinds = {}
    seen = set()
    for entry in power["instances"]:
        instance = instance_name(entry["name"])
        if instance in seen:
            fail(f"{name}: {instance} twice in the per-instance report")
        seen.add(instance)
        if instance not in groups:
            fail(f"{name}: {instance} of the per-instance report is not in the netlist")
        group = groups[instance][0]
        for field in FIELDS:
            sums[group][field] += entry[field]
        counts[group] += 1
        members[group].append((entry["total"], instance, groups[instance][1]))
        if group.startswith("tree_"):
            kind = next(label for prefix, label in TREE_KINDS if instance.startswith(prefix))
            values = kinds.setdefault((group, kind), dict.fromkeys(FIELDS + ["cells"], 0))
            for field in FIELDS:
                values[field] += entry[field]
            values["cells"] += 1
    missing = [instance for instance in groups if instance not in seen]
    if missing:
        fail(f"{name}: {len(missing)} instances with a Liberty cell are missing from the per-instance report, "
             f"{', '.join(missing[:3])} first")

    report = power["groups"]
    expected = {field: sum(report[group][field] for group in GROUPS if group != "Macro") for field in FIELDS}
    standard = {field: sum(sums[key][field] for key, _ in BREAKDOWN) for field in FIELDS}
    difference = {field: standard[field] - expected[field] for field in FIELDS}
    problems = []
    for field in FIELDS:
        if abs(difference[field]) > tolerance / 100.0 * expected["total"]:
            problems.append(f"{name}: the groups' {field} power differs from the report's by "
                            f"{milliwatts(difference[field]):+.4f} mW, more than {tolerance:g} % of the total")
    if abs(sums["macro"]["total"] - report["Macro"]["total"]) > tolerance / 100.0 * report["Macro"]["total"]:
        problems.append(f"{name}: the macro instances sum to {milliwatts(sums['macro']['total']):.4f} mW, the Macro "
                        f"group holds {milliwatts(report['Macro']['total']):.4f} mW")
    for key in members:
        members[key].sort(reverse=True)
    return {"sums": sums, "counts": counts, "members": members, "kinds": kinds, "standard": standard,
            "expected": expected, "difference": difference, "problems": problems}


def breakdown_lines(result):
    lines = [f"  {'group':<24} {'switching':>10} {'internal':>10} {'leakage':>10} {'total':>10} {'cells':>7}  mW"]
    for key, label in BREAKDOWN:
        values = result["sums"][key]
        lines.append(f"  {label:<24} " + " ".join(f"{milliwatts(values[field]):>10.4f}" for field in FIELDS)
                     + f" {result['counts'][key]:>7}")
    rows = [("standard cells", result["standard"]), ("report total", result["expected"]),
            ("difference", result["difference"])]
    for label, values in rows:
        lines.append(f"  {label:<24} " + " ".join(f"{milliwatts(values[field]):>10.4f}" for field in FIELDS))
    share = 100.0 * result["difference"]["total"] / result["expected"]["total"] if result["expected"]["total"] \
        else float("inf")
    lines[-1] += f"  ({share:+.3f} %)"
    values = result["sums"]["macro"]
    lines.append(f"  {'macros, excluded':<24} " + " ".join(f"{milliwatts(values[field]):>10.4f}" for field in FIELDS)
                 + f" {result['counts']['macro']:>7}")
    lines.append("  clock tree cells by name")
    for key, label in BREAKDOWN:
        for _, kind in TREE_KINDS:
            values = result["kinds"].get((key, kind))
            if values:
                row = f"{label.replace('clock tree, ', '').replace(' clk', '')}, {kind}"
                lines.append(f"    {row:<22} " + " ".join(f"{milliwatts(values[field]):>10.4f}" for field in FIELDS)
                             + f" {values['cells']:>7}")
    return lines


def trace_lines(netlist, trace):
    roles = ["buffer", "designed gate", "synthesis gate", "register", "macro"]
    counts = {}
    for index, (port, gate, role) in trace.items():
        if role == "gate":
            role = "designed gate" if DESIGNED_GATE.search(netlist.instances[index][1]) else "synthesis gate"
        key = (port, "gated" if gate else "free")
        counts.setdefault(key, dict.fromkeys(roles, 0))[role] += 1
    lines = [f"  {'port':<6} {'clock':<7} " + " ".join(f"{role + 's':>16}" for role in roles)]
    for (port, branch), values in sorted(counts.items()):
        lines.append(f"  {port:<6} {branch:<7} " + " ".join(f"{values[role]:>16}" for role in roles))
    return lines


def top_lines(result, count):
    lines = []
    for key, label in BREAKDOWN:
        members = result["members"][key][:count]
        if not members:
            continue
        lines.append(f"  {label}")
        for total, instance, cell in members:
            lines.append(f"    {milliwatts(total):>9.4f}  {instance} ({cell})")
    return lines


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def milliwatts(value):
    return value * 1000.0


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload run.")
    parser.add_argument("design", help="database (.odb) or netlist (.v) of the block")
    parser.add_argument("--spef", help="parasitics of the routed design")
    parser.add_argument("--estimate", action="store_true",
                        help="no SPEF, parasitics estimated from placement as the flow's stages estimate them")
    parser.add_argument("--work", default=str(ROOT / "build/cmd/checks/idle_power"))
    parser.add_argument("--limit", type=float, default=15.0, help="highest idle share of workload power, percent")
    # The idle run is quiet from about cycle 350 to 8350. The workload case repeats every 32768 cycles (one field
    # group of pixels, then its vectors and fits) from about cycle 33000 to 98400. Its power differs by a factor of
    # two between phases, so the workload window holds exactly one period.
    parser.add_argument("--idle-window", default="2000,6000", help="first clk cycle and cycle count of the idle run")
    parser.add_argument("--workload-window", default="60000,32768",
                        help="first clk cycle and cycle count of the workload run")
    parser.add_argument("--period-ps", type=float, default=877.0, help="clk period of bench and constraints")
    parser.add_argument("--clock-tree", choices=["auto", "built", "ideal"], default="auto",
                        help="propagated clocks for a built tree, ideal clocks otherwise")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="lowest share of nets and of pins with simulated activity, percent")
    parser.add_argument("--reuse-vcd", action="store_true", help="read the dumps of an earlier run in --work")
    parser.add_argument("--reuse-power", action="store_true",
                        help="read the power reports of an earlier run in --work instead of running OpenROAD")
    parser.add_argument("--breakdown-tolerance", type=float, default=0.5,
                        help="largest difference between the sum of the groups and the report's total, percent")
    parser.add_argument("--top", type=int, default=10, help="instances listed for each group of the idle run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation and power run")
    # The simulator build of the final netlist took 3,532 s alone and 4,140 s beside a sign-off run
    # (run 35), so it has a time-out of its own.
    parser.add_argument("--build-timeout", type=int, default=10800, help="seconds for the simulator build")
    arguments = parser.parse_args()

    global CHECK
    if arguments.estimate:
        CHECK = "IDLE POWER ESTIMATE"
    started = time.time()
    cpus = cpu_count(CPUS)
    if hasattr(os, "sched_setaffinity"):
        os.sched_setaffinity(0, {cpu for part in CPUS.split(",")
                                 for cpu in range(int(part.split("-")[0]), int(part.split("-")[-1]) + 1)})
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = Path(arguments.design)
    if not design.is_file():
        fail(f"no design {design}")
    if arguments.spef and not Path(arguments.spef).is_file():
        fail(f"no SPEF {arguments.spef}")
    if design.suffix != ".odb" and not arguments.spef:
        fail("a Verilog netlist has no placement to estimate parasitics from, so it needs --spef")
    if arguments.estimate and arguments.spef:
        fail("--estimate and --spef exclude each other")
    windows = {}
    for name, text in (("idle", arguments.idle_window), ("workload", arguments.workload_window)):
        match = re.match(r"^(\d+),(\d+)$", text)
        if not match or int(match.group(2)) == 0:
            fail(f"--{name}-window '{text}' is not START,CYCLES")
        windows[name] = (int(match.group(1)), int(match.group(2)))

    # Netlist and simulator
    netlist_path, renamed = netlist_from(design, work)
    netlist = Netlist(netlist_path)
    if netlist.top != "cmd_top":
        fail(f"{netlist_path.name}: top module {netlist.top}, cmd_top expected")
    for port in ("clk", "hclk", "scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"{netlist_path.name}: no port {port}")
    models, used, cells = cell_models(work, netlist)
    instance_groups, physical, trace = group_instances(netlist, cells)
    binary, build = build_simulator(work, netlist_path, models, arguments.build_timeout)

    # Bench verdicts and window dumps
    # The workload window is cut into one part per CPU, each dumped by its own run, to share out the VCD parsing.
    # No thread may run while the pool forks its workers, so the verdict runs go to the same pool.
    runs = {name: {"parts": split_window(*windows[name], 1 if name == "idle" else cpus)} for name in windows}
    with ProcessPoolExecutor(max_workers=cpus) as processes:
        verdicts = {name: processes.submit(simulate, binary, work / f"{name}.log", name, *windows[name],
                                           arguments.period_ps, arguments.timeout) for name in windows}
        dumps = {name: [processes.submit(window_activity, binary, work, name, part, first, cycles,
                                         arguments.period_ps, arguments.timeout, arguments.reuse_vcd)
                        for part, (first, cycles) in enumerate(runs[name]["parts"])] for name in windows}
        for name in windows:
            window, figures, verdict, failures = verdicts[name].result()
            if verdict != "PASS":
                for line in failures[:10]:
                    print(f"  {line}")
                fail(f"{name}: the bench does not pass on the netlist ({verdict or 'no verdict'}, "
                     f"log {work / (name + '.log')})")
            runs[name].update(window=window, figures=figures)
            parts = [future.result() for future in dumps[name]]
            runs[name]["activity"] = merge_activity(name, [activity for _, activity in parts])
            if parts[0][0]["start_ps"] != window["start_ps"] or parts[-1][0]["end_ps"] != window["end_ps"] \
                    or sum(part["pix"] for part, _ in parts) != window["pix"]:
                fail(f"{name}: the dumped parts do not match the verdict run's window")

    # Windows in the intended state
    for name, entry in runs.items():
        entry["bench_period"] = bench_period(name, entry["window"], windows[name][1], arguments.period_ps)
    idle = runs["idle"]
    if "idle_start_ns" not in idle["figures"] or "idle_end_ns" not in idle["figures"]:
        fail("idle: the bench reported no quiet spell")
    if idle["window"]["start_ps"] < idle["figures"]["idle_start_ns"] * 1000 \
            or idle["window"]["end_ps"] > idle["figures"]["idle_end_ns"] * 1000:
        fail(f"idle: window {idle['window']['start_ps']} to {idle['window']['end_ps']} ps lies outside the quiet "
             f"spell of {idle['figures']['idle_start_ns']} to {idle['figures']['idle_end_ns']} ns")
    if idle["window"]["pix"] or idle["window"]["vec"] or idle["window"]["res"]:
        fail("idle: stream beats inside the window")
    workload = runs["workload"]
    if workload["window"]["pix"] < 0.95 * windows["workload"][1]:
        fail(f"workload: {workload['window']['pix']} pixel beats in {windows['workload'][1]} cycles, "
             f"the window is not in sustained traffic")

    # Power
    for name, entry in runs.items():
        duration = entry["window"]["end_ps"] - entry["window"]["start_ps"]
        entry["port_toggles"] = {port: entry["activity"][port][0] for port in CLOCK_PORTS}
        entry["nets_found"], entry["nets"] = write_saif(work / f"{name}.saif", netlist, entry.pop("activity"),
                                                        duration)
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(measure_power, work, name, design, arguments.spef, work / f"{name}.saif",
                                     arguments.clock_tree, arguments.estimate, arguments.period_ps, arguments.timeout,
                                     arguments.reuse_power)
                   for name in runs}
        for name, future in futures.items():
            runs[name]["power"] = future.result()

    # Checks
    problems = []
    for name, entry in runs.items():
        power = entry["power"]
        groups = power["groups"]
        entry["standard"] = sum(groups[group]["total"] for group in GROUPS if group != "Macro")
        entry["net_share"] = 100.0 * entry["nets_found"] / max(entry["nets"], 1)
        entry["pin_share"] = 100.0 * power["annotated_pins"] / max(power["pins"], 1)
        total = groups["Total"]["total"]
        if abs(entry["standard"] + groups["Macro"]["total"] - total) > 1e-4 * total + 1e-12:
            problems.append(f"{name}: the groups do not add up to the total")
        if abs(power["macro_sum"] - groups["Macro"]["total"]) > 1e-3 * power["macro_sum"] + 1e-12:
            problems.append(f"{name}: the macro instances give {milliwatts(power['macro_sum']):.4f} mW, the Macro "
                            f"group {milliwatts(groups['Macro']['total']):.4f} mW")
        if power["macro_instances"] != 17:
            problems.append(f"{name}: {power['macro_instances']} macro instances, 17 expected")
        for label, share in (("nets", entry["net_share"]), ("pins", entry["pin_share"])):
            if share < arguments.min_annotated:
                problems.append(f"{name}: simulated activity on {share:.1f} % of the {label}, "
                                f"{arguments.min_annotated:g} % needed")
        entry["breakdown"] = breakdown(name, power, instance_groups, arguments.breakdown_tolerance)
        problems += entry["breakdown"]["problems"]
    if runs["workload"]["standard"] <= 0.0:
        problems.append("workload: zero standard-cell power")
    sources = {runs[name]["power"]["parasitics"] for name in runs}
    trees = {runs[name]["power"]["clock_tree"] for name in runs}
    if len(sources) != 1 or len(trees) != 1:
        problems.append("the two power runs differ in parasitics or clock tree")
    ratio = 100.0 * runs["idle"]["standard"] / runs["workload"]["standard"] if runs["workload"]["standard"] > 0 \
        else float("inf")

    # report_power charges a net to its driving cell, so the nets of the clock ports fall in no group.
    volts = supply_voltage()
    for name, entry in runs.items():
        duration = (entry["window"]["end_ps"] - entry["window"]["start_ps"]) * 1e-12
        entry["port_power"] = sum(0.5 * entry["power"]["port_nets"][port] * 1e-15 * volts ** 2
                                  * entry["port_toggles"][port] / duration for port in CLOCK_PORTS)
    ratio_with_ports = 100.0 * (runs["idle"]["standard"] + runs["idle"]["port_power"]) \
        / (runs["workload"]["standard"] + runs["workload"]["port_power"]) if runs["workload"]["standard"] > 0 \
        else float("inf")
    if ratio > arguments.limit:
        problems.append(f"idle standard-cell power is {ratio:.1f} % of the workload's, above the limit of "
                        f"{arguments.limit:g} %")

    # Report
    parasitics = "estimated from placement" if sources == {"placement"} else \
        f"from {Path(arguments.spef).resolve()}" if sources == {"spef"} else \
        f"ESTIMATE before routing, no SPEF, placement estimates with the flow's wire RC (clock wires on " \
        f"{runs['idle']['power']['clock_layer']})" if sources == {"estimate"} else "mixed"
    first = runs["idle"]["power"]
    lines = [
        f"design:        {design.resolve()}",
        f"netlist:       {netlist_path} ({len(netlist.instances)} instances, {physical} of them taps and fillers, "
        f"{len(used)} cell types{f', {renamed} nets renamed with _net for their instances' if renamed else ''})",
        "corner:        typical (ASAP7 TT Liberty of every Vt, the macros' own Liberty)",
        f"parasitics:    {parasitics}",
        f"clock tree:    {'built, propagated clocks' if first['clock_tree'] else 'not built, ideal clocks'} "
        f"(clk port drives {first['clk_loads']} pins)",
        f"clocks:        clk {arguments.period_ps:g} ps (bench {runs['idle']['bench_period']:g} and "
        f"{runs['workload']['bench_period']:g} ps), hclk 2000 ps",
        f"simulation:    Verilator, zero delay, two-state, simulator {build}",
        "",
        "clock trace from the ports (free: no gate above, gated: below a gate)",
        *trace_lines(netlist, trace),
        "",
    ]
    for name, entry in runs.items():
        window, power = entry["window"], entry["power"]
        lines += [
            f"{name} run (+test={name})",
            f"  window       clk cycles {window['start_cycle']} to {window['end_cycle']} "
            f"({windows[name][1]} cycles, {window['start_ps'] / 1000:.3f} to {window['end_ps'] / 1000:.3f} ns, "
            f"{len(entry['parts'])} dump{'s' if len(entry['parts']) > 1 else ''})",
            f"  beats        pixel {window['pix']}, vector {window['vec']}, result {window['res']}",
            f"  annotated    {entry['nets_found']} of {entry['nets']} nets ({entry['net_share']:.1f} %), "
            f"{power['annotated_pins']} of {power['pins']} pins ({entry['pin_share']:.1f} %)",
            f"  {'group':<15} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  mW",
        ]
        for group in GROUPS + ["Total"]:
            values = power["groups"][group]
            lines.append(f"  {group:<15} " + " ".join(f"{milliwatts(values[field]):>10.4f}"
                                                      for field in ("internal", "switching", "leakage", "total")))
        lines.append(f"  {'standard cells':<15} {milliwatts(entry['standard']):>43.4f}")
        lines.append(f"  {'macros':<15} {milliwatts(power['groups']['Macro']['total']):>43.4f}")
        ports = ", ".join(f"{port} {power['port_nets'][port]:.0f} fF" for port in CLOCK_PORTS)
        lines.append(f"  {'clock ports':<15} {milliwatts(entry['port_power']):>43.4f}  ({ports}, in no group)")
        lines.append("  by instance group, summed from the per-instance report")
        lines += breakdown_lines(entry["breakdown"])
        lines.append("")
    lines.append(f"idle run, highest {arguments.top} instances of each group (total power, mW)")
    lines += top_lines(runs["idle"]["breakdown"], arguments.top)
    lines.append("")
    lines.append(f"Standard cells are the Sequential, Combinational, Clock and Pad groups. The Macro group holds the "
                 f"{first['macro_instances']} SRAM instances and is left out of the ratio.")
    lines.append(f"The nets of the clock ports are driven by no cell, so report_power counts them in no group. "
                 f"Counted as standard-cell power at {volts:g} V, they would give a ratio of {ratio_with_ports:.1f} %.")
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    verdict = f"{CHECK} FAIL" if problems else f"{CHECK} PASS"
    lines.append(f"{verdict}: limit {arguments.limit:g} %, {time.time() - started:.0f} s")
    label = "idle ratio, estimate before routing" if arguments.estimate else "idle ratio"
    lines.append(f"{label}: {ratio:.1f} % (idle {milliwatts(runs['idle']['standard']):.2f} mW, workload "
                 f"{milliwatts(runs['workload']['standard']):.2f} mW, standard cells, typical corner)")
    (work / "report.txt").write_text("Generated by scripts/idle_power.py\n\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{CHECK} FAIL: {error}")
        sys.exit(1)
