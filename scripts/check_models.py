#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys

from check_liberty import liberty_groups, liberty_pins

CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "setup_falling": "setup_fall", "hold_falling": "hold_fall"}


def numbers(value):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", value)]


def table(group):
    """(load axis, values) of a one-dimensional table, or ([], [value]) of a scalar."""
    attributes = group[2]
    return numbers(attributes.get("index_1", "")), numbers(attributes.get("values", ""))


def lookup(axis, values, load):
    """Linear interpolation along the load axis, extrapolated from the end segments."""
    if not axis:
        return values[0]
    index = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1, y0, y1 = axis[index - 1], axis[index], values[index - 1], values[index]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_figures(path, top):
    """{(figure, port, clock): value or (axis, rise values, fall values)} and the pin directions."""
    library = liberty_groups(open(path).read())
    cells = [group for found in library[3] if found[0] == "library" for group in found[3] if group[0] == "cell" and group[1] == top]
    if len(cells) != 1:
        sys.exit(f"check_models: {path} has {len(cells)} cells {top}, not one")
    figures = {}
    directions = {}
    for name, (direction, attributes, timings) in liberty_pins(cells[0]).items():
        directions[name] = direction
        for timing in timings:
            kind = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin", name)
            tables = {group[0]: table(group) for group in timing[3]}
            if kind in CHECKS:
                values = [tables[edge][1][0] for edge in ("rise_constraint", "fall_constraint") if edge in tables]
                figures[(CHECKS[kind], name, clock)] = max(values)
            elif kind == "rising_edge":
                axis = tables["cell_rise"][0]
                if tables["cell_fall"][0] != axis:
                    sys.exit(f"check_models: {name} has rise and fall tables on different load axes")
                figures[("clock_to_output", name, clock)] = (axis, tables["cell_rise"][1], tables["cell_fall"][1])
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                figures[("insertion_" + kind[:3], name, name)] = tables["cell_rise"][1][0]
            else:
                figures[(kind, name, clock)] = None
    return figures, directions


def sample(ports, figures, count, gaps):
    """The ports with the largest figures and the largest early-to-late gaps first, then ports
    evenly spread over the sorted names."""
    ranked = []
    for kind in ("setup", "hold", "clock_to_output"):
        scored = [(value if not isinstance(value, tuple) else max(value[1][0], value[2][0]), port)
                  for (figure, port, _), value in figures.items() if figure == kind and port in ports]
        ranked += [port for _, port in sorted(scored, reverse=True)[:2]]
    ranked += [port for _, port in sorted(((gap, port) for port, gap in gaps.items() if port in ports), reverse=True)[:2]]
    chosen = list(dict.fromkeys(ranked))
    rest = [port for port in ports if port not in chosen]
    spread = max(count - len(chosen), 0)
    if rest and spread:
        chosen += [rest[round(step * (len(rest) - 1) / max(spread - 1, 1))] for step in range(min(spread, len(rest)))]
    return list(dict.fromkeys(chosen))


def model_pair(late, early):
    """Faults of the early model against the late one, and the largest gap of each output. The
    two must have the same arcs and the same checks and insertion delays, and no point of an early
    delay table may lie above the late one."""
    faults = []
    gaps = {}
    if set(late) != set(early):
        odd = sorted(set(late) ^ set(early))
        faults.append(f"the late and early models differ in {len(odd)} arcs, first {odd[0][0]} of {odd[0][1]}")
    for key in sorted(set(late) & set(early)):
        late_value, early_value = late[key], early[key]
        if isinstance(late_value, tuple):
            if late_value[0] != early_value[0]:
                faults.append(f"{key[0]} of {key[1]}: the early table has another load axis")
                continue
            pairs = list(zip(late_value[1] + late_value[2], early_value[1] + early_value[2]))
            if any(early_point > late_point for late_point, early_point in pairs):
                faults.append(f"{key[0]} of {key[1]} against {key[2]}: the early table lies above the late one")
            gaps[key[1]] = max([gaps.get(key[1], 0.0)] + [late_point - early_point for late_point, early_point in pairs])
        elif late_value != early_value:
            faults.append(f"{key[0]} of {key[1]} against {key[2]}: {late_value} in the late model, {early_value} in the early one")
    return faults, gaps


