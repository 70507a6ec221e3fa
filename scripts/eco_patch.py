#!/usr/bin/env python3
"""Works out a functional ECO from two synthesized netlists of one design.

Every net of both netlists gets a structural signature, built from its
cone back to registers, ports, macros and partitions, which match by name.
A register input, macro input or partition input whose net has no twin in
the released netlist is a changed endpoint. Its cone is copied from the
patched netlist, except where a net of the cone has a twin whose driver
still stands in the routed database, which is then reused. The result is a
Tcl file of plain lists for the layout's ECO stage, and a short report.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

ASAP7_SIZE = re.compile(r"(x[p\d]+f?)?_ASAP7_75t_\w+$")
SYMMETRIC = ("AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MAJ", "MAJI")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def family(master):
    return ASAP7_SIZE.sub("", master)


class Library:
    """Pin directions of every cell, macro and partition, from LEF."""

    def __init__(self, lef_files):
        self.pins = {}
        for path in lef_files:
            self._read(path)

    def _read(self, path):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    self.pins[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and macro and pin:
                    self.pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def direction(self, master, pin):
        if master not in self.pins:
            raise KeyError(f"no LEF view of {master}")
        if pin not in self.pins[master]:
            raise KeyError(f"{master} has no pin {pin}")
        return self.pins[master][pin]

    def bus_width(self, master, name):
        bits = [p for p in self.pins[master] if p.startswith(name + "[")]
        return len(bits)


def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){},.;:\[\]]|\S")
    for match in pattern.finditer(text):
        yield match.group(0)


def clean(name):
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """A flat gate netlist: ports, instances and the pins on each net."""

    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.instances = {}
        with open(path) as netlist:
            text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            self._statement(statement.strip())
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, (direction, bits) in self.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if library.direction(master, pin) == "OUTPUT":
                    if net in self.drivers:
                        raise ValueError(f"{net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def _statement(self, statement):
        if not statement:
            return
        words = list(tokens(statement))
        keyword = words[0]
        if keyword in ("module", "endmodule", "wire", "assign", "supply0", "supply1"):
            if keyword == "assign":
                raise ValueError(f"assign statements are not handled: {statement[:60]}")
            return
        if keyword in ("input", "output", "inout"):
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[5:]
            for name in [w for w in rest if w not in (",",)]:
                name = clean(name)
                if width:
                    bits = [f"{name}[{i}]" for i in range(width[1], width[0] + 1)]
                else:
                    bits = [name]
                self.ports[name] = (keyword, bits)
            return
        if keyword.startswith("module"):
            return
        master = keyword
        name = clean(words[1])
        pins = {}
        position = 2
        assert words[position] == "(", statement[:80]
        position += 1
        while position < len(words) and words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            assert words[position] == ".", statement[:80]
            pin = words[position + 1]
            assert words[position + 2] == "("
            position += 3
            nets = []
            depth = 0
            while True:
                word = words[position]
                position += 1
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                elif word == ")" and depth == 0:
                    break
                elif word != ",":
                    nets.append(clean(word))
            if len(nets) == 1 and self.library.bus_width(master, pin) == 0:
                pins[pin] = nets[0]
            elif len(nets) == 0:
                pins[pin] = None
            else:
                width = self.library.bus_width(master, pin)
                if len(nets) == 1:
                    base = nets[0]
                    nets = [f"{base}[{i}]" for i in reversed(range(width))]
                if len(nets) != width:
                    raise ValueError(f"{name}.{pin}: {len(nets)} nets for {width} bits")
                for index, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - index}]"] = net
        self.instances[name] = (master, pins)

    def kind(self, name):
        master = self.instances[name][0]
        if not master.endswith(tuple(f"_ASAP7_75t_{v}" for v in ("R", "L", "SL"))):
            return "block"
        if master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
            return "register"
        if master.startswith(PHYSICAL):
            return "physical"
        if master.startswith(("TIELO", "TIEHI")):
            return "tie"
        return "logic"


class Signatures:
    """Structural signatures of nets, with registers, ports and blocks as leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = self._hash(("undriven", current))
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = self._hash(("port", pin))
                stack.pop()
                continue
            kind = self.netlist.kind(name)
            master, pins = self.netlist.instances[name]
            if kind in ("register", "block"):
                self.memo[current] = self._hash(("leaf", name, pin))
                stack.pop()
                continue
            if kind == "tie":
                self.memo[current] = self._hash(("const", master.startswith("TIEHI")))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items()
                      if self.netlist.library.direction(master, p) != "OUTPUT" and n is not None}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            cell = family(master)
            if cell == "BUF":
                self.memo[current] = self.memo[next(iter(inputs.values()))]
                continue
            groups = defaultdict(list)
            for p, n in inputs.items():
                group = "" if cell.startswith(SYMMETRIC) else re.match(r"[A-Z]*", p).group(0)
                groups[group].append(self.memo[n])
            key = (cell, pin, tuple(sorted((g, tuple(sorted(h))) for g, h in groups.items())))
            self.memo[current] = self._hash(key)
        return self.memo[net]

    @staticmethod
    def _hash(key):
        return hashlib.sha1(repr(key).encode()).hexdigest()[:20]


