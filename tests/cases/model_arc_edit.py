"""Copy of a Liberty timing model with one arc changed.

model_arc_edit.py IN OUT PIN TIMING_TYPE TABLE DELTA   adds DELTA ps to every value of the table
model_arc_edit.py IN OUT PIN TIMING_TYPE - drop        leaves that timing group out
model_arc_edit.py IN OUT PIN - - drop                  leaves the whole pin group out
"""
import re
import sys


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"model_arc_edit: group at line {start + 1} does not close")


def main():
    source, target, pin, timing_type, table, change = sys.argv[1:7]
    lines = open(source).read().split("\n")
    starts = [i for i, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line)]
    if len(starts) != 1:
        sys.exit(f"model_arc_edit: {len(starts)} pin groups named {pin} in {source}")
    pin_start = starts[0]
    pin_end = group_end(lines, pin_start)
    if timing_type == "-":
        del lines[pin_start:pin_end + 1]
        open(target, "w").write("\n".join(lines))
        return

    groups = []
    index = pin_start + 1
    while index < pin_end:
        if re.match(r"\s*timing\(\)\s*\{", lines[index]):
            end = group_end(lines, index)
            if any(re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", line) for line in lines[index:end]):
                groups.append((index, end))
            index = end
        index += 1
    if len(groups) != 1:
        sys.exit(f"model_arc_edit: {len(groups)} {timing_type} groups in pin {pin}")
    start, end = groups[0]
    if change == "drop":
        del lines[start:end + 1]
        open(target, "w").write("\n".join(lines))
        return

    delta = float(change)
    edited = 0
    in_table = False
    for index in range(start, end):
        if re.match(rf"\s*{table}\(", lines[index]):
            in_table = True
        elif in_table and re.match(r"\s*values\(", lines[index]):
            numbers = re.findall(r'"([^"]*)"', lines[index])
            if len(numbers) != 1:
                sys.exit(f"model_arc_edit: unparsed values line {index + 1}")
            values = [f"{float(value) + delta:.5f}" for value in numbers[0].split(",")]
            lines[index] = re.sub(r'"[^"]*"', '"' + ",".join(values) + '"', lines[index])
            edited += 1
            in_table = False
    if edited != 1:
        sys.exit(f"model_arc_edit: {edited} {table} tables in the {timing_type} group of {pin}")
    open(target, "w").write("\n".join(lines))


main()
