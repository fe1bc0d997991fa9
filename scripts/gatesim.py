"""Netlists, cell models and Icarus runs shared by the gate-level checks."""

import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 2
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
MACRO_MODELS = (ROOT / "rtl/macros/fakeregfile_128x64.sv", ROOT / "rtl/macros/fakeregfile_64x64.sv")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Error(Exception):
    """The check could not run."""


def need(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise Error(f"{tool} not found")


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Error(f"{command[0]} timed out after {timeout} s (log {log})")


def write_netlist(database, netlist, edit=None):
    """Write the netlist of a database with openroad, after an optional Tcl edit of the session."""
    need("openroad")
    database = Path(database)
    if not database.is_file():
        raise Error(f"{database} not found")
    netlist = Path(netlist)
    netlist.unlink(missing_ok=True)
    script = netlist.with_suffix(".tcl")
    lines = [f"read_db {database.resolve()}"]
    if edit:
        if not Path(edit).is_file():
            raise Error(f"{edit} not found")
        lines.append(f"source {Path(edit).resolve()}")
    lines.append(f"write_verilog {netlist.resolve()}")
    script.write_text("\n".join(lines) + "\n")
    log = netlist.with_suffix(".log")
    status = run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), str(script)], log, 600)
    if status != 0 or not netlist.is_file():
        raise Error(f"openroad could not write {netlist} (log {log})")
    return netlist


