import argparse
import collections
import re
import sys

# the control units by register name, and the logic in the fan-in of their registers
UNITS = [
    ("configuration unit", r"configuration\.(?!commit\.)"),
    ("commit control", r"configuration\.commit\."),
    ("drain schedulers", r"scheduler\."),
    ("seam units", r"\.seam\."),
]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def function_of(master):
    name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"x[0-9p]+f?$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist (build/vps/1_synth.v)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name.replace("\\", "")] = (master, dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)))
    if not cells:
        sys.exit("control_functions: FAIL no cell instances read from " + args.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = name

    def sequential(master):
        return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "fakeram"))

    totals = collections.Counter()
    union = set()
    for unit, pattern in UNITS:
        registers = [n for n, (m, _) in cells.items() if sequential(m) and re.search(pattern, n)]
        if not registers:
            sys.exit(f"control_functions: FAIL no register of the {unit}")
        pending = [net for r in registers for pin, net in cells[r][1].items() if pin not in OUTPUT_PINS and pin != "CLK"]
        cone = set()
        while pending:
            name = driver.get(pending.pop())
            if name is None or name in cone or sequential(cells[name][0]):
                continue
            cone.add(name)
            pending.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS)
        union |= cone
        counts = collections.Counter(function_of(cells[c][0]) for c in cone)
        print(f"{unit}: {len(registers)} registers, {len(cone)} logic cells: "
              + ", ".join(f"{f} {n}" for f, n in counts.most_common(12)))
    totals = collections.Counter(function_of(cells[c][0]) for c in union)
    print(f"all four, each cell once: {len(union)} logic cells")
    for function, count in totals.most_common():
        print(f"  {function:8s} {count:5d}  {100.0 * count / len(union):5.1f}%")


if __name__ == "__main__":
    main()