def endpoints(netlist):
    """Every input pin of a register, macro or partition, by name."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind(name) not in ("register", "block"):
            continue
        for pin, net in pins.items():
            if netlist.library.direction(master, pin) != "OUTPUT":
                found[(name, pin)] = net
    return found


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(x) for x in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--change", action="append", required=True,
                        help="pattern of the registers whose logic the patch changes")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.lef)
    released = Netlist(args.released, library)
    patched = Netlist(args.patched, library)
    routed = Netlist(args.routed, library)
    old = Signatures(released)
    new = Signatures(patched)

    failures = []
    report = []

    # registers and blocks by name
    def named(netlist):
        return {n for n in netlist.instances if netlist.kind(n) in ("register", "block")}
    added = sorted(named(patched) - named(released))
    removed = sorted(named(released) - named(patched))
    if added:
        failures.append(f"registers or blocks added: {' '.join(added[:10])}")
    if removed:
        failures.append(f"registers or blocks removed: {' '.join(removed[:10])}")
    for name in named(patched) & named(released):
        if family(patched.instances[name][0]) != family(released.instances[name][0]):
            failures.append(f"{name} is a {patched.instances[name][0]} in the patch")

    # output ports
    for port, (direction, bits) in patched.ports.items():
        if direction != "output":
            continue
        for bit in bits:
            if new.of(bit) != old.of(bit):
                failures.append(f"output {bit} changes, which this stage does not handle")

    # changed endpoints
    old_ends = endpoints(released)
    new_ends = endpoints(patched)
    changed = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            failures.append(f"{key[0]}/{key[1]} is new")
            continue
        if net is None or old_ends[key] is None:
            if net != old_ends[key]:
                failures.append(f"{key[0]}/{key[1]} changes its connection to nothing")
            continue
        if new.of(net) != old.of(old_ends[key]):
            changed.append(key)
    # Synthesis maps much of the unchanged logic afresh, so many endpoints
    # differ in structure alone. Only the named registers get new cones; the
    # equivalence check of the final netlist against the patched RTL proves
    # that the others may stay.
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*") + "$") for p in args.change]
    restructured = [key for key in changed if not any(p.match(key[0]) for p in patterns)]
    changed = [key for key in changed if any(p.match(key[0]) for p in patterns)]
    for pattern, text in zip(patterns, args.change):
        if not any(pattern.match(name) for name, _ in changed):
            failures.append(f"no changed register matches {text}")

    # twins in the released netlist whose driver stands in the routed database
    placed = Signatures(routed)
    rebuilt = 0
    twins = {}
    for net, driver in released.drivers.items():
        if driver[0] == "port":
            continue
        name, pin = driver
        if released.kind(name) != "logic":
            continue
        if name not in routed.instances:
            continue
        if family(routed.instances[name][0]) != family(released.instances[name][0]):
            continue
        routed_net = routed.instances[name][1].get(pin)
        if routed_net is None:
            continue
        # The layout's repairs rebuild some cones and keep a gate's name, so
        # a twin is taken only where the routed netlist still computes the
        # same structure there.
        if placed.of(routed_net) != old.of(net):
            rebuilt += 1
            continue
        twins.setdefault(old.of(net), (name, pin))

    # cones to copy
    cells = {}
    nets = {}
    reused = {}

    def reference(net):
        """Where the net comes from in the database, copying its cone if needed."""
        if net in nets:
            return nets[net]
        driver = patched.drivers.get(net)
        if driver is None:
            raise ValueError(f"{net} of the patch has no driver")
        name, pin = driver
        if name == "port":
            nets[net] = ("port", pin)
            return nets[net]
        kind = patched.kind(name)
        if kind in ("register", "block"):
            if name not in routed.instances:
                raise ValueError(f"{name} is not in the routed database")
            nets[net] = ("pin", name, pin)
            return nets[net]
        signature = new.of(net)
        if kind == "logic" and signature in twins:
            twin = twins[signature]
            reused[net] = twin
            nets[net] = ("pin",) + twin
            return nets[net]
        copy = args.prefix + name.replace("\\", "")
        nets[net] = ("pin", copy, pin)
        master, pins = patched.instances[name]
        connections = []
        for other_pin, other_net in sorted(pins.items()):
            if other_net is None or library.direction(master, other_pin) == "OUTPUT":
                continue
            connections.append((other_pin,) + reference(other_net))
        cells[copy] = (master, connections)
        return nets[net]

    sys.setrecursionlimit(100000)
    targets = []
    for name, pin in changed:
        targets.append((name, pin) + reference(new_ends[(name, pin)]))

    # report
    report.append(f"endpoints that differ in structure alone, kept: {len(restructured)}")
    report.append(f"changed endpoints: {len(changed)}")
    for name, pin in changed:
        report.append(f"  {name}/{pin}")
    report.append(f"cells copied from the patched synthesis: {len(cells)}")
    counts = defaultdict(int)
    for master, _ in cells.values():
        counts[master] += 1
    for master in sorted(counts):
        report.append(f"  {counts[master]:5d} {master}")
    report.append(f"nets reused from the released netlist: {len(reused)}")
    report.append(f"released nets left out as twins, since the layout rebuilt their cone: {rebuilt}")
    cone_cells = set()
    stack = [new_ends[key] for key in changed]
    while stack:
        net = stack.pop()
        driver = patched.drivers.get(net)
        if not driver or driver[0] == "port" or patched.kind(driver[0]) != "logic" or driver[0] in cone_cells:
            continue
        cone_cells.add(driver[0])
        master, pins = patched.instances[driver[0]]
        stack.extend(n for p, n in pins.items() if n and library.direction(master, p) != "OUTPUT")
    report.append(f"logic cells in the changed endpoints' whole cones (patched synthesis): {len(cone_cells)}")
    for failure in failures:
        report.append(f"FAILED: {failure}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        return 1

    # Tcl data for the layout stage
    with open(args.tcl, "w") as out:
        out.write("# written by scripts/eco_patch.py; each cell is {name master {pin kind name [pin]} ...}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, connections = cells[name]
            out.write(f"  {{{name} {master} {tcl_list(connections)}}}\n")
        out.write("}\n")
        out.write("# each target is {register pin kind name [pin]}\n")
        out.write("set eco_targets {\n")
        for target in targets:
            out.write("  {" + " ".join(target) + "}\n")
        out.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
