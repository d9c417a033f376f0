#!/usr/bin/env python3
"""Deliberate test fault: moves every shape of one pin of an abstract LEF, in place."""

import re
import sys

path, pin, dx, dy = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
lines = open(path).read().split("\n")
inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif words[:2] == ["END", pin]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        indent = re.match(r"\s*", line).group(0)
        lines[number] = f"{indent}RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"
        moved += 1
if not moved:
    sys.exit(f"move_pin: no shape of pin {pin} in {path}")
open(path, "w").write("\n".join(lines))
print(f"move_pin: {moved} shapes of {pin} moved by ({dx}, {dy}) um in {path}")
