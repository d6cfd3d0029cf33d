#!/usr/bin/env python3
"""Copies a block timing model with the clock-to-output arc of its latest output scaled by
FACTOR, rise and fall alike. The check samples the latest outputs, so it must see the change."""
import re
import sys


def arcs(lines):
    """(line index, pin) of every values line in a cell_rise or cell_fall table of a clock-to-output arc."""
    pin = kind = table = None
    found = []
    for index, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, kind, table = match.group(1), None, None
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(\w+)\s*\(.*\)\s*{", line):
            table = match.group(1)
        elif kind == "rising_edge" and table in ("cell_rise", "cell_fall") and re.match(r"\s*values\(", line):
            found.append((index, pin))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = open(source).read().split("\n")
    found = arcs(lines)
    if not found:
        sys.exit(f"{source} has no clock-to-output arc")
    first = {}
    for index, pin in found:
        value = float(re.findall(r"-?\d+\.\d+", lines[index])[0])
        first[pin] = max(first.get(pin, value), value)
    latest = max(first, key=first.get)
    for index, pin in found:
        if pin == latest:
            lines[index] = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) * factor:.5f}", lines[index])
    open(target, "w").write("\n".join(lines))
    print(f"model_damage: clock to output of {latest} ({first[latest]:.4f} ns at the least load) scaled by {factor}")


if __name__ == "__main__":
    main()
