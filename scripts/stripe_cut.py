#!/usr/bin/env python3
"""Busiest sideways cut through the picker's stripes of a placed DEF.

usage: stripe_cut.py DESIGN.def COLUMNS

COLUMNS lists the array's columns as x0,y0,x1,y1,stripes (um), top stripe first, as the placement log prints
them. For every stripe and every vertical cut across its column, 0.27 um apart, a net crosses the cut sideways in
that stripe when it has pins inside the stripe on both sides of the cut. Nets that join stripes may cross in any
of them and are not counted. The busiest cut is printed with the horizontal tracks of M2, M4 and M6 in the
stripe's height, at ten and at nine rows."""

import re
import sys

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        place[name] = (int(x) / units, int(y) / units)
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    points = []
    for body in nets.split("\n    - ")[1:]:
        if re.match(r"(VDD|VSS)\b", body):
            continue
        pins = [place[name] for name, _ in re.findall(r"\( (\S+) (\S+) \)", body) if name in place]
        if len(pins) > 1:
            points.append(pins)
    if not points:
        sys.exit("stripe_cut: no nets read")
    columns = []
    for spec in sys.argv[2:]:
        x0, y0, x1, y1, stripes = spec.split(",")
        columns.append((float(x0), float(y0), float(x1), float(y1), int(stripes)))
    worst = (0, None)
    for x0, y0, x1, y1, stripes in columns:
        height = (y1 - y0) / stripes
        for stripe in range(stripes):
            top = y1 - stripe * height
            bottom = top - height
            inside = []
            for pins in points:
                local = [px for px, py in pins if bottom <= py < top and x0 <= px < x1]
                if len(local) > 1:
                    inside.append(local)
            busiest = (0, x0)
            cut = x0 + 0.27
            while cut < x1:
                count = 0
                for local in inside:
                    if min(local) < cut <= max(local):
                        count += 1
                busiest = max(busiest, (count, cut))
                cut += 0.27
            if busiest[0] > worst[0]:
                worst = (busiest[0], (x0, bottom, top, busiest[1], height))
    count, (x0, bottom, top, cut, height) = worst
    tracks = {layer: int(height / pitch) for layer, pitch in PITCH.items()}
    print(f"busiest cut: {count} nets at x = {cut:.2f} um in the stripe from y = {bottom:.2f} to {top:.2f} um "
          f"({height:.2f} um), {count / height:.1f} nets per um")
    print("horizontal tracks in the stripe: " + ", ".join(f"{layer} {value}" for layer, value in tracks.items())
          + f", {sum(tracks.values())} in all")
    for rows in (10, 9):
        stripe = rows * 0.27
        print(f"{rows} rows ({stripe:.2f} um): {count} nets in "
              + ", ".join(f"{layer} {int(stripe / pitch)}" for layer, pitch in PITCH.items())
              + f" = {sum(int(stripe / pitch) for pitch in PITCH.values())} tracks, {count / stripe:.1f} nets per um")


if __name__ == "__main__":
    main()
