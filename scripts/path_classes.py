#!/usr/bin/env python3
"""Summary of a path-class report: worst slack per class and failing endpoints per unit."""
import re
import sys
from collections import defaultdict


def unit_of(endpoint):
    name = endpoint.replace("\\", "")
    if "/" not in name:
        return "ports"
    for prefix, unit in (("u_regs.", "regs"), ("u_picker.", "picker"), ("u_issue.", "issue"),
                         ("u_dispatch.", "dispatch"), ("u_predictor.", "predictor"), ("u_payload.", "payload"),
                         ("bank[", "banks")):
        if name.startswith(prefix):
            if unit == "regs" and "count" in name:
                return "counters"
            return unit
    return "other"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_classes.py REPORT")
    text = open(sys.argv[1]).read()
    sections = re.split(r"^=== ", text, flags=re.M)
    print(sections[0].strip())
    print(f"{'class':28s} {'worst ps':>9s}  endpoint")
    failing = None
    for section in sections[1:]:
        title, _, body = section.partition("\n")
        if title.startswith("failing endpoints"):
            failing = body
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        endpoint = re.search(r"^Endpoint: (\S+)", body, re.M)
        if not slack:
            print(f"{title:28s} {'no path':>9s}")
            continue
        print(f"{title:28s} {float(slack.group(1)):9.1f}  {endpoint.group(1) if endpoint else ''}")
    if failing is None:
        sys.exit("path_classes.py: the report has no failing-endpoint section")
    counts = defaultdict(int)
    worst = {}
    for line in failing.splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[-1] == "(VIOLATED)":
            unit = unit_of(fields[0])
            counts[unit] += 1
            worst[unit] = min(worst.get(unit, 0.0), float(fields[-2]))
    print(f"\n{'unit':12s} {'failing':>8s} {'worst ps':>9s}")
    for unit in sorted(counts, key=lambda u: worst[u]):
        print(f"{unit:12s} {counts[unit]:8d} {worst[unit]:9.1f}")
    print(f"{'total':12s} {sum(counts.values()):8d}")


main()
