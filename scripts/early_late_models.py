#!/usr/bin/env python3
"""usage: early_late_models.py WRITER_LIB PORT_TIMING LATE_LIB EARLY_LIB

Rewrites the timer's model of the block into a late and an early model. Both get the setup and
hold values of PORT_TIMING, which were timed with the derates in force. The late model keeps the
writer's clock-to-output tables. The early model gets each delay table shifted by the difference
between the earliest and the latest arrival at that output, and each transition table by the
difference between the port's slew in the early and the late analysis, rise and fall apart. Every
arc must find its figure and every figure its arc."""
import os
import re
import sys

CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall",
          "rise_transition": "rise", "fall_transition": "fall"}


def read_figures(path):
    figures = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["figure", "port", "clock", "edge", "transition", "value_ns"]:
        sys.exit(f"early_late_models: {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"early_late_models: {path}:{number}: unparsed line '{line}'")
        figures[tuple(fields[:5])] = float(fields[5])
    return figures


def shifted(line, shift):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + shift:.5f}", line)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    writer, port_timing, late_path, early_path = sys.argv[1:]
    figures = read_figures(port_timing)
    lines = open(writer).read().split("\n")
    late, early = [], []
    used = set()
    faults = []
    pin = kind = clock = table = None
    changes = {"setup": [], "hold": []}
    shifts = []
    for line in lines:
        early_line = None
        if match := re.match(r"(\s*library\s*\(\s*)([^)\s]+)(\s*\).*)", line):
            late.append(f"{match.group(1)}{match.group(2)}_late{match.group(3)}")
            early.append(f"{match.group(1)}{match.group(2)}_early{match.group(3)}")
            continue
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, kind, clock, table = match.group(1), None, None, None
        elif re.match(r"\s*timing\s*\(\s*\)", line):
            kind, clock, table = None, None, None
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line):
            clock = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(\w+)\s*\(.*\)\s*{", line):
            table = match.group(1)
        elif re.match(r"\s*values\(", line) and table in TABLES:
            transition = TABLES[table]
            if kind in CHECKS:
                figure, edge = CHECKS[kind]
                key = (figure, pin, clock, edge, transition)
                if key not in figures:
                    faults.append(f"{figure} of {pin} ({transition}) against {clock} {edge}: not timed in the session")
                else:
                    old = float(re.findall(r"-?\d+\.\d+", line)[0])
                    line = re.sub(r"-?\d+\.\d+", f"{figures[key]:.5f}", line)
                    changes[figure].append((figures[key] - old, pin))
                    used.add(key)
            elif kind in EDGES and table in ("rise_transition", "fall_transition"):
                latest = ("latest_slew", pin, "-", "-", TABLES[table])
                earliest = ("earliest_slew", pin, "-", "-", TABLES[table])
                if latest not in figures or earliest not in figures:
                    faults.append(f"transition of {pin} ({TABLES[table]}): no slew timed in the session")
                else:
                    slew_shift = min(figures[earliest] - figures[latest], 0.0)
                    early_line = re.sub(r"-?\d+\.\d+", lambda number: f"{max(float(number.group()) + slew_shift, 0.0):.5f}", line)
                    used.update((latest, earliest))
            elif kind in EDGES and table in ("cell_rise", "cell_fall"):
                edge = EDGES[kind]
                latest = ("latest", pin, clock, edge, transition)
                earliest = ("earliest", pin, clock, edge, transition)
                if latest not in figures or earliest not in figures:
                    faults.append(f"clock to output of {pin} ({transition}) from {clock} {edge}: not timed in the session")
                else:
                    # Both paths end in the same port driver, so the early table is the late one
                    # moved by the gap between the two arrivals. It never lies above the late one.
                    shift = min(figures[earliest] - figures[latest], 0.0)
                    early_line = shifted(line, shift)
                    shifts.append((-shift, pin, transition))
                    used.update((latest, earliest))
        late.append(line)
        early.append(line if early_line is None else early_line)

    unused = sorted(key for key in figures if key not in used)
    for key in unused[:10]:
        faults.append(f"{key[0]} of {key[1]} ({key[4]}) against {key[2]} {key[3]}: timed in the session, no arc in the model")
    if len(unused) > 10:
        faults.append(f"{len(unused) - 10} more figures without an arc")
    if not shifts or not changes["setup"] or not changes["hold"]:
        faults.append("the model has no clock-to-output, setup or hold arc")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"early_late_models: {len(faults)} faults, no models written")
        sys.exit(1)

    for path, lines in ((late_path, late), (early_path, early)):
        open(path + ".partial", "w").write("\n".join(lines))
        os.replace(path + ".partial", path)
    gap, port, transition = max(shifts)
    print(f"early_late_models: {len(shifts)} delay tables shifted by up to {gap:.3f} ns ({port}, {transition}), "
          f"{len(changes['setup'])} setup and {len(changes['hold'])} hold values with derates, "
          f"setup {max(changes['setup'])[0]:+.3f} ns and hold {max(changes['hold'])[0]:+.3f} ns at most against the writer's")


if __name__ == "__main__":
    main()
