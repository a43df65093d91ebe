"""Routes the functional pass's touched nets alone, every other net held as it was routed.

usage: openroad -python -exit eco/route_touched.py   (environment: ROUTE_DEF_IN, ROUTE_TOUCHED,
ROUTE_DEF_OUT, ROUTE_REPORTS, and the flow's own variables)

The detailed router checks and may move every net that it routes, and in this kit's version its
incremental mode stops at a pin without an access point on an unchanged flip-flop (DRT-1231, seen in
runs r04 and r05). So the patched placement is read from its DEF, every net outside the patch
becomes special with its routed shapes as special wires, which the routers take as fixed, and only
the touched nets are routed globally and in detail. A held net's special copy holds its path
shapes and the patches (RECT) of its routing, read from the placed DEF. The session loses the held
nets' ordinary wires, so the result is the placed DEF with the touched nets' entries, and the via
definitions, taken from this session's DEF.
"""
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech


def fail(message):
    print(f"route_touched: FAIL {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString(f"read_def {os.environ['ROUTE_DEF_IN']}")
block = design.getBlock()
reports = os.environ["ROUTE_REPORTS"]

with open(os.environ["ROUTE_TOUCHED"]) as handle:
    touched = {line.rstrip("\n") for line in handle if line.strip()}
# held nets that an earlier round's router left in a violation are routed too
extra_file = os.environ.get("ROUTE_EXTRA", os.environ["ROUTE_DEF_OUT"] + ".extra")
route_round = int(os.environ.get("ROUTE_ROUND", "1"))
if route_round == 1 and "ROUTE_EXTRA" not in os.environ and os.path.exists(extra_file):
    os.remove(extra_file)
extra = set()
if extra_file and os.path.exists(extra_file):
    with open(extra_file) as handle:
        extra = {line.rstrip("\n") for line in handle if line.strip()}
for name in touched:
    if block.findNet(name) is None:
        fail(f"touched net {name} is not in the patched DEF")

# a held wire on M1 to M3 over a new cell would stand between the cell's pins and the router, so such
# nets are routed again too
prefix = os.environ.get("ROUTE_NEW_PREFIX", "func_")
margin = int(0.1 * block.getDefUnits())
new_boxes = []
for inst in block.getInsts():
    if inst.getName().startswith(prefix):
        box = inst.getBBox()
        new_boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
if not new_boxes:
    fail(f"no cell named {prefix}* in the patched DEF")
low_layers = {"M1", "M2", "M3", "V1", "V2"}


def wire_shapes(wire):
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                layer = via.getBottomLayer().getName()
                yield ("via", via, path_shape.point.x(), path_shape.point.y(), layer,
                       (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                yield ("wire", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.getTechLayer().getName(),
                       (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def over_new_cell(items):
    for item in items:
        if item[4] not in low_layers:
            continue
        x1, y1, x2, y2 = item[5]
        for bx1, by1, bx2, by2 in new_boxes:
            if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1:
                return True
    return False


# first the nets to route: the touched ones, and those whose low wiring crosses a new cell
wired = {}
cleared = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if net.getName() in touched:
        if net.getWire() is not None:
            fail(f"touched net {net.getName()} still has its old wire")
        continue
    wire = net.getWire()
    if wire is None:
        continue
    items = list(wire_shapes(wire))
    if (net.getSigType() != "CLOCK" and over_new_cell(items)) or net.getName() in extra:
        odb.dbWire_destroy(wire)
        cleared.append(net.getName())
        continue
    wired[net.getName()] = items
touched |= set(cleared)

# The held nets' wiring becomes special wiring: the path shapes of each wire, and the patches
# (RECT) that the router added at its first routing, which the path iterator leaves out and which
# are read from the placed DEF instead. r15's first splice lacked the patches, and its routed nets
# broke corner and end-of-line spacing against them in 407 places.
patches = defaultdict(list)
with open(os.environ["ROUTE_DEF_IN"]) as handle:
    in_nets = False
    current = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.startswith("    - "):
            current = line[6:].split(" ", 1)[0]
        if " RECT " in line:
            match = re.search(r"(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (\S+) (\S+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
            if match is None or "*" in (match.group(2), match.group(3)):
                fail(f"unread patch of net {current}: {line.strip()}")
            x, y = int(match.group(2)), int(match.group(3))
            patches[current].append((match.group(1), x + int(match.group(4)), y + int(match.group(5)),
                                     x + int(match.group(6)), y + int(match.group(7))))
db_tech = block.getTech()

# The router does not hold a routed net to the corner spacing of special wiring either (r15: 255
# corner faults at sign-off after the patches were added). ROUTE_INFLATE_DBU grows each held metal
# shape, the metal of its vias included, so that the router's spacing from the grown shape keeps
# the diagonal distance to the real one above the corner rule. It is off: at 2 nm (r15, third
# trial) the grown shapes crowded the cells' pins and the router stood at 10,976 violations after
# its third iteration.
inflate = int(os.environ.get("ROUTE_INFLATE_DBU", "0"))


def grown(swire, layer, x1, y1, x2, y2):
    odb.dbSBox_create(swire, layer, x1 - inflate, y1 - inflate, x2 + inflate, y2 + inflate, "NONE")


held = []
shapes = 0
patch_count = 0
for name, items in wired.items():
    net = block.findNet(name)
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in items:
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
            if inflate:
                for box in item[1].getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        grown(swire, layer, item[2] + box.xMin(), item[3] + box.yMin(),
                              item[2] + box.xMax(), item[3] + box.yMax())
        else:
            x1, y1, x2, y2 = item[5]
            grown(swire, item[1], x1, y1, x2, y2)
        shapes += 1
    for layer_name, x1, y1, x2, y2 in patches.get(name, ()):
        layer = db_tech.findLayer(layer_name)
        if layer is None:
            fail(f"patch of net {name} on unknown layer {layer_name}")
        grown(swire, layer, x1, y1, x2, y2)
        patch_count += 1
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held.append(net)
print(f"route_touched: {len(held)} nets held as special wiring ({shapes} shapes and {patch_count} patches), "
      f"{len(touched)} nets to route ({len(cleared)} of them because their M1 to M3 wiring crosses a new cell)")
with open(f"{reports}/5_3_functional_cleared.txt", "w") as out:
    out.write("\n".join(sorted(cleared)) + "\n")

design.evalTclString("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
design.evalTclString("set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment")
design.evalTclString(f"global_route -congestion_report_file {reports}/5_3_functional_congestion.rpt -verbose")
drc_report = f"{reports}/5_3_functional_drc.rpt"
# a violation against a held net that the router cannot move stays through the stubborn-tile
# iterations (r15: 9 to 12 from the twelfth to the twentieth and on), so the route ends at 24
# iterations and the next round routes the held nets that the violations name
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 24 -verbose 1")

# The held nets lost their ordinary wires in this session, so the result is spliced: the placed
# DEF keeps every held net's wiring, and the touched nets' entries (and the via definitions, which
# the router may add to) come from this session's DEF.
routed_def = os.environ["ROUTE_DEF_OUT"] + ".session"
design.evalTclString(f"write_def {routed_def}")

violations = 0
if os.path.exists(drc_report):
    with open(drc_report) as handle:
        violations = len(re.findall(r"^\s*violation type:", handle.read(), re.M))
else:
    fail(f"the router wrote no report {drc_report}")


def sections(path):
    """The DEF's lines, with the VIAS section and each NETS entry found."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    return lines


def net_entries(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - "):
            current = line[6:].split(" ", 1)[0]
            entries[current] = [line]
            order.append(current)
        elif current is not None:
            entries[current].append(line)
    return start, end, entries, order


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return start, end


placed = sections(os.environ["ROUTE_DEF_IN"])
routed = sections(routed_def)
p_start, p_end, p_entries, p_order = net_entries(placed)
r_start, r_end, r_entries, r_order = net_entries(routed)
# the held nets are special in this session, so its DEF lists them under SPECIALNETS; only the
# touched nets are taken from its NETS section
unrouted = []
for name in touched:
    if name not in r_entries:
        fail(f"touched net {name} is not in the routed DEF")
    entry = r_entries[name]
    if not any("+ ROUTED" in line for line in entry) and \
            len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1:
        unrouted.append(name)
    p_entries[name] = entry
if unrouted:
    fail("unrouted: " + " ".join(sorted(unrouted)[:10]))
v_start, v_end = section(routed, "VIAS")
pv_start, pv_end = section(placed, "VIAS")
merged = placed[:pv_start] + routed[v_start:v_end + 1] + placed[pv_end + 1:p_start + 1]
for name in p_order:
    merged.extend(p_entries[name])
merged.extend(placed[p_end:])
with open(os.environ["ROUTE_DEF_OUT"], "w") as handle:
    handle.write("\n".join(merged))
print(f"route_touched: {violations} router violations; {len(touched)} touched nets spliced into {os.environ['ROUTE_DEF_OUT']}")
if violations:
    # the held nets that the violations name are routed in the next round
    held_names = {net.getName() for net in held}
    named = set()
    with open(drc_report) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                for token in line.split(":", 1)[1].split():
                    token = token.split(":", 1)[-1]
                    if token in held_names:
                        named.add(token)
    if named and route_round < 3:
        with open(extra_file, "w") as handle:
            handle.write("\n".join(sorted(extra | named)) + "\n")
        print(f"route_touched: round {route_round}: {violations} router violations name {len(named)} held nets, "
              f"routed in round {route_round + 1}: " + " ".join(sorted(named)[:10]), flush=True)
        sys.stdout.flush()
        # the next round starts from the placed DEF in a fresh session, which replaces this one
        os.environ["ROUTE_ROUND"] = str(route_round + 1)
        os.environ["ROUTE_EXTRA"] = extra_file
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                               "-threads", os.environ.get("THREADS", "8"), "eco/route_touched.py"])
with open(f"{reports}/5_3_functional_route.txt", "w") as out:
    out.write(f"nets held {len(held)}, shapes {shapes}, patches {patch_count}\nnets routed {len(touched)}, of them crossing a new cell "
              f"{len(cleared)}\nrouter violations {violations}\n")
if violations:
    fail(f"{violations} router violations")
