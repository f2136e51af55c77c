#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one design.

Synthesis of the patched RTL does not keep the structure of unchanged
logic, so inputs are compared by function: both netlists are simulated on
the same random values at register outputs, macro outputs and ports, and
a register, clock gate or macro input whose values differ has changed.
So is every input that a new register reaches through logic. Its logic,
and every input of a new register, is copied from the patched netlist back
to those leaves, and never stops at an inner net of the base, because two
nets that agree on random values can still differ on a rare address. The result is a Tcl file of cells, nets and
connections that eco/patch.tcl applies to the routed database; equivalence
at sign-off proves the outcome, so a change that the random values miss
shows there.
"""

import argparse
import collections
import random
import re
import sys

sys.setrecursionlimit(100000)


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions, clock pins, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"out": set(), "in": set(), "clock": set(), "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    cell["out" if match.group(1) == "output" else "in"].add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell.setdefault("function", {})[pin] = match.group(1)
                    continue
                if re.match(r'\s*clock\s*:\s*"?true"?', line) and pin is not None:
                    cell["clock"].add(pin)
                    continue
                if re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(', line) \
                        or re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    cell["state"] = True
    return cells


# Structural netlist: cells with their pin connections, ports
class Netlist:
    def __init__(self, path, library):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement, library)
        for name, (master, pins) in self.cells.items():
            info = library.get(master)
            if info is None:
                fail(f"{master} of {name} is in no Liberty file")
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if pin in info["out"]:
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for name, direction in self.ports.items():
            for bit in self.bits_of(name):
                if direction == "input":
                    self.driver[bit] = ("<port>", bit)
                else:
                    self.loads[bit].append(("<port>", bit))

    @staticmethod
    def statements(body):
        token = re.compile(r"\\\S+\s|[^;\\]+|\\")
        current = []
        position = 0
        while position < len(body):
            if body[position] == "\\":
                end = re.compile(r"\s").search(body, position)
                current.append(body[position:end.end()])
                position = end.end()
            elif body[position] == ";":
                yield "".join(current).strip()
                current = []
                position += 1
            else:
                end = position
                while end < len(body) and body[end] not in ";\\":
                    end += 1
                current.append(body[position:end])
                position = end

    def bits_of(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, text):
        text = text.strip()
        if text == "":
            return []
        if text.startswith("{"):
            bits = []
            for part in self.split_concatenation(text[1:-1]):
                bits.extend(self.expression(part))
            return bits
        if re.match(r"\d+'[bh]", text):
            size, value = text.split("'")
            base = 2 if value[0] == "b" else 16
            number = int(value[1:], base)
            return [f"<const{(number >> bit) & 1}>" for bit in range(int(size) - 1, -1, -1)]
        if text.startswith("\\"):
            return [text[1:].strip()]
        match = re.match(r"^([\w$]+)\s*\[(\d+):(\d+)\]$", text)
        if match:
            msb, lsb = int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{match.group(1)}[{index}]" for index in range(msb, lsb + step, step)]
        match = re.match(r"^([\w$]+)\s*\[(\d+)\]$", text)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if re.match(r"^[\w$]+$", text):
            return self.bits_of(text)
        fail(f"cannot read the net expression '{text}'")

    @staticmethod
    def split_concatenation(text):
        parts = []
        current = ""
        index = 0
        while index < len(text):
            character = text[index]
            if character == "\\":
                end = re.compile(r"\s").search(text, index)
                current += text[index:end.end()]
                index = end.end()
                continue
            if character == ",":
                parts.append(current)
                current = ""
            else:
                current += character
            index += 1
        parts.append(current)
        return parts

    def read_statement(self, statement, library):
        if statement == "":
            return
        match = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in [part.strip() for part in match.group(5).split(",")]:
                name = name[1:].strip() if name.startswith("\\") else name
                if match.group(2):
                    self.widths[name] = (int(match.group(3)), int(match.group(4)))
                if kind in ("input", "output"):
                    self.ports[name] = kind
                elif kind == "inout":
                    fail(f"inout port {name} is not handled")
            return
        if statement.startswith("assign"):
            fail(f"assign statements are not handled: {statement[:80]}")
        match = re.match(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read the statement '{statement[:80]}'")
        master = match.group(1)
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", match.group(3)):
            pins[pin] = self.expression(net)
        self.cells[name] = (master, pins)


def is_buffer(master):
    return re.match(r"sky130_fd_sc_hd__(buf|clkbuf)_\d+$", master) is not None


PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def python_expression(function):
    text = function.replace("+", "|").replace("*", "&")
    text = text.replace("!", "~")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values['{match.group(1)}']", text)
    text = re.sub(r"\)\s*\(", ") & (", text)
    return compile(text, function, "eval")


class Simulation:
    """Values of every net on the same random patterns at the leaves."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.memo = {}
        self.functions = {}

    @staticmethod
    def leaf(name):
        return random.Random(name).getrandbits(PATTERNS)

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("<const"):
                self.memo[current] = MASK if current[6] == "1" else 0
                stack.pop()
                continue
            if current not in self.netlist.driver:
                fail(f"net {current} has no driver")
            name, pin = self.netlist.driver[current]
            if name == "<port>":
                self.memo[current] = self.leaf("port:" + pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            info = self.library[master]
            if info["state"] or master.startswith("sky130_sram"):
                if pin == "Q_N":
                    self.memo[current] = MASK ^ self.leaf("register:" + name)
                elif pin == "Q":
                    self.memo[current] = self.leaf("register:" + name)
                else:
                    self.memo[current] = self.leaf(f"register:{name}/{pin}")
                stack.pop()
                continue
            inputs = {input_pin: bits[0] for input_pin, bits in pins.items() if input_pin not in info["out"]}
            waiting = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in self.functions:
                if pin not in info.get("function", {}):
                    fail(f"{master}/{pin} has no function in Liberty")
                self.functions[key] = python_expression(info["function"][pin])
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            self.memo[current] = eval(self.functions[key], {"values": values}) & MASK
            stack.pop()
        return self.memo[net]


def endpoints(netlist, library):
    """Input pins of state-holding cells and macros, and output ports."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        info = library[master]
        if not (info["state"] or master.startswith("sky130_sram")):
            continue
        for pin, bits in pins.items():
            if pin in info["out"]:
                continue
            for index, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                points[(name, pin_bit)] = (net, pin in info["clock"])
    for name, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.bits_of(name):
                points[("<port>", bit)] = (bit, False)
    return points


def def_names(path):
    """Component names of the routed DEF, keyed by their unescaped form."""
    names = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names[match.group(1).replace("\\", "")] = (match.group(1), match.group(2))
    if not names:
        fail(f"no components in {path}")
    return names


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist the routed database was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, library)
    patched = Netlist(arguments.patched, library)
    placed = def_names(arguments.def_file)
    base_values = Simulation(base, library)
    patched_values = Simulation(patched, library)

    if set(base.ports) != set(patched.ports):
        fail("the ports differ: " + " ".join(sorted(set(base.ports) ^ set(patched.ports))))

    base_points = endpoints(base, library)
    patched_points = endpoints(patched, library)
    removed = sorted({name for name, _ in base_points} - {name for name, _ in patched_points})
    if removed:
        fail("registers or macros removed by the patch are not handled: " + " ".join(removed[:10]))
    new_cells = sorted({name for name, _ in patched_points} - {name for name, _ in base_points})
    for name in new_cells:
        master = patched.cells[name][0]
        if not re.match(r"sky130_fd_sc_hd__e?df", master):
            fail(f"new {master} {name} is not a flop")
        if name.replace("\\", "") in placed:
            fail(f"new register {name} already names a cell of the database")

    # Nets that a new register reaches through logic, which changed even
    # where the random values happen not to show it
    tainted = set()
    queue = [net for name in new_cells for pin, bits in patched.cells[name][1].items()
             if pin in library[patched.cells[name][0]]["out"] for net in bits]
    while queue:
        net = queue.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, _ in patched.loads.get(net, []):
            if name == "<port>":
                continue
            master, connections = patched.cells[name]
            if library[master]["state"] or master.startswith("sky130_sram"):
                continue
            for pin, bits in connections.items():
                if pin in library[master]["out"]:
                    queue.extend(bits)

    changed = []
    for key, (net, clock) in sorted(patched_points.items()):
        if key[0] in new_cells:
            continue
        if net not in tainted and base_values.of(base_points[key][0]) == patched_values.of(net):
            continue
        if clock:
            fail(f"the clock of {key[0]}/{key[1]} changed")
        if key[0] == "<port>":
            fail(f"the logic of output {key[1]} changed")
        changed.append(key)

    # the copy
    cells = []
    nets = {}
    pins = []
    counter = collections.Counter()

    def new_net(source_net):
        if source_net not in nets:
            nets[source_net] = f"{arguments.prefix}net_{len(nets)}"
        return nets[source_net]

    def resolve(net):
        if net.startswith("<const"):
            return ("tie", net[6])
        if net in nets:
            return ("net", nets[net])
        if net not in patched.driver:
            fail(f"net {net} of the patched netlist has no driver")
        name, pin = patched.driver[net]
        if name == "<port>":
            return ("port", pin)
        master, connections = patched.cells[name]
        if name in new_cells:
            return ("net", new_net(net))
        if library[master]["state"] or master.startswith("sky130_sram"):
            if name not in placed:
                fail(f"{name}/{pin} is not in the database")
            return ("old", placed[name][0], pin)
        if master.startswith("sky130_fd_sc_hd__conb"):
            return ("tie", "1" if pin == "HI" else "0")
        if is_buffer(master):
            return resolve(connections["A"][0])
        output = new_net(net)
        cell = f"{arguments.prefix}cell_{len(cells)}"
        cells.append((cell, master))
        counter[master] += 1
        pins.append((cell, pin, ("net", output)))
        for input_pin, bits in sorted(connections.items()):
            if input_pin in library[master]["out"]:
                continue
            pins.append((cell, input_pin, resolve(bits[0])))
        return ("net", output)

    registers = []
    for name in new_cells:
        master, connections = patched.cells[name]
        info = library[master]
        twin = master.replace("sky130_fd_sc_hd__", "sky130_fd_sc_hd__s", 1)
        if twin not in library:
            fail(f"{master} has no scan twin")
        registers.append((name.replace("[", "\\[").replace("]", "\\]"), twin))
        for pin, bits in sorted(connections.items()):
            if pin in info["out"]:
                if bits and bits[0] in patched.loads:
                    pins.append((registers[-1][0], pin, ("net", new_net(bits[0]))))
                continue
            if pin in info["clock"]:
                reference = resolve(bits[0])
                pins.append((registers[-1][0], pin, ("clock",) + reference))
            else:
                pins.append((registers[-1][0], pin, resolve(bits[0])))

    reconnections = []
    for name, pin in changed:
        reconnections.append((placed[name][0], pin, resolve(patched_points[(name, pin)][0])))

    with open(arguments.tcl, "w") as out:
        out.write("# generated by eco/cones.py from the base and patched netlists; do not edit\n")
        out.write("set eco_cells {\n")
        for cell, master in cells:
            out.write(f"    {{{cell} {master}}}\n")
        out.write("}\nset eco_registers {\n")
        for cell, master in registers:
            out.write(f"    {{{tcl_word(cell)} {master}}}\n")
        out.write("}\nset eco_nets {\n")
        for net in sorted(nets.values(), key=lambda text: int(text.rsplit("_", 1)[1])):
            out.write(f"    {net}\n")
        out.write("}\nset eco_pins {\n")
        for cell, pin, reference in pins:
            out.write(f"    {{{tcl_word(cell)} {pin} {{{' '.join(tcl_word(part) for part in reference)}}}}}\n")
        out.write("}\nset eco_reconnections {\n")
        for cell, pin, reference in reconnections:
            out.write(f"    {{{tcl_word(cell)} {pin} {{{' '.join(tcl_word(part) for part in reference)}}}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write(f"base netlist     {arguments.base}: {len(base.cells)} cells\n")
        out.write(f"patched netlist  {arguments.patched}: {len(patched.cells)} cells\n")
        out.write(f"new registers    {len(registers)}\n")
        out.write(f"changed inputs   {len(changed)}\n")
        out.write(f"copied cells     {len(cells)}\n")
        out.write("\n")
        out.write("changed inputs\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write("\nnew registers\n")
        for cell, master in registers:
            out.write(f"  {cell} {master}\n")
        out.write("\ncopied cells by master\n")
        for master, count in sorted(counter.items()):
            out.write(f"  {count:5d}  {master}\n")
    print(f"cones: {len(registers)} new registers, {len(changed)} changed inputs, {len(cells)} cells copied")


if __name__ == "__main__":
    main()