def main():
    parser = argparse.ArgumentParser(description="Hold a block's late and early timing models to the block's own timing at sampled ports.")
    parser.add_argument("--late", required=True, help="the model read for late (max) analysis")
    parser.add_argument("--early", required=True, help="the model read for early (min) analysis")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC that the models were written from")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", default="barbtail_dir")
    parser.add_argument("--interface", action="append", required=True, help="NAME=PATTERN,PATTERN,...")
    parser.add_argument("--sample", type=int, default=10, help="inputs and outputs sampled in each interface")
    parser.add_argument("--check-tolerance", type=float, required=True, help="ns, setup, hold and insertion delay")
    parser.add_argument("--delay-tolerance", type=float, required=True, help="ns, clock to output")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    figures, directions = model_figures(args.late, args.top)
    early_figures, early_directions = model_figures(args.early, args.top)
    failures = []
    if early_directions != directions:
        failures.append("the late and early models have different pins")
    pair_faults, gaps = model_pair(figures, early_figures)
    failures += pair_faults
    others = sorted({figure for figure, _, _ in figures} - {"setup", "hold", "clock_to_output", "insertion_max", "insertion_min"})
    if others:
        failures.append(f"arcs of a kind that the block's ports should not have: {', '.join(others)}")
    if gaps:
        port = max(gaps, key=gaps.get)
        print(f"NOTE every early table lies at or below the late one on {len(gaps)} outputs, "
              f"the widest gap {gaps[port]:.3f} ns ({port})")

    # SAMPLE
    groups = {}
    for entry in args.interface:
        name, _, patterns = entry.partition("=")
        members = sorted(port for port in directions if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns.split(",")))
        inputs = [port for port in members if directions[port] == "input"]
        outputs = [port for port in members if directions[port] == "output"]
        if not members:
            failures.append(f"interface {name}: no port of the model matches {patterns}")
        groups[name] = sample(inputs, figures, args.sample, gaps) + sample(outputs, figures, args.sample, gaps)
    os.makedirs(args.work, exist_ok=True)
    ports_file = os.path.join(args.work, "ports.txt")
    measured_file = os.path.join(args.work, "block_timing.tsv")
    with open(ports_file, "w") as out:
        for name in sorted({port for ports in groups.values() for port in ports}):
            out.write(f"{directions[name]} {{{name}}}\n")

    # BLOCK TIMING
    environment = dict(os.environ, PORT_TIMING_NETLIST=args.netlist, PORT_TIMING_SPEF=args.spef, PORT_TIMING_SDC=args.sdc,
                       PORT_TIMING_CORNER=args.corner, PORT_TIMING_PORTS=ports_file, PORT_TIMING_OUT=measured_file)
    if os.path.exists(measured_file):
        os.remove(measured_file)
    with open(os.path.join(args.work, "block_timing.log"), "w") as log:
        status = subprocess.call(["sta", "-no_init", "-exit", "scripts/block_port_timing.tcl"], stdout=log, stderr=subprocess.STDOUT,
                                 env=environment)
    block = {}
    if status == 0 and os.path.exists(measured_file):
        for line in open(measured_file).read().splitlines()[1:]:
            figure, port, clock, value, load = line.split("\t")
            block[(figure, port, clock)] = (float(value), float(load))
    else:
        failures.append(f"the block's own timing did not run (exit {status}, see {args.work}/block_timing.log)")

    # COMPARISON
    # An output's table is read at the load of the port net in the block, rise against rise and
    # fall against fall, and the worse of the two differences is reported.
    def compare(key):
        figure, port, clock = key
        model = (figures if figure != "earliest_output" else early_figures).get(("clock_to_output", port, clock)
                                                                              if figure.endswith("_output") else key)
        if figure.endswith("_output"):
            side = "latest" if figure == "clock_to_output" else "earliest"
            measured = [block.get((f"{side}_{transition}", port, clock)) for transition in ("rise", "fall")]
            measured = None if None in measured else measured
        else:
            measured = block.get(key)
        if model is None and measured is None:
            return None
        if model is None:
            return f"{figure} of {port} against {clock}: in the block, no arc in the model"
        if measured is None:
            return f"{figure} of {port} against {clock}: in the model, no such path in the block"
        if isinstance(model, tuple):
            axis, rise, fall = model
            differences = [(lookup(axis, table, value[1]) - value[0], lookup(axis, table, value[1]), value[0])
                           for table, value in zip((rise, fall), measured)]
            difference, value, block_value = max(differences, key=lambda item: abs(item[0]))
            tolerance = args.delay_tolerance
        else:
            value, block_value = model, measured[0]
            difference = value - block_value
            tolerance = args.check_tolerance
        compared.append((abs(difference), key))
        if abs(difference) > tolerance:
            return (f"{figure} of {port} against {clock}: model {value:.4f} ns, block {block_value:.4f} ns, "
                    f"{difference:+.4f} ns beyond {tolerance} ns")
        return None

    def block_keys(port):
        keys = set()
        for figure, name, clock in block:
            if name == port and figure in ("setup", "hold"):
                keys.add((figure, name, clock))
            elif name == port and figure.startswith("latest_"):
                keys.add(("clock_to_output", name, clock))
            elif name == port and figure.startswith("earliest_"):
                keys.add(("earliest_output", name, clock))
        return keys

    for name, ports in groups.items():
        compared = []
        faults = []
        for port in ports:
            keys = {key for key in figures if key[1] == port and key[0] in ("setup", "hold", "clock_to_output")}
            keys |= {("earliest_output", port, clock) for figure, _, clock in keys if figure == "clock_to_output"}
            keys |= block_keys(port)
            faults += [fault for fault in map(compare, sorted(keys)) if fault]
        if faults:
            failures += [f"interface {name}: {fault}" for fault in faults]
        elif not compared:
            failures.append(f"interface {name}: none of {len(ports)} sampled ports has a figure in the model or the block")
        else:
            largest = {}
            for difference, key in compared:
                largest[key[0]] = max(largest.get(key[0], (0.0, "")), (difference, key[1]))
            shown = ", ".join(f"{figure} {value:.4f} ns ({port})" for figure, (value, port) in sorted(largest.items()))
            print(f"PASS interface {name}: {len(ports)} ports, {len(compared)} figures, largest differences {shown}")
    compared = []
    clocks = sorted({key for key in list(figures) + list(block) if key[0].startswith("insertion_")})
    faults = [fault for fault in map(compare, clocks) if fault]
    if not clocks:
        faults.append("no clock insertion delay in the model or the block")
    failures += [f"clock insertion: {fault}" for fault in faults]
    if not faults:
        print(f"PASS clock insertion: {len(clocks)} figures, largest difference {max(compared)[0]:.4f} ns")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_models: {args.late} and {args.early}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
