#!/usr/bin/env python3
"""Writes a damaged copy of a final DEF: the pin of core4_ack_valid loses its shape, and the pin
of l2_req_ready is moved 50 um in from its face toward the middle of the die."""
import re
import sys

NO_SHAPE = "core4_ack_valid"
MOVED = "l2_req_ready"
INSET = 50.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    die = None
    units = 1000
    in_pins = False
    pin = None
    statement = []
    done = set()
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False

            if in_pins and words[:1] == ["-"]:
                pin = words[1]
                statement = []
            if not in_pins or pin not in (NO_SHAPE, MOVED):
                outfile.write(line)
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            if pin == NO_SHAPE:
                outfile.write(statement[0].rstrip() + " ;\n")
            else:
                for part in statement:
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", part)
                    if match:
                        x, y = int(match.group(2)), int(match.group(3))
                        step = int(INSET * units)
                        nearest = min((x - die[0], "x", step), (die[2] - x, "x", -step),
                                      (y - die[1], "y", step), (die[3] - y, "y", -step))
                        if nearest[1] == "x":
                            x += nearest[2]
                        else:
                            y += nearest[2]
                        part = part[:match.start(2)] + f"{x} {y}" + part[match.end(3):]
                    outfile.write(part)
            done.add(pin)
            pin = None
    missing = {NO_SHAPE, MOVED} - done
    if die is None or missing:
        sys.exit(f"damage_def: no DIEAREA or no pin {' '.join(sorted(missing))} in {source}")
    print(f"damage_def: {NO_SHAPE} without a pin shape, {MOVED} {INSET:g} um in from its face, wrote {target}")


main()
