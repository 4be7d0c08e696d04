import re
import sys


# STAT TABLE
def read_cells(path):
    cells = {}
    area = None
    listing = False
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s+(\d+)\s+(?:[\d.]+(?:E[+-]\d+)?|-)\s+(\S+)\s*$", line)
            if found and found[2] == "cells":
                listing = True
            elif found and listing:
                cells[found[2]] = cells.get(found[2], 0) + int(found[1])
            elif listing:
                listing = False
            total = re.search(r"Chip area for (?:top )?module '\\?(\S+)': ([\d.]+)", line)
            if total:
                area = float(total[2])
    if not cells or area is None:
        raise SystemExit(f"{path}: no cell table found")
    return cells, area


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: cell_count.py SYNTH_STAT")
    cells, area = read_cells(sys.argv[1])
    groups = {"buffers": 0, "ties": 0, "flops": 0, "clock_gates": 0, "macros": 0, "other": 0}
    for name, count in cells.items():
        if re.match(r"sg13g2_buf_", name):
            groups["buffers"] += count
        elif re.match(r"sg13g2_tie", name):
            groups["ties"] += count
        elif re.match(r"sg13g2_s?df", name):
            groups["flops"] += count
        elif re.match(r"sg13g2_s?lgcp", name):
            groups["clock_gates"] += count
        elif not name.startswith("sg13g2_"):
            groups["macros"] += count
        else:
            groups["other"] += count
    total = sum(cells.values())
    logic = total - groups["buffers"] - groups["ties"] - groups["macros"]
    print(f"cells {total}")
    print(f"logic_cells {logic}")
    for name, count in groups.items():
        print(f"{name} {count}")
    print(f"area_um2 {area:.0f}")


main()
