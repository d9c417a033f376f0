#!/usr/bin/env python3
"""Power by unit and group from the sign-off power check's per-instance table and its report."""

import argparse
import json
import re
import sys
from collections import defaultdict

GROUPS = ("sequential", "clock", "combinational")


def group_of(instance, cell):
    if cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|clock_balance|cts)", instance.split(".")[-1]):
        return "clock"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "sequential"
    return "combinational"


def unit_of(instance):
    match = re.match(r"([^./]+)[./]", instance)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("report", help="report.json of the same run")
    parser.add_argument("--tolerance", type=float, default=0.02, help="largest share by which a group may differ")
    args = parser.parse_args()

    power = defaultdict(float)
    cells = defaultdict(int)
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{args.instances}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.instances}:{number}: {len(fields)} fields, expected {len(header)}")
            instance, cell = fields[0], fields[1]
            group = group_of(instance, cell)
            unit = unit_of(instance)
            power[unit, group] += float(fields[total_column]) * 1e3
            cells[unit, group] += 1

    figures = json.load(open(args.report)).get("figures", {})
    status = 0
    for group in GROUPS:
        key = f"{group}_power_mw"
        if key not in figures:
            sys.exit(f"{args.report}: no figure {key}")
        ours = sum(value for (unit, name), value in power.items() if name == group)
        if abs(ours - figures[key]) > args.tolerance * figures[key]:
            print(f"FAIL {group}: {ours:.3f} mW from the instances, {figures[key]:.3f} mW in the report")
            status = 1

    units = sorted({unit for unit, group in power if group != "macro"})
    print(f"{'unit':<12} {'sequential':>11} {'clock':>8} {'combinational':>14} {'logic':>8}   (mW)")
    totals = defaultdict(float)
    for unit in units:
        row = [power[unit, group] for group in GROUPS]
        for group, value in zip(GROUPS, row):
            totals[group] += value
        print(f"{unit:<12} {row[0]:>11.3f} {row[1]:>8.3f} {row[2]:>14.3f} {sum(row):>8.3f}")
    row = [totals[group] for group in GROUPS]
    print(f"{'sum':<12} {row[0]:>11.3f} {row[1]:>8.3f} {row[2]:>14.3f} {sum(row):>8.3f}")
    reported = [figures[f"{group}_power_mw"] for group in GROUPS]
    print(f"{'report':<12} {reported[0]:>11.3f} {reported[1]:>8.3f} {reported[2]:>14.3f} {sum(reported):>8.3f}")
    sys.exit(status)


if __name__ == "__main__":
    main()
