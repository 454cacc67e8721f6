#!/usr/bin/env python3
# Roles of the cells of a finished layout

import gzip
import re
from collections import defaultdict

# Cells that the repair and the tree builder insert, by name
REPEATER_ORIGINS = ("rebuffer", "load_slew", "max_length", "split", "wire")
INSERTED = re.compile(r"^(rebuffer|load_slew|max_length|split|wire|hold|remap|input|output)\d+$")
SCAN_PORT_BUFFER = re.compile(r"^scan_out_buffer_\d+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|HB\d)")

ROLES = (
    "clock tree", "clock gates", "registers", "logic", "logic (remap)", "hold buffers",
    "repeaters (rebuffer)", "repeaters (load_slew)", "repeaters (max_length)", "repeaters (ports)",
    "repeaters (other)", "SRAMs", "tiles", "physical only",
)


def role(name, cell, clock_cells=frozenset()):
    """Return the role of one instance from its name and its master."""
    if PHYSICAL.match(cell):
        return "physical only"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "kgre_tile":
        return "tiles"
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if name.startswith("clkbuf_") or name.startswith("clkload") or name in clock_cells:
        return "clock tree"
    match = INSERTED.match(name)
    origin = match.group(1) if match else ""
    if origin == "hold":
        return "hold buffers"
    if origin == "remap":
        return "logic (remap)"
    if origin in REPEATER_ORIGINS:
        return f"repeaters ({origin})"
    if origin in ("input", "output") or SCAN_PORT_BUFFER.match(name):
        return "repeaters (ports)"
    if BUFFER_OR_INVERTER.match(cell) and not re.match(r"^_\d+_$", name):
        return "repeaters (other)"
    return "logic"


# LEF views
def read_lef(paths):
    """Return {macro: (width, height, {pin: direction})} from LEF files."""
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, 0.0, {}]
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name][2][pin] = words[1].lower()
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return {name: tuple(value) for name, value in macros.items()}


# Flat Verilog netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\[[^\]]*\]|[(){},;.=]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def connect(self, instance, pin, net, direction):
        if direction == "output":
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))


def net_list(tokens):
    """Return the nets of one connection expression, a concatenation bit by bit."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
            name += tokens[index + 1]
            index += 1
        nets.append(name)
        index += 1
    return nets


def read_netlist(path, lef):
    """Read a flat netlist of library cells and macros into a Netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    netlist = Netlist()
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            for token in tokens[1:]:
                if not token.startswith("[") and token != ",":
                    netlist.ports[token.lstrip("\\")] = head
            continue
        if head == "assign":
            continue
        if head in ("module", "wire", "endmodule") or head not in lef or len(tokens) < 3:
            continue
        instance = tokens[1].lstrip("\\")
        directions = lef[head][2]
        netlist.cells[instance] = head
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = net_list(tokens[start:end])
                pins[pin] = nets
                for position, net in enumerate(nets):
                    # A bus pin's nets run from its top bit down, as in the concatenation
                    name = pin if pin in directions else f"{pin}[{len(nets) - 1 - position}]"
                    if name not in directions:
                        raise SystemExit(f"{head} has no pin {name} in its LEF view")
                    netlist.connect(instance, name, net, directions[name])
                index = end + 1
            else:
                index += 1
        netlist.pins[instance] = pins
    for port, direction in netlist.ports.items():
        netlist.connect(None, port, port, "output" if direction == "input" else "input")
    if "assign " in text:
        raise SystemExit(f"{path} has assign statements, which this reader does not follow")
    return netlist


def clock_network(netlist, clock_ports):
    """Return the buffers and inverters of the clock nets, and the nets, from the clock ports."""
    cells = set()
    nets = set()
    front = list(clock_ports)
    while front:
        net = front.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[instance]
            if BUFFER_OR_INVERTER.match(cell) or cell.startswith("ICG"):
                if not cell.startswith("ICG"):
                    cells.add(instance)
                for output in output_nets(netlist, instance):
                    front.append(output)
    return cells, nets


def output_nets(netlist, instance):
    return [net for nets in netlist.pins[instance].values() for net in nets
            if netlist.driver.get(net, (None,))[0] == instance]
