#!/usr/bin/env python3
"""Compares one revision's hand-off views with an earlier release's.

usage: views_diff.py OLD_VIEWS OLD_NAME NEW_VIEWS NEW_NAME

- Abstract: the macro's size and every pin's direction, use, layers and rectangles must be equal,
  and the pins in the same order. Any difference fails.
- Timing models, late and early, at each corner: the clock-to-output arc of every output at its
  load (8 fF on the copy ports, 4 fF elsewhere, the specification's loads) and the setup and hold
  values of every input are read from both models, and their differences are printed by port group.
  They are reported, not judged: the comparison of each model with its netlist judges the models.
"""
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"views_diff: FAIL {message}")
    sys.exit(1)


def lef_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size is None:
        fail(f"{path} has no SIZE")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        shapes = []
        layer = None
        for line in body.split("\n"):
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, tuple(line.rstrip(" ;").split()[1:])))
        direction = re.search(r"DIRECTION (\S+)", body)
        use = re.search(r"USE (\S+)", body)
        pins.append((match.group(1), direction.group(1) if direction else None, use.group(1) if use else None,
                     tuple(sorted(shapes))))
    if not pins:
        fail(f"{path} has no PIN")
    return size.groups(), pins


def interpolate(index, values, load):
    if load <= index[0]:
        low, high = 0, 1
    elif load >= index[-1]:
        low, high = len(index) - 2, len(index) - 1
    else:
        high = next(i for i, value in enumerate(index) if value >= load)
        low = high - 1
    fraction = (load - index[low]) / (index[high] - index[low])
    return values[low] + fraction * (values[high] - values[low])


def liberty_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}\n', text, re.S):
        name, body = match.group(1), match.group(2)
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\S+?)\s*;", block)
            kind = kind.group(1) if kind else "combinational"
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{(.*?)\}",
                                     block, re.S):
                values = [float(v) for v in re.findall(r"-?\d+\.\d+", table.group(2).split("values", 1)[1])]
                index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                index = [float(v) for v in index.group(1).split(",")] if index else None
                arcs[(name, kind, table.group(1))] = (index, values)
    if not arcs:
        fail(f"{path} has no timing arc")
    return arcs


def group(port):
    base = port.split("[")[0]
    if base.startswith("copy"):
        return base
    return base.split("_")[0] + "_*"


def main():
    if len(sys.argv) != 5:
        fail("usage: views_diff.py OLD_VIEWS OLD_NAME NEW_VIEWS NEW_NAME")
    old_dir, old_name, new_dir, new_name = sys.argv[1:]
    status = 0
    old_size, old_pins = lef_pins(f"{old_dir}/{old_name}.lef")
    new_size, new_pins = lef_pins(f"{new_dir}/{new_name}.lef")
    if old_size != new_size:
        print(f"views_diff: abstract size differs: {old_size} and {new_size}")
        status = 1
    if [p[0] for p in old_pins] != [p[0] for p in new_pins]:
        print("views_diff: the abstracts' pins or their order differ")
        status = 1
    differing = [o[0] for o, n in zip(old_pins, new_pins) if o != n]
    for name in differing[:10]:
        print(f"views_diff: pin {name} differs")
    if differing:
        status = 1
    shapes = sum(len(p[3]) for p in new_pins)
    print(f"views_diff: abstract {'equal' if status == 0 else 'DIFFERENT'}: size {new_size[0]} x {new_size[1]} um, "
          f"{len(new_pins)} pins and {shapes} pin rectangles compared")

    print(f"{'model':<22} {'group':<12} {'arcs':>5} {'max |diff| ps':>14} {'mean diff ps':>13}  worst port")
    for corner in ("slow", "typical", "fast"):
        for suffix in ("", "_early"):
            old = liberty_arcs(f"{old_dir}/{old_name}_{corner}{suffix}.lib")
            new = liberty_arcs(f"{new_dir}/{new_name}_{corner}{suffix}.lib")
            if set(old) != set(new):
                print(f"views_diff: {corner}{suffix}: the models' arcs differ in kind or port")
                status = 1
            rows = defaultdict(list)
            for key in sorted(set(old) & set(new)):
                port, kind, table = key
                (index, old_values), (_, new_values) = old[key], new[key]
                if table.startswith("cell_"):
                    load = 8.0 if port.startswith("copy") else 4.0
                    if index is None or len(index) < 2:
                        difference = new_values[0] - old_values[0]
                    else:
                        difference = interpolate(index, new_values, load) - interpolate(index, old_values, load)
                    label = group(port) + " c2o"
                else:
                    difference = new_values[0] - old_values[0]
                    label = group(port) + (" setup" if "setup" in kind else " hold")
                rows[label].append((difference, port))
            for label in sorted(rows):
                values = rows[label]
                worst = max(values, key=lambda item: abs(item[0]))
                mean = sum(v for v, _ in values) / len(values)
                print(f"{corner + suffix:<22} {label:<12} {len(values):>5} {abs(worst[0]):>14.2f} {mean:>13.2f}  {worst[1]}")
    sys.exit(status)


if __name__ == "__main__":
    main()
