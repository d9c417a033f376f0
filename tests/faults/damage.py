#!/usr/bin/env python3
"""Damages a built DEF, netlist or abstract in place, as a deliberate test bug for the faults of our own checks."""

import os
import re
import sys


def rotate_macro(text):
    """Turns the first register-file macro by 180 degrees."""
    line = re.compile(r"^(\s*- \S+ fakeregfile_\w+ \+ FIXED \( -?\d+ -?\d+ \) )(F?N)( ;)$", re.M)
    return line.subn(lambda match: match.group(1) + "S" + match.group(3), text, count=1)


def unclock_flop(text):
    """Takes the first flip-flop off the clk net, so that its clock pin floats."""
    start = text.index("\nNETS ")
    net = re.compile(r"^    - clk \(.*?;$", re.M | re.S).search(text, start)
    if not net:
        return text, 0
    pin = re.compile(r" \( (\S+_q\S*) CLK \)")
    body, count = pin.subn("", net.group(0), count=1)
    return text[:net.start()] + body + text[net.end():], count


def slvt_picker(text):
    """Gives every standard cell of the picker its SLVT flavour."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cell = re.compile(r"^(\s*- u_picker\.\S+ \w+_ASAP7_75t_)(?:R|L)\b", re.M)
    body, count = cell.subn(r"\1SL", text[start:end])
    return text[:start] + body + text[end:], count


def cut_chain(text):
    """Ties the input of scan chain 3 to 0 where the netlist first reads it."""
    return re.subn(r"\.(\w+)\(scan_in\[3\]\)", r".\1(1'b0)", text, count=1)


def move_notch_pin(text):
    """Moves the notch pin alu_tag[0] of a placed DEF one M5 track (48 nm) west."""
    pin = re.compile(r"(^    - alu_tag\[0\] \+ NET alu_tag\[0\].*?\+ FIXED \( )(-?\d+)( -?\d+ \) N ;)", re.M | re.S)
    return pin.subn(lambda match: match.group(1) + str(int(match.group(2)) - 48) + match.group(3), text, count=1)


def narrow_strip(text):
    """Moves the four macros of payload pipe 0 of a placed DEF 6 um east, off the strip along the notch edge."""
    macro = re.compile(r"^(\s*- u_payload\.g_bank\\\[\d\\\]\.g_pipe\\\[0\\\]\S* fakeregfile_\w+ \+ FIXED \( )(-?\d+)", re.M)
    return macro.subn(lambda match: match.group(1) + str(int(match.group(2)) + 6000), text)


def plain_walls(text):
    """Takes the least-width rule off the walls of the notch pin channels in an abstract."""
    return re.subn(r"^(\s*LAYER \S+) DESIGNRULEWIDTH \S+ ;$", r"\1 ;", text, flags=re.M)


def slow_delays(text, path):
    """Gives a fast-corner timing model the tables of the slow one beside it, as a model written with both corners
    loaded would have."""
    slow_path = re.sub(r"_fast\.lib$", "_slow.lib", path)
    if slow_path == path:
        return text, 0
    with open(slow_path) as handle:
        slow = handle.read()
    return re.subn(r"^library \(liq_slow\)", "library (liq_fast)", slow, count=1, flags=re.M)


# Damages that also read a file beside the one they change
BESIDE = {
    "slow_delays": slow_delays,
}

DAMAGES = {
    "rotate_macro": rotate_macro,
    "unclock_flop": unclock_flop,
    "slvt_picker": slvt_picker,
    "cut_chain": cut_chain,
    "plain_walls": plain_walls,
    "move_notch_pin": move_notch_pin,
    "narrow_strip": narrow_strip,
    **BESIDE,
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in DAMAGES:
        sys.exit(f"usage: damage.py {'|'.join(DAMAGES)} FILE")
    name, path = sys.argv[1:]
    with open(path) as handle:
        text = handle.read()
    if name in BESIDE:
        text, count = BESIDE[name](text, path)
    else:
        text, count = DAMAGES[name](text)
    if count == 0:
        sys.exit(f"damage.py: {name} found nothing to change in {path}")

    # The built file may be a link into another build, which must stay as it is.
    scratch = path + ".damaged"
    with open(scratch, "w") as handle:
        handle.write(text)
    os.replace(scratch, path)
    print(f"damage.py: {name} in {path}, {count} changed")


if __name__ == "__main__":
    main()
