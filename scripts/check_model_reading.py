#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

from check_liberty import liberty_groups, liberty_pins
from check_models import lookup, model_figures

DERATE = 0.05
MARK = 1.0
TOLERANCE = 0.001


def bus_connection(pin, directions, net, spare):
    """The port connection of a block pin: a whole bus with one bit on NET and the others on
    spare wires, which are added to SPARE."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not match:
        return f".{pin}({net})"
    base, bit = match.group(1), int(match.group(2))
    bits = sorted((int(found.group(1)) for name in directions if (found := re.fullmatch(rf"{base}\[(\d+)\]", name))), reverse=True)
    nets = []
    for index in bits:
        if index == bit:
            nets.append(net)
        else:
            spare.append(f"open_{base}_{index}")
            nets.append(spare[-1])
    return f".{base}({{{', '.join(nets)}}})"


def constraints(path, top, pin, clock):
    """{(figure, transition): value} of the setup and hold arcs of PIN against CLOCK."""
    library = liberty_groups(open(path).read())
    cell = [group for found in library[3] if found[0] == "library" for group in found[3] if group[0] == "cell" and group[1] == top][0]
    values = {}
    for timing in liberty_pins(cell)[pin][2]:
        kind = timing[2].get("timing_type", "")
        if timing[2].get("related_pin") != clock or kind not in ("setup_rising", "hold_rising"):
            continue
        for table in timing[3]:
            if table[0] in ("rise_constraint", "fall_constraint"):
                values[(kind.split("_")[0], table[0].split("_")[0])] = float(re.findall(r"-?\d+\.\d+", table[2]["values"])[0])
    return values


def marked(source, target, pin, mark):
    """A copy of a model with the clock-to-output delay tables of PIN moved by MARK ns."""
    current = kind = table = None
    lines = open(source).read().split("\n")
    moved = 0
    for index, line in enumerate(lines):
        if found := re.match(r'\s*pin\("([^"]+)"\)', line):
            current, kind, table = found.group(1), None, None
        elif found := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            kind = found.group(1)
        elif found := re.match(r"\s*(\w+)\s*\(.*\)\s*{", line):
            table = found.group(1)
        elif current == pin and kind == "rising_edge" and table in ("cell_rise", "cell_fall") and re.match(r"\s*values\(", line):
            lines[index] = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + mark:.5f}", line)
            moved += 1
    if moved != 2:
        sys.exit(f"check_model_reading: {source} has {moved} delay tables of {pin}, not 2")
    open(target, "w").write("\n".join(lines))


def chip_timing(late, early, work, name, output, data_input):
    """{(derates, figure, transition): value} of the chip with LATE read as -max and EARLY as -min."""
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    for file in ("chip.v", "chip.sdc"):
        shutil.copy(os.path.join(work, file), folder)
    table = os.path.join(folder, "chip_timing.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CHIP_LATE=late, CHIP_EARLY=early, CHIP_WORK=folder,
                       CHIP_OUTPUT_PIN=f"u_block/{output}", CHIP_INPUT_PIN=f"u_block/{data_input}")
    with open(os.path.join(folder, "chip_timing.log"), "w") as log:
        status = subprocess.call(["sta", "-no_init", "-exit", "scripts/chip_model_reading.tcl"], stdout=log, stderr=subprocess.STDOUT,
                                 env=environment)
    if status != 0 or not os.path.exists(table):
        print(f"FAIL the chip timing did not run (exit {status}, see {folder}/chip_timing.log)")
        sys.exit(1)
    measured = {}
    for line in open(table).read().splitlines()[1:]:
        derates, figure, transition, value, load = line.split("\t")
        measured[(derates, figure, transition)] = float(value) if figure != "load" else float(load)
    return measured


def main():
    parser = argparse.ArgumentParser(description="Time a chip that holds the block, reading the late and early models as a chip does.")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--top", default="barbtail_dir")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chip-constraints", help="SDC lines added to the chip's own")
    args = parser.parse_args()

    late, directions = model_figures(args.late, args.top)
    early, _ = model_figures(args.early, args.top)
    failures = []

    # PORTS
    # The output whose early table lies furthest below its late one, and the input with the
    # largest setup value of those with a hold value too, both on the clock.
    gaps = {}
    for (figure, port, clock), value in late.items():
        if figure == "clock_to_output" and clock == args.clock and ("clock_to_output", port, clock) in early:
            gaps[port] = value[1][0] - early[("clock_to_output", port, clock)][1][0]
    setups = {port: value for (figure, port, clock), value in late.items()
              if figure == "setup" and clock == args.clock and ("hold", port, clock) in late}
    if not gaps or not setups:
        sys.exit(f"check_model_reading: the models have no clock-to-output or setup arc on {args.clock}")
    output = max(sorted(gaps), key=gaps.get)
    data_input = max(sorted(setups), key=setups.get)

    os.makedirs(args.work, exist_ok=True)
    spare = []
    connections = [f".{args.clock}(clk)", bus_connection(output, directions, "chip_out", spare),
                   bus_connection(data_input, directions, "chip_in", spare)]
    with open(os.path.join(args.work, "chip.v"), "w") as netlist:
        netlist.write("module chip (clk, chip_in, chip_out);\n  input clk;\n  input chip_in;\n  output chip_out;\n")
        netlist.write("".join(f"  wire {name};\n" for name in spare))
        netlist.write(f"\n  {args.top} u_block ({', '.join(connections)});\nendmodule\n")
    with open(os.path.join(args.work, "chip.sdc"), "w") as sdc:
        sdc.write(f"create_clock -name clk -period 20 [get_ports clk]\nset_propagated_clock [all_clocks]\n"
                  "set_input_delay 0 -clock clk [get_ports chip_in]\nset_output_delay 0 -clock clk [get_ports chip_out]\n"
                  "set_load 0.020 [get_ports chip_out]\n")
        for side, factor in (("early", 1 - DERATE), ("late", 1 + DERATE)):
            for kind in ("cell_delay", "net_delay"):
                sdc.write(f"set_timing_derate -{side} {factor:.2f} -{kind}\n")
        if args.chip_constraints:
            sdc.write(open(args.chip_constraints).read())

    # TIMING
    # The pair as it is, then with the early model's tables of the output moved MARK earlier and
    # with the late model's moved MARK later. The two models of a layout can be equal to the
    # picosecond, and the marks show which file each analysis takes its arc from.
    measured = chip_timing(args.late, args.early, args.work, "pair", output, data_input)
    marked(args.early, os.path.join(args.work, "early_marked.lib"), output, -MARK)
    marked(args.late, os.path.join(args.work, "late_marked.lib"), output, MARK)
    early_marked = chip_timing(args.late, os.path.join(args.work, "early_marked.lib"), args.work, "early_marked", output, data_input)
    late_marked = chip_timing(os.path.join(args.work, "late_marked.lib"), args.early, args.work, "late_marked", output, data_input)

    # COMPARISON
    # Delay arcs: min from the early table, max from the late one, each with the chip's derate.
    # Check arcs: the model's own value whatever the derates.
    checks = constraints(args.late, args.top, data_input, args.clock)
    axis, late_rise, late_fall = late[("clock_to_output", output, args.clock)]
    _, early_rise, early_fall = early[("clock_to_output", output, args.clock)]
    for transition, late_table, early_table in (("rise", late_rise, early_rise), ("fall", late_fall, early_fall)):
        for derates, early_factor, late_factor in (("plain", 1.0, 1.0), ("derated", 1 - DERATE, 1 + DERATE)):
            load = measured[(derates, "load", "-")]
            expected = {"min": lookup(axis, early_table, load) * early_factor, "max": lookup(axis, late_table, load) * late_factor}
            for side, value in expected.items():
                got = measured[(derates, f"arrival_{side}", transition)]
                if abs(got - value) > TOLERANCE:
                    failures.append(f"{side} path from {output} ({transition}, {derates}): {got:.4f} ns at the chip, "
                                    f"{value:.4f} ns from the {'early' if side == 'min' else 'late'} table")
            for name, timing, moved in (("early", early_marked, {"min": -MARK, "max": 0.0}),
                                        ("late", late_marked, {"min": 0.0, "max": MARK})):
                for side, shift in moved.items():
                    factor = early_factor if side == "min" else late_factor
                    change = timing[(derates, f"arrival_{side}", transition)] - measured[(derates, f"arrival_{side}", transition)]
                    if abs(change - shift * factor) > TOLERANCE:
                        failures.append(f"{side} path from {output} ({transition}, {derates}): moved {change:+.4f} ns "
                                        f"when the {name} model's table moved {moved['min'] + moved['max']:+.1f} ns")
        for figure in ("setup", "hold"):
            model = checks.get((figure, transition))
            for derates in ("plain", "derated"):
                got = measured[(derates, figure, transition)]
                if model is None or abs(got - model) > TOLERANCE:
                    failures.append(f"{figure} of {data_input} ({transition}, {derates}): {got:.4f} ns at the chip, "
                                    f"model {'none' if model is None else f'{model:.4f} ns'}")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS chip reading: min paths from {output} take the early model's arc and max paths the late model's, "
              f"each with the {DERATE:.0%} derate; setup and hold of {data_input} are the model's with and without derates")
    print(f"check_model_reading: {args.late} and {args.early}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
