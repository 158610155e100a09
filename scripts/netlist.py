"""Flat gate-level netlist of ttr, read from Verilog or from an OpenROAD database."""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self, module, ports, instances, aliases):
        self.module = module
        self.aliases = aliases        # net -> net, from assign statements
        self.ports = ports            # port name -> direction
        self.instances = instances    # instance name -> (cell, {pin: [net, ...]})
        self.outputs = lef_outputs()
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if pin in self.outputs.get(cell, ()):
                    for net in nets:
                        self.drivers[net] = (name, pin)

    def driver(self, net):
        """The (instance, pin) that drives the net, or None for a port or an undriven net."""
        return self.drivers.get(self.source(net))

    def source(self, net):
        """The net at the end of a chain of assigns."""
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
        return net


def lef_outputs():
    """Output pin names of every cell and macro in the kit's LEFs."""
    outputs = {}
    for lef in sorted(LEF_DIR.glob("*.lef")):
        macro = pin = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs.setdefault(macro, set()).add(pin)
    if not outputs:
        raise SystemExit(f"no LEF found under {LEF_DIR}")
    return outputs


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def parse_verilog(text):
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = unescape(tokens[position + 1])
        ports, instances, aliases = {}, {}, {}
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                names = [unescape(t) for t in statement[1:] if re.match(r"[A-Za-z_\\]", t)]
                for name in names:
                    ports[name] = keyword
            elif keyword == "assign":
                if len(statement) == 4 and statement[2] == "=":
                    aliases[unescape(statement[1])] = unescape(statement[3])
            elif keyword in ("wire", "reg", "supply0", "supply1"):
                continue
            else:
                instances.update(parse_instance(statement))
        modules.append((module, ports, instances, aliases))
        position += 1
    if len(modules) != 1:
        raise SystemExit(f"expected one flat module, found {len(modules)}")
    return Netlist(*modules[0])


def parse_instance(statement):
    cell = unescape(statement[0])
    position = 1
    if statement[position] == "#":
        raise SystemExit(f"parameterised instance of {cell} in a flat netlist")
    name = unescape(statement[position])
    pins = {}
    position += 2
    while position < len(statement):
        if statement[position] == ".":
            pin = unescape(statement[position + 1])
            depth, nets, position = 0, [], position + 2
            while True:
                token = statement[position]
                position += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(unescape(token))
            pins[pin] = nets
        else:
            position += 1
    return {name: (cell, pins)}


def read(path):
    """A netlist from a .v file, or from an .odb through OpenROAD's write_verilog."""
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"{path}: no such file")
    if path.suffix == ".v":
        return parse_verilog(path.read_text(errors="replace"))
    if path.suffix != ".odb":
        raise SystemExit(f"{path}: give a .v netlist or an .odb database")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        verilog = Path(folder) / "dump.v"
        script.write_text(f"read_db {{{path.resolve()}}}\nwrite_verilog {{{verilog}}}\n")
        run = subprocess.run(["openroad", "-exit", "-no_init", str(script)], capture_output=True, text=True)
        if run.returncode or not verilog.exists():
            sys.stderr.write(run.stdout + run.stderr)
            raise SystemExit(f"{path}: OpenROAD could not write its netlist")
        return parse_verilog(verilog.read_text(errors="replace"))
