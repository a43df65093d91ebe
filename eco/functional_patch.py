#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one.

usage: functional_patch.py --liberty FILE... --start START.v --reference REF.v --patch OUT.patch
                           --report OUT.txt [--words N] [--seed N]

The start netlist is the routed base's (written from its database), the reference the synthesis of
the changed RTL. Both are read as cells of the kit's Liberty. Sequential cells, macros and input
ports cut the logic: their outputs take the same random values in both netlists, matched by
instance and pin name (registers keep their names through layout). Every combinational net then
has a signature, its values over all random vectors.

1. Compare points are the inputs of every register, clock gate and macro (clock and scan pins
   aside), and every output port. A point whose signature differs between the two netlists has
   changed; the others are taken as unchanged.
2. The patch is the reference's fan-in cone of the changed points, traced back until a net whose
   signature some net of the start netlist also has (a cut point), or its complement (an inverter
   is added), or a cut of the logic.
3. Each changed point is moved to the patch's net, and the start cells that then drive nothing are
   removed, back through the old cone.

The signatures find the cone; they prove nothing. The sign-off command's equivalence check proves
the patched netlist against the reference, register by register.
"""
import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import defaultdict

import numpy as np


def fail(message):
    print(f"functional_patch: FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------- liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin -> function text or None
        self.sequential = False
        self.clock_pins = set()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = Cell(match.group(1))
            if re.search(r"^\s*(ff|latch|statetable|memory)\s*\(", body, re.M) or "clock_gating_integrated_cell" in body:
                cell.sequential = True
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M):
                pin_start = pin.end()
                depth = 1
                pos = pin_start
                while depth and pos < len(body):
                    if body[pos] == "{":
                        depth += 1
                    elif body[pos] == "}":
                        depth -= 1
                    pos += 1
                pin_body = body[pin_start:pos]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                name = pin.group(1)
                if direction.group(1) == "input":
                    cell.inputs.append(name)
                    if re.search(r"^\s*clock\s*:\s*true", pin_body, re.M):
                        cell.clock_pins.add(name)
                elif direction.group(1) == "output":
                    function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
                    cell.outputs[name] = function.group(1) if function else None
            cells.setdefault(cell.name, cell)
    return cells


def compile_function(text, pins):
    expression = text
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", " ONE ", expression)
    expression = re.sub(r"\b0\b", " ZERO ", expression)
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in pins and token not in ("ONE", "ZERO"):
            raise ValueError(f"unknown name {token} in function '{text}'")
    return eval("lambda " + ", ".join(list(pins) + ["ONE", "ZERO"]) + ": " + expression)


# ---------------------------------------------------------------- netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []   # port bits
        self.outputs = []
        self.instances = {}  # name -> (master, {pin: [net bits, msb first]})
        self.widths = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        self._parse(tokens)

    @staticmethod
    def name(token):
        # an escaped name keeps its brackets escaped, as the database names it; a bus bit does not
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def _parse(self, tokens):
        i = 0
        count = len(tokens)
        while i < count and tokens[i] != "module":
            i += 1
        i += 1
        while tokens[i] != ";":
            i += 1
        i += 1
        while i < count:
            token = tokens[i]
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                kind = token
                i += 1
                msb = lsb = None
                if tokens[i] == "[":
                    msb = int(tokens[i + 1])
                    lsb = int(tokens[i + 3])
                    i += 5
                names = []
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        names.append(self.name(tokens[i]))
                    i += 1
                i += 1
                for name in names:
                    if msb is None:
                        bits = [name]
                    else:
                        step = -1 if msb >= lsb else 1
                        bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    self.widths[name] = bits
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                    elif kind == "inout":
                        fail(f"{self.path}: inout port {name}")
                continue
            if token == "assign":
                fail(f"{self.path}: assign statements are not read")
            # instance: MASTER NAME ( .PIN(expr), ... );
            master = token
            instance = self.name(tokens[i + 1])
            i += 2
            if tokens[i] != "(":
                fail(f"{self.path}: unparsed text near {master} {instance}")
            i += 1
            pins = {}
            while tokens[i] != ")":
                if tokens[i] == ",":
                    i += 1
                    continue
                if tokens[i] != ".":
                    fail(f"{self.path}: unparsed connection in {instance}")
                pin = tokens[i + 1]
                i += 3  # . PIN (
                bits = []
                depth = 0
                while True:
                    t = tokens[i]
                    if t == "(":
                        depth += 1
                    elif t == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif t in ("{", "}", ","):
                        pass
                    elif "'" in t:
                        bits.extend("1'b" + b for b in t.split("'")[1][1:])
                    elif t == "[":
                        bits[-1] = bits[-1] + "[" + tokens[i + 1] + "]"
                        i += 2
                    else:
                        bits.append(self.name(t))
                    i += 1
                i += 1
                pins[pin] = bits
            i += 1
            if tokens[i] != ";":
                fail(f"{self.path}: no ';' after instance {instance}")
            i += 1
            self.instances[instance] = (master, pins)


# ---------------------------------------------------------------- simulation
class Evaluation:
    """Signatures of every net of one netlist."""

    def __init__(self, netlist, cells, cut_values, words, rng):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.driver = {}   # net -> (instance, pin)
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.values = {}
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(words, dtype=np.uint64)
        self.values["1'b1"] = self.ones
        self.values["1'b0"] = self.zeros
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{netlist.path}: no Liberty cell {master} for {name}")
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    if pin in cell.outputs or (cell.sequential and pin not in cell.inputs):
                        if net in self.driver:
                            fail(f"{netlist.path}: net {net} has two drivers")
                        key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"))
        for port in netlist.inputs:
            self.values[port] = cut_values(("port", port))
        self.functions = {}

    def cut(self, net):
        instance, pin = self.driver[net]
        return ("pin", instance, pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                fail(f"{self.netlist.path}: net {current} has no driver")
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            if cell.sequential or cell.outputs.get(pin) is None:
                self.values[current] = self.cut_values(("pin", instance, pin))
                stack.pop()
                continue
            missing = [pins[p][0] for p in cell.inputs if p in pins and pins[p][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
            arguments = [self.values[pins[p][0]] if p in pins else self.zeros for p in cell.inputs]
            self.values[current] = self.functions[key](*arguments, self.ones, self.zeros)
            stack.pop()
        return self.values[net]


def cone_service(cone_cells, point_net, cells):
    """The changed points that each cone cell reaches, by its output nets."""
    driver = {}
    for name, master, connections in cone_cells:
        for pin, net in connections.items():
            if pin in cells[master].outputs:
                driver[net] = (name, master, connections)
    serves = defaultdict(set)
    for key, net in point_net.items():
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in driver:
                continue
            seen.add(current)
            name, master, connections = driver[current]
            serves[name].add(key)
            for pin, input_net in connections.items():
                if pin not in cells[master].outputs:
                    stack.append(input_net)
    return serves


def remap(args, reference, cells, order, changed, new_points, resolved, patch_net, prefix):
    """The reference's cone mapped again by ABC for delay alone: the reference was mapped for the whole
    block's period with no wires, and its cone carries ripple chains that the routed patch cannot
    afford."""
    import subprocess
    inputs = {}
    wires = {}

    def port(net):
        kind = resolved[net][0] if net in resolved else None
        if net in ("1'b0", "1'b1"):
            return net
        if kind in ("start", "inverter"):
            name = patch_net(net)
            if name not in inputs:
                inputs[name] = f"i{len(inputs)}"
            return inputs[name]
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    body = []
    for index, instance in enumerate(order):
        master, pins = reference.instances[instance]
        connections = ", ".join(f".{pin}({port(bits[0])})" for pin, bits in pins.items())
        body.append(f"  {master} c{index} ({connections});")
    outputs = {}
    for key in changed:
        net = new_points[key]
        if resolved[net][0] == "patch":
            outputs[key] = f"o{len(outputs)}"
            body.append(f"  assign {outputs[key]} = {port(net)};")
    ports = list(inputs.values()) + list(outputs.values())
    cone = f"{args.work}/cone.v"
    with open(cone, "w") as handle:
        handle.write("// generated by eco/functional_patch.py: the reference's cone of the changed points\n")
        handle.write(f"module patch_cone ({', '.join(ports)});\n")
        for name in inputs.values():
            handle.write(f"  input {name};\n")
        for name in outputs.values():
            handle.write(f"  output {name};\n")
        for name in wires.values():
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(body) + "\nendmodule\n")
    mapped = f"{args.work}/cone_mapped.v"
    constr = f"{args.work}/cone.constr"
    with open(constr, "w") as handle:
        handle.write("set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n")
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in args.remap_liberty]
    script += [f"read_verilog {cone}", "hierarchy -top patch_cone", "flatten", "opt -purge",
               "abc -D {:g} {}{} {} -constr {}".format(args.remap_delay,
                                                       f'-script "+{args.remap_script}" ' if args.remap_script else "",
                                                       " ".join(f"-liberty {lib}" for lib in args.remap_liberty),
                                                       " ".join(f"-dont_use {cell}" for cell in args.remap_dont_use),
                                                       constr),
               "opt_clean -purge"] + [f"read_liberty -lib {lib}" for lib in args.remap_liberty] + [
               "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L",
               "insbuf -buf BUFx2_ASAP7_75t_L A Y", "opt_clean -purge", "check -assert -mapped",
               f"write_verilog -noattr -noexpr -nohex -nodec {mapped}"]
    with open(f"{args.work}/cone.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{args.work}/cone.log", "-s", f"{args.work}/cone.ys"],
                            env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the cone's new map failed (log {args.work}/cone.log): {result.stderr.strip()[-300:]}")
    netlist = Netlist(mapped)
    back = {value: key for key, value in inputs.items()}
    point_of = {value: key for key, value in outputs.items()}
    output_nets = {}
    names = {}

    def net_name(net):
        if net in back:
            return back[net]
        if net in ("1'b0", "1'b1"):
            fail("a constant reached a cell of the cone's new map")
        if net not in names:
            names[net] = f"{prefix}net_m{len(names)}"
        return names[net]

    cone_cells = []
    for index, (instance, (master, pins)) in enumerate(sorted(netlist.instances.items())):
        if master not in cells:
            fail(f"the cone's new map used {master}, which the Liberty read lacks")
        connections = {pin: net_name(bits[0]) for pin, bits in pins.items()}
        cone_cells.append((f"{prefix}m{index}", master, connections))
    point_net = {key: patch_net(new_points[key]) for key in changed}
    for port_name, key in point_of.items():
        point_net[key] = net_name(port_name)
        if point_net[key] in inputs:
            fail(f"changed point {key} maps to an input of the cone")
    return cone_cells, point_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--words", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="func_")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1, held in both netlists (scan enable)")
    parser.add_argument("--remap-delay", type=float, default=None,
                        help="map the cone again with ABC for this delay target in ps")
    parser.add_argument("--remap-script", default=None,
                        help="ABC script for the new map, commands separated by ';' and arguments by ','; {D} gives the target as -D")
    parser.add_argument("--remap-liberty", nargs="*", default=[], help="Liberty of the cells that the new map may use")
    parser.add_argument("--remap-dont-use", nargs="*", default=[], help="cells that the new map must not use")
    parser.add_argument("--work", default="/tmp", help="folder for the new map's files")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout added (scan out), not compared")
    parser.add_argument("--keep", default=None, help="file of instances that the patch must neither use nor remove (spares)")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    start = Netlist(args.start)
    reference = Netlist(args.reference)
    words = args.words
    rng = np.random.default_rng(args.seed)

    cut_table = {}

    for hold in args.hold:
        port, level = hold.split("=")
        cut_table[("port", port)] = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF)) if level == "1" \
            else np.zeros(words, dtype=np.uint64)

    def cut_values(key):
        if key not in cut_table:
            cut_table[key] = rng.integers(0, 2 ** 63, size=words, dtype=np.uint64) ^ \
                (rng.integers(0, 2, size=words, dtype=np.uint64) << np.uint64(63))
        return cut_table[key]

    # the cuts of both netlists by name: ports, then sequential and macro outputs
    if sorted(start.inputs) != sorted(reference.inputs) or sorted(start.outputs) != sorted(reference.outputs):
        fail("the two netlists' ports differ")
    old = Evaluation(start, cells, cut_values, words, rng)
    old.cut_values = cut_values
    new = Evaluation(reference, cells, cut_values, words, rng)
    new.cut_values = cut_values

    # sequential instances of the reference must exist in the start netlist with the same cell kind
    sequential_new = [n for n, (m, _) in reference.instances.items() if cells[m].sequential]
    missing = [n for n in sequential_new if n not in start.instances]
    if missing:
        fail(f"{len(missing)} registers, gates or macros of the reference are not in the start netlist, "
             f"first {missing[:5]}")

    # compare points
    def compare_points(netlist):
        points = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            if not cell.sequential:
                continue
            for pin, bits in pins.items():
                if pin in cell.clock_pins or pin in ("CLK", "clk", "SE", "SI"):
                    continue
                if pin in cell.outputs or (pin not in cell.inputs and len(bits) > 1 and bits[0] in
                                           (netlist is start and old or new).driver
                                           and (netlist is start and old or new).driver[bits[0]][0] == name):
                    continue
                for position, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    points[(name, key)] = net
        for port in netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
                points[("port", port)] = port
        return points

    old_points = compare_points(start)
    new_points = compare_points(reference)
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            fail(f"compare point {key} is not in the start netlist")
        if not np.array_equal(old.value(old_points[key]), new.value(net)):
            changed.append(key)
    unread = sorted(set(old_points) - set(new_points))

    # signatures of the start netlist's data nets; clock nets are left out
    clock_nets = set()
    for net, loads in old.loads.items():
        for instance, pin in loads:
            master = start.instances[instance][0]
            if pin in cells[master].clock_pins or pin in ("CLK", "clk"):
                clock_nets.add(net)
    # the clock tree drives only clock pins; its buffers' nets are marked from the leaves up
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        if net not in old.driver:
            continue
        instance, pin = old.driver[net]
        master, pins = start.instances[instance]
        if cells[master].sequential:
            continue
        for p in cells[master].inputs:
            if p in pins and pins[p][0] not in clock_nets:
                clock_nets.add(pins[p][0])
                frontier.append(pins[p][0])

    # spare cells and their tie nets stay as inserted, for a later metal-only change
    kept = set()
    if args.keep:
        with open(args.keep) as handle:
            kept = {line.strip() for line in handle if line.strip()}
        unknown = sorted(kept - set(start.instances))
        if unknown:
            fail(f"{len(unknown)} kept instances are not in the start netlist, first {unknown[:5]}")
    kept_nets = {net for net, (instance, pin) in old.driver.items() if instance in kept}

    signature = {}
    complement = {}
    for net in sorted(set(old.driver) | set(start.inputs)):
        if net in clock_nets or net in kept_nets:
            continue
        value = old.value(net)
        signature.setdefault(value.tobytes(), net)
        complement.setdefault((~value).tobytes(), net)

    # the reference's cone of each changed point, cut where the start netlist has the function
    added = {}       # reference instance -> set of changed points it serves
    inverters = {}   # start net -> inverter's output net
    resolved = {}    # reference net -> start net or patch net
    order = []

    def resolve(net, point):
        if net in resolved:
            if resolved[net][0] == "patch":
                for inst in resolved[net][2]:
                    added[inst].add(point)
            return resolved[net]
        if net in ("1'b0", "1'b1"):
            resolved[net] = ("start", net, ())
            return resolved[net]
        value = new.value(net)
        key = value.tobytes()
        if key in signature:
            resolved[net] = ("start", signature[key], ())
            return resolved[net]
        driver = new.driver.get(net)
        if driver is None:
            fail(f"reference net {net} has no driver")
        instance, pin = driver
        master, pins = reference.instances[instance]
        if cells[master].sequential:
            fail(f"reference net {net} of {instance}/{pin} has no match in the start netlist")
        if key in complement:
            source = complement[key]
            resolved[net] = ("inverter", source, (f"inverter:{source}",))
            inverters.setdefault(source, None)
            added.setdefault(f"inverter:{source}", set()).add(point)
            return resolved[net]
        members = {instance}
        for input_pin in cells[master].inputs:
            if input_pin in pins:
                result = resolve(pins[input_pin][0], point)
                if result[0] == "patch":
                    members |= set(result[2])
        added.setdefault(instance, set()).add(point)
        if instance not in order:
            order.append(instance)
        resolved[net] = ("patch", net, tuple(sorted(members)))
        return resolved[net]

    targets = {}
    for key in changed:
        targets[key] = resolve(new_points[key], key)

    # patch text
    prefix = args.prefix
    lines = []
    existing = set(start.instances)
    net_names = set(old.driver) | set(old.loads) | set(start.inputs) | set(start.outputs)

    def patch_net(reference_net):
        kind, name, _ = resolved[reference_net]
        if kind == "start":
            return name
        if kind == "inverter":
            return prefix + "net_inv_" + name
        return prefix + "net" + name

    # cells and nets of the patch are named apart, so that no instance shares a net's name
    for source in sorted(inverters):
        name = prefix + "inv_" + source
        net = prefix + "net_inv_" + source
        if net in net_names or name in existing:
            fail(f"patch name {name} is taken")
        lines.append(f"add_net {net}")
        lines.append(f"add_cell {name} INVx1_ASAP7_75t_L")
        lines.append(f"connect {name} A {source}")
        lines.append(f"connect {name} Y {net}")
    point_net = {key: patch_net(new_points[key]) for key in changed}
    cone_cells = []  # (name, master, {pin: net}, output nets)
    if args.remap_delay is None:
        for instance in order:
            master, pins = reference.instances[instance]
            connections = {}
            for pin, bits in pins.items():
                connections[pin] = prefix + "net" + bits[0] if pin in cells[master].outputs else patch_net(bits[0])
            cone_cells.append((prefix + instance, master, connections))
    else:
        cone_cells, point_net = remap(args, reference, cells, order, changed, new_points, resolved, patch_net, prefix)
    driven = set()
    for name, master, connections in cone_cells:
        if name in existing:
            fail(f"patch name {name} is taken")
        lines.append(f"add_cell {name} {master}")
        for pin, net in connections.items():
            if pin in cells[master].outputs:
                if net in net_names or net in driven:
                    fail(f"patch net {net} is taken")
                driven.add(net)
                lines.append(f"add_net {net}")
            lines.append(f"connect {name} {pin} {net}")

    # changed points move to the patch; the old cone's cells that drive nothing then go
    removed_loads = defaultdict(int)
    for key in changed:
        instance, pin = key
        if instance == "port":
            fail(f"output port {pin} changed; the patch moves register and macro inputs only")
        old_net = old_points[key]
        lines.append(f"disconnect {instance} {pin}")
        lines.append(f"connect {instance} {pin} {point_net[key]}")
        removed_loads[old_net] += 1
    removed = []
    queue = list(removed_loads)
    gone = set()
    used_by_patch = {line.split(" ")[3] for line in lines if line.startswith("connect ")}
    while queue:
        net = queue.pop(0)
        if net in start.outputs or net in used_by_patch:
            continue
        # a load is gone when its pin was moved to the patch or its cell was removed
        if len(old.loads.get(net, [])) > removed_loads[net]:
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        instance, pin = driver
        master, pins = start.instances[instance]
        if cells[master].sequential or instance in gone or instance in kept:
            continue
        # every output of the cell must be unloaded
        outputs = [pins[p][0] for p in cells[master].outputs if p in pins]
        if any(o != net and (len(old.loads.get(o, [])) > removed_loads[o]
                             or o in used_by_patch or o in start.outputs) for o in outputs):
            continue
        gone.add(instance)
        removed.append(instance)
        for p in cells[master].inputs:
            if p in pins:
                input_net = pins[p][0]
                removed_loads[input_net] += 1
                queue.append(input_net)
    for instance in removed:
        lines.append(f"remove_cell {instance}")

    with open(args.patch, "w") as handle:
        handle.write("# generated by eco/functional_patch.py; do not edit\n")
        handle.write("\n".join(lines) + "\n")

    # report
    with open(args.report, "w") as out:
        out.write(f"# generated by eco/functional_patch.py from {args.start} and {args.reference}\n")
        out.write(f"random vectors {words * 64} (seed {args.seed})\n")
        out.write(f"compare points {len(new_points)}, changed {len(changed)}\n")
        if unread:
            out.write(f"compare points of the start netlist only (scan and layout cells): {len(unread)}\n")
        out.write(f"cut points reused from the start netlist: "
                  f"{len([n for n in resolved if resolved[n][0] == 'start'])}\n")
        out.write(f"cells added {len(cone_cells) + len(inverters)} ({len(inverters)} inverters of start nets; "
                  f"the reference's cone has {len(order)} cells" + (f", mapped again for delay at {args.remap_delay} ps"
                                                                    if args.remap_delay else "") + ")\n")
        out.write(f"cells removed {len(removed)}\n")
        out.write(f"spare cells kept out {len(kept)}\n")
        out.write("\nchanged points\n")
        for key in changed:
            out.write(f"  {key[0]}/{key[1]}  start net {old_points[key]}  patch net {point_net[key]}\n")
        out.write("\nadded cells and the changed points that they serve\n")
        serves = cone_service(cone_cells, point_net, cells)
        for name, master, connections in cone_cells:
            points = sorted(serves.get(name, ()))
            out.write(f"  {name} {master} serves {len(points)}: "
                      + ", ".join(f"{p[0]}/{p[1]}" for p in points[:4]) + (" ..." if len(points) > 4 else "") + "\n")
        for source in sorted(inverters):
            points = sorted(added[f"inverter:{source}"])
            out.write(f"  {prefix}inv_{source} INVx1_ASAP7_75t_L (complement of start net {source}) serves "
                      + ", ".join(f"{p[0]}/{p[1]}" for p in points[:4]) + (" ..." if len(points) > 4 else "") + "\n")
        out.write("\nremoved cells\n")
        for instance in removed:
            out.write(f"  {instance} {start.instances[instance][0]}\n")
    print(f"functional_patch: {len(changed)} changed points, {len(cone_cells) + len(inverters)} cells added, "
          f"{len(removed)} removed")


if __name__ == "__main__":
    main()
