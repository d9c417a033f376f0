#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist through every chain."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+registers\s+(\d+)")
SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s", re.M)
# The kit models its cells in RVT alone; the flavours differ only in timing.
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def chain_lengths(report):
    lengths = {}
    with open(report) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the scan stitching")
    parser.add_argument("out", help="folder for the run")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(__file__), "scan_shift.sv"))
    args = parser.parse_args()

    command = os.environ.get("SCAN_SIM")
    if not command:
        fail("SCAN_SIM does not name the simulator's command line")
    os.makedirs(args.out, exist_ok=True)

    # Every scan flop must sit on one of the chains
    lengths = chain_lengths(args.chains)
    with open(args.netlist) as handle:
        netlist = handle.read()
    flops = len(SCAN_FLOP.findall(netlist))
    if flops != sum(lengths):
        fail(f"the netlist holds {flops} scan flops, the chains {sum(lengths)}")

    simulated = os.path.join(args.out, "netlist_rvt.v")
    with open(simulated, "w") as handle:
        handle.write(FLAVOUR.sub(r"\1R", netlist))

    # The kit's own flip-flop stand-ins (dff.v) would shadow the full models of the same names.
    cells = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells)
                   if name.endswith(".v") and name != "dff.v")
    sources = [simulated] + cells + args.models + [args.bench]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    plusargs = [f"+length_{chain}={length}" for chain, length in enumerate(lengths)]
    run = shlex.split(command) + ["--top", "scan_shift_tb"] + sources + plusargs

    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in run) + "\n")
        log.flush()
        status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as handle:
        text = handle.read()

    for line in text.splitlines():
        if line.startswith("SCAN ") or line.startswith("chain "):
            print(line)
    passed = re.findall(r"^SCAN PASS chain (\d+):", text, re.M)
    if status != 0 or sorted(int(chain) for chain in passed) != list(range(CHAINS)) \
            or f"SCAN PASS: {CHAINS} chains" not in text:
        fail(f"simulator exit {status}, {len(passed)} of {CHAINS} chains returned their pattern; see {log_path}")
    print(f"scan_shift: PASS, {CHAINS} chains, {sum(lengths)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
