#!/usr/bin/env python3
"""Share of each threshold voltage among the standard cells of a DEF; fails when SLVT holds over 32%."""

import re
import sys
from collections import Counter, defaultdict

SLVT_LIMIT_PCT = 32.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def unit_of(instance):
    name = instance.replace("\\", "")
    return name.split(".")[0] if "." in name else "top and added"


def count_flavors(path, units=None):
    counts = Counter()
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = component.match(line)
            if not match:
                continue
            master = match.group(2)
            if master.startswith(PHYSICAL):
                continue
            flavor = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            if flavor:
                name = FLAVORS.get(flavor.group(1), flavor.group(1))
                counts[name] += 1
                if units is not None:
                    units[unit_of(match.group(1))][name] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_mix.py DESIGN.def")
    units = defaultdict(Counter)
    counts = count_flavors(sys.argv[1], units)
    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells found")
        return 1
    print(f"{'unit':16s} {'cells':>7s} {'SLVT':>6s} {'share':>7s} {'of all SLVT':>12s}")
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        cells = sum(units[unit].values())
        slvt_cells = units[unit]["SLVT"]
        print(f"{unit:16s} {cells:7d} {slvt_cells:6d} {100.0 * slvt_cells / cells:6.2f}% "
              f"{100.0 * slvt_cells / max(counts['SLVT'], 1):11.2f}%")
    for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
        if counts[flavor]:
            print(f"{flavor:5s} {counts[flavor]:7d} {100.0 * counts[flavor] / total:6.2f}%")
    print(f"cells {total:7d}")
    slvt = 100.0 * counts["SLVT"] / total
    if slvt > SLVT_LIMIT_PCT:
        print(f"FAIL SLVT holds {slvt:.2f}% of the cells, above {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print(f"vt mix: pass, SLVT {slvt:.2f}% of at most {SLVT_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