def cell_models(work):
    """The kit's cell models for the R, L and SL flavours, with a clock-to-output delay."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    text = ""
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            raise Error(f"{path} not found")
        text += path.read_text() + "\n"

    # The kit's flops switch in zero time, and a gated clock arrives some delta cycles after the
    # plain one, so a flop behind a clock gate would take its neighbour's new value. 10 ps of
    # clock-to-output delay keeps every flop ahead of the race.
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if count == 0:
        raise Error("no flop output found in the kit's models")

    models = Path(work) / "cells.v"
    models.write_text("".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                              for flavour in ("R", "L", "SL")))
    return models


def directions(models):
    """Pin directions of every cell and macro model, by module."""
    result = {}
    for path in (Path(models),) + MACRO_MODELS:
        if not path.is_file():
            raise Error(f"{path} not found")
        for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", path.read_text(), re.S | re.M):
            pins = result.setdefault(name, {})
            for direction, names in re.findall(r"\b(input|output)\b([^;()]*?)(?=[;)]|\b(?:input|output)\b)",
                                               body):
                for pin in re.findall(r"(\w+)\s*(?:,|$)", names.strip()):
                    pins[pin] = direction
    return result


# Netlist reading, for the form that openroad's write_verilog gives
TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S))")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.cells = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Cell:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Error(f"unreadable text near {text[position:position + 40]!r}")
        position = match.end()
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)
    if text[position:].strip():
        raise Error(f"unreadable text near {text[position:position + 40]!r}")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise Error(f"unparsed netlist: expected {value or kind}, found {item[1]!r} "
                        f"after {' '.join(v for _, v in self.items[max(0, self.at - 12):self.at])!r}")
        self.at += 1
        return item[1]

    def is_mark(self, value):
        return self.peek() == ("mark", value)

    def number(self):
        return int(self.take("number"))

    def expression(self, module):
        if self.is_mark("{"):
            self.take()
            bits = self.expression(module)
            while self.is_mark(","):
                self.take()
                bits += self.expression(module)
            self.take("mark", "}")
            return bits
        if self.peek()[0] == "number":
            constant = self.take()
            if constant not in ("1'b0", "1'b1"):
                raise Error(f"unparsed netlist: constant {constant}")
            return [constant]
        name = self.take("name")
        if not self.is_mark("["):
            return module.bits(name)
        self.take()
        msb = self.number()
        lsb = msb
        if self.is_mark(":"):
            self.take()
            lsb = self.number()
        self.take("mark", "]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def declaration(self, module, direction):
        span = None
        if self.is_mark("["):
            self.take()
            msb = self.number()
            self.take("mark", ":")
            span = (msb, self.number())
            self.take("mark", "]")
        while True:
            name = self.take("name")
            if span:
                module.range[name] = span
            if direction:
                module.direction[name] = direction
            if not self.is_mark(","):
                break
            self.take()
        self.take("mark", ";")

    def instance(self, module, kind):
        name = self.take("name")
        self.take("mark", "(")
        pins = {}
        while not self.is_mark(")"):
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            pins[pin] = [] if self.is_mark(")") else self.expression(module)
            self.take("mark", ")")
            if self.is_mark(","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        module.cells[name] = Cell(kind, name, pins)

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            self.take("name", "module")
            module = Module(self.take("name"))
            self.take("mark", "(")
            while not self.is_mark(")"):
                module.ports.append(self.take("name"))
                if self.is_mark(","):
                    self.take()
            self.take("mark", ")")
            self.take("mark", ";")
            while not self.peek() == ("name", "endmodule"):
                word = self.take("name")
                if word in ("input", "output", "inout"):
                    self.declaration(module, word)
                elif word == "wire":
                    self.declaration(module, None)
                elif word == "assign":
                    left = self.expression(module)
                    self.take("mark", "=")
                    right = self.expression(module)
                    self.take("mark", ";")
                    if len(left) != len(right):
                        raise Error(f"unparsed netlist: assign of {len(right)} bits to {len(left)}")
                    module.assigns += zip(left, right)
                else:
                    self.instance(module, word)
            self.take()
            missing = [port for port in module.ports if port not in module.direction]
            if missing:
                raise Error(f"unparsed netlist: {module.name} has no direction for {missing[:3]}")
            result[module.name] = module
        return result


def read_netlist(path):
    return Reader(Path(path).read_text()).modules()


class Graph:
    """Connectivity of one module: loads and driver of each net, with assigns merged."""

    def __init__(self, module, pin_directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.net(left)] = self.net(right)
        self.loads = {}
        self.driver = {}
        for port in module.ports:
            for bit in module.bits(port):
                net = self.net(bit)
                if module.direction[port] == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for cell in module.cells.values():
            known = pin_directions.get(cell.kind)
            if known is None:
                raise Error(f"no model for {cell.kind} ({cell.name})")
            for pin, nets in cell.pins.items():
                names = [pin] if len(nets) == 1 else [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                direction = known.get(pin)
                if direction is None:
                    raise Error(f"{cell.kind} has no pin {pin} ({cell.name})")
                for bit, net in zip(names, nets):
                    net = self.net(net)
                    if direction == "output":
                        self.driver[net] = (cell, bit)
                    else:
                        self.loads.setdefault(net, []).append((cell, bit))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def pin_net(self, cell, pin):
        name = re.match(r"(\w+)(?:\[(\d+)\])?$", pin)
        nets = cell.pins.get(name.group(1))
        if not nets:
            return None
        index = 0 if name.group(2) is None else len(nets) - 1 - int(name.group(2))
        return self.net(nets[index])

    def clock_root(self, net):
        """Port or cell pin that a clock net comes from, through buffers and clock gates."""
        while True:
            source = self.driver.get(net)
            if source is None:
                return "undriven"
            cell, pin = source
            if cell == "port":
                return pin
            if cell.kind.startswith("ICG"):
                net = self.pin_net(cell, "CLK")
            elif BUFFER.match(cell.kind):
                net = self.pin_net(cell, "A")
            else:
                return f"{cell.name}/{pin}"


def icarus(sources, top, work, timeout, defines=()):
    """Compile and run an Icarus simulation; returns the log."""
    need("iverilog", "vvp")
    work = Path(work)
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top] + [f"-D{d}" for d in defines]
    status = run(command + [str(s) for s in sources], work / "compile.log", timeout)
    if status != 0 or not image.is_file():
        raise Error(f"iverilog failed (log {work / 'compile.log'})")
    status = run(["vvp", "-n", str(image)], work / "sim.log", timeout)
    log = (work / "sim.log").read_text()
    if status != 0:
        raise Error(f"vvp exited with {status} (log {work / 'sim.log'})")
    return log
