#!/usr/bin/env python3
"""Cells and cell area by unit of a flat netlist, from the kit's cell abstracts.

usage: unit_area.py NETLIST.v LEF [LEF ...]

A cell's unit is the first part of its instance name (bank[2], u_picker, ...); the picker's rows are counted
once more on their own. Macros are listed apart. Fails on a cell whose size no LEF gives."""

import re
import sys


def sizes(lefs):
    found = {}
    for path in lefs:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                found[name] = float(match.group(1)) * float(match.group(2))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    area_of = sizes(sys.argv[2:])
    units = {}
    macros = [0, 0.0]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(sys.argv[1]):
        match = pattern.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name = match.groups()
        if cell not in area_of:
            sys.exit(f"unit_area: no size for cell {cell} of {name}")
        name = name.lstrip("\\")
        unit = re.split(r"[./]", name)[0] if re.search(r"[./]", name) else "top"
        if cell.startswith("fakeregfile"):
            macros[0] += 1
            macros[1] += area_of[cell]
            continue
        keys = [unit] + (["u_picker rows"] if re.match(r"u_picker[./]row\[", name) else [])
        for key in keys:
            count, area = units.get(key, (0, 0.0))
            units[key] = (count + 1, area + area_of[cell])
    total = [sum(v[0] for k, v in units.items() if k != "u_picker rows"),
             sum(v[1] for k, v in units.items() if k != "u_picker rows")]
    print(f"{'unit':<16}{'cells':>8}{'area um2':>11}{'share':>8}")
    for key in sorted(units):
        count, area = units[key]
        print(f"{key:<16}{count:>8}{area:>11.1f}{100 * area / total[1]:>7.1f}%")
    print(f"{'total':<16}{total[0]:>8}{total[1]:>11.1f}")
    print(f"{'macros':<16}{macros[0]:>8}{macros[1]:>11.1f}")


if __name__ == "__main__":
    main()
