#!/usr/bin/env python3
"""Standard-cell power from the sign-off command's power table, by threshold flavour and by unit.

Reads power/instances.tsv of a sign-off power run (instance, cell, internal, switching, leakage and
total power in watts) and the final netlist that the run timed. Macros are left out. A register, clock
gate or macro belongs to the unit that its name begins with (binner, list_manager, lanes[0], ...);
a logic cell belongs to the unit of the nearest register, clock gate or macro that it feeds, found by
a search backwards from their data inputs; cells that feed only output ports belong to "ports", and
the buffers, inverters and gates between the clock ports and the clock pins to "clock tree". A row
that can't be read, or a cell of the table that the netlist does not have, stops the script.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL|ICG)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOUR_NAME = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    insts = {}
    ports_out = set()
    ports_in = set()
    for kind, body in re.findall(r"^\s*(input|output)\s+([^;]*);", module, re.M):
        names = [unescape(n) for n in re.sub(r"\[[0-9]+:[0-9]+\]", " ", body).replace(",", " ").split()]
        (ports_out if kind == "output" else ports_in).update(names)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, conns in pattern.findall(module):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", conns):
            if net.startswith("{"):
                # a macro's bus: one entry a bit, most significant first
                bits = [unescape(b) for b in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        insts[unescape(name)] = (cell, pins)
    return insts, ports_in, ports_out


def net_base(net):
    # a port bit is written port[n]; the port's name is what the port lists hold
    return re.sub(r"\[[0-9]+\]$", "", net)


def units(insts, ports_in, ports_out):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in insts.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                driver[net] = name
            else:
                loads[net].append((name, pin))
    label = {}
    # the clock tree: forward from the clock ports through buffers, inverters and clock gates
    pending = [p for p in ports_in if p in ("core_clk", "axi_aclk")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = insts[name]
            if CLOCK_CELL.match(cell) or (cell.startswith("ICG") and pin == "CLK"):
                label[name] = "clock tree"
                pending.extend(n for p, n in pins.items() if p in OUTPUT_PINS)
    # sinks: registers, clock gates and macros, by name
    queue = collections.deque()
    for name in sorted(insts):
        cell, pins = insts[name]
        if SEQUENTIAL.match(cell) or cell.startswith("fakeram"):
            if name in label:
                continue
            unit = name.split(".")[0] if "." in name else "top"
            label[name] = unit
            for pin, net in sorted(pins.items()):
                if pin in OUTPUT_PINS or pin in ("CLK", "clk") or net in seen:
                    continue
                queue.append((net, unit))
    out_nets = sorted(n for n in {net for _, (c, p) in insts.items() for net in p.values()}
                      if net_base(n) in ports_out)
    for net in out_nets:
        queue.append((net, "ports"))
    while queue:
        net, unit = queue.popleft()
        name = driver.get(net)
        if name is None or name in label:
            continue
        label[name] = unit
        cell, pins = insts[name]
        for pin, inet in sorted(pins.items()):
            if pin not in OUTPUT_PINS:
                queue.append((inet, unit))
    return label


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run timed")
    parser.add_argument("--title", default="", help="a line that names the run and corner")
    parser.add_argument("--kept", default=None,
                        help="instances that the power recovery pass keeps out, with their kind (scripts/kept_out_list.tcl)")
    parser.add_argument("--spares", default=None,
                        help="the spare cells, one a line (eco/start_netlist.tcl), reported apart from the rest")
    args = parser.parse_args()

    insts, ports_in, ports_out = read_netlist(args.netlist)
    spares = set()
    if args.spares:
        spares = {line.strip().replace("\\", "") for line in open(args.spares) if line.strip()}
        if not spares:
            sys.exit(f"power_split: no spare in {args.spares}")
        missing = sorted(spares - set(insts))
        if missing:
            sys.exit(f"power_split: {len(missing)} spares are not in the netlist, first {missing[:3]}")
    by_spare = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    spares_seen = 0
    kept = {}
    if args.kept:
        for number, line in enumerate(open(args.kept), start=1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"power_split: line {number} of {args.kept} is not an instance and a kind")
            kept[fields[0]] = fields[1]
    by_kept = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    label = units(insts, ports_in, ports_out)
    by_flavour = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = [0, 0.0, 0.0, 0.0, 0.0]
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            if cell.startswith("fakeram"):
                continue
            values = [float(v) for v in fields[2:]]
            flavour = FLAVOUR.search(cell)
            if not flavour:
                sys.exit(f"power_split: cell {cell} of {name} has no threshold flavour")
            if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
                # physical cells: the netlist is written without them
                unit = "fill and taps"
            elif name not in insts:
                sys.exit(f"power_split: {name} is not in the netlist")
            else:
                unit = label.get(name, "unconnected")
            flavour_key = "fill and taps" if unit == "fill and taps" else FLAVOUR_NAME[flavour.group(1)]
            if name in spares:
                spares_seen += 1
                row = by_spare[FLAVOUR_NAME[flavour.group(1)]]
                row[0] += 1
                for i in range(4):
                    row[i + 1] += values[i]
                continue
            if args.kept and unit != "fill and taps":
                kept_key = kept.get(name, "candidate") + " " + FLAVOUR_NAME[flavour.group(1)]
                row = by_kept[kept_key]
                row[0] += 1
                for i in range(4):
                    row[i + 1] += values[i]
            for table, key in ((by_flavour, flavour_key), (by_unit, unit)):
                row = table[key]
                row[0] += 1
                for i in range(4):
                    row[i + 1] += values[i]
            total[0] += 1
            for i in range(4):
                total[i + 1] += values[i]

    def table(title, rows):
        print(f"{title:<16} {'cells':>7} {'internal uW':>12} {'switching uW':>13} {'leakage uW':>11} {'total uW':>10} {'leak %':>7}")
        for key in sorted(rows, key=lambda k: -rows[k][4]):
            count, internal, switching, leakage, power = rows[key]
            print(f"{key:<16} {count:7d} {internal * 1e6:12.1f} {switching * 1e6:13.1f} {leakage * 1e6:11.2f} "
                  f"{power * 1e6:10.1f} {100.0 * leakage / total[3] if total[3] else 0.0:7.1f}")
        count, internal, switching, leakage, power = total
        print(f"{'all':<16} {count:7d} {internal * 1e6:12.1f} {switching * 1e6:13.1f} {leakage * 1e6:11.2f} {power * 1e6:10.1f} {100.0:7.1f}")

    if spares_seen != len(spares):
        sys.exit(f"power_split: {len(spares) - spares_seen} of {len(spares)} spares have no row in {args.instances}")

    if args.title:
        print(f"# {args.title}")
    print("# standard cells only (macros left out); leak % is the row's share of the cells' leakage")
    if args.spares:
        print("# spare cells are left out of every table but the last")
    table("flavour", by_flavour)
    print()
    table("unit", by_unit)
    if args.kept:
        print()
        table("pass's share", by_kept)
    if args.spares:
        print()
        total[:] = [sum(row[i] for row in by_spare.values()) for i in range(5)]
        table("spares", by_spare)


if __name__ == "__main__":
    main()
