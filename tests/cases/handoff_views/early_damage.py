#!/usr/bin/env python3
"""usage: early_damage.py EARLY_LIB TARGET

Copies an early block timing model with the clock-to-output delay tables of the output with the
earliest arc scaled by 0.98, rise and fall alike, so that they lie 2% before the block's earliest
path. The check samples the outputs with the widest early-to-late gap, so it must see the change."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")
    pin = kind = table = None
    arcs = []
    for index, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, kind, table = match.group(1), None, None
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(\w+)\s*\(.*\)\s*{", line):
            table = match.group(1)
        elif kind == "rising_edge" and table in ("cell_rise", "cell_fall") and re.match(r"\s*values\(", line):
            arcs.append((index, pin))
    if not arcs:
        sys.exit(f"{source} has no clock-to-output arc")
    first = {}
    for index, pin in arcs:
        value = float(re.findall(r"-?\d+\.\d+", lines[index])[0])
        first[pin] = min(first.get(pin, value), value)
    earliest = min(first, key=first.get)
    for index, pin in arcs:
        if pin == earliest:
            lines[index] = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) * 0.98:.5f}", lines[index])
    open(target, "w").write("\n".join(lines))
    print(f"early_damage: clock to output of {earliest} ({first[earliest]:.4f} ns at the least load) scaled by 0.98")


if __name__ == "__main__":
    main()
