#!/usr/bin/env python3
"""Fold the clock gate copies of a flat netlist back into their gates.

A copy folds only where its clock is its gate's clock through buffers, and its enable and test
enable are its gate's through buffers or equal by exhaustive simulation of both cones back to
common registers and ports. Any other copy is a fault, and the script exits 1.
Usage: merge_gate_copies.py NETLIST MERGED_NETLIST LIBERTY
"""
import re
import sys

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv|clkinvlp)_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
COPY = re.compile(r"^(.*)_copy(\d+)$")
DEPTH = 24


def parse(text):
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body))
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in pins.items()})
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return drivers


def through_buffers(net, cells, drivers):
    """The net behind buffers and inverter pairs, and whether an odd number of inverters lies between."""
    inverted = False
    for _ in range(DEPTH):
        name = drivers.get(net)
        if name is None:
            break
        master, pins = cells[name]
        if BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            net = pins["A"]
            inverted = not inverted
        else:
            break
    return net, inverted


def liberty_functions(path):
    """Output functions of the combinational cells, as {cell: {pin: expression}}."""
    functions = {}
    cell = None
    sequential = set()
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
            sequential.add(cell)
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and pin is not None:
            functions[cell][pin] = found.group(1)
    return {cell: pins for cell, pins in functions.items() if cell not in sequential and pins}


def python_expression(function):
    # The mask stays a name: written out, a table of 20 leaves is over a million bits, more
    # digits than Python turns into a string.
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"~\s*(\w+|\([^()]*\))", lambda term: f"(mask ^ {term.group(1)})", expression)
    return expression


def cone_nets(net, cells, drivers, functions, depth_limit):
    nets = set()
    frontier = [(net, 0)]
    while frontier:
        net, depth = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        name = drivers.get(net)
        if name is None or cells[name][0] not in functions or depth >= depth_limit:
            continue
        master, pins = cells[name]
        output = next(pin for pin in pins if pin in OUTPUTS)
        for input_pin in re.findall(r"[A-Za-z_]\w*", functions[master].get(output, "")):
            if input_pin in pins:
                frontier.append((pins[input_pin], depth + 1))
    return nets


def cone_equal(first, second, cells, drivers, functions, leaf_limit=20):
    """Both nets compared by exhaustive simulation of their cones down to the nets that the two
    cones share. A shared net is taken as a free input, which can only make equal cones differ,
    so a pass is sound."""
    for depth_limit in (2, 4, 6, 8, 12, 16):
        shared = cone_nets(first, cells, drivers, functions, depth_limit) & \
                 cone_nets(second, cells, drivers, functions, depth_limit)
        leaves = []
        order = []
        seen = set()

        def expand(net, depth, root):
            if net in seen:
                return
            seen.add(net)
            name = drivers.get(net)
            master = cells[name][0] if name else None
            if (net in shared and not root) or master not in functions or depth >= depth_limit:
                leaves.append(net)
                return
            pins = cells[name][1]
            output = next(pin for pin in pins if pin in OUTPUTS)
            for input_pin in re.findall(r"[A-Za-z_]\w*", functions[master][output]):
                expand(pins[input_pin], depth + 1, False)
            order.append(net)

        expand(first, 0, True)
        expand(second, 0, True)
        if len(leaves) > leaf_limit:
            continue
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for index, net in enumerate(leaves):
            block = 1 << index
            pattern = 0
            for start in range(0, size, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            values[net] = pattern
        for net in order:
            master, pins = cells[drivers[net]]
            output = next(pin for pin in pins if pin in OUTPUTS)
            expression = python_expression(functions[master][output])
            expression = re.sub(r"[A-Za-z_]\w*", lambda term: term.group(0) if term.group(0) == "mask"
                                else f"values[{pins[term.group(0)]!r}]", expression)
            values[net] = eval(expression) & mask
        if values[first] == values[second]:
            return True
    return False


def main():
    source, target, liberty = sys.argv[1:4]
    functions = liberty_functions(liberty)
    text = open(source).read()
    cells = parse(text)
    drivers = drivers_of(cells)
    renames = {}
    removed = []
    faults = []
    for name, (master, pins) in cells.items():
        match = COPY.match(name.lstrip("\\"))
        if not GATE.match(master) or not match:
            continue
        original = "\\" + match.group(1) if name.startswith("\\") else match.group(1)
        if original not in cells or not GATE.match(cells[original][0]):
            faults.append(f"{name}: no clock gate {original}")
            continue
        original_pins = cells[original][1]
        for pin in ("CLK", "GATE", "SCE"):
            same = through_buffers(pins[pin], cells, drivers) == through_buffers(original_pins[pin], cells, drivers)
            if not same and pin != "CLK":
                same = cone_equal(pins[pin], original_pins[pin], cells, drivers, functions)
            if not same:
                faults.append(f"{name}: {pin} on {pins[pin]} is not {original}'s {original_pins[pin]} through buffers")
        renames[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(name)
    if faults:
        for fault in faults:
            print(f"gate copies: {fault}")
        print(f"gate copies: {len(faults)} faults among {len(removed)} copies")
        sys.exit(1)

    # NETLIST WITHOUT COPIES
    def keep(match):
        name = match.group(2).strip()
        if name in removed:
            return ""
        body = match.group(0)
        return re.sub(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                      lambda pin: f".{pin.group(1)}({renames.get(pin.group(2).strip(), pin.group(2).strip())} )"
                      if pin.group(2).strip() in renames else pin.group(0), body)
    merged = re.sub(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", keep, text, flags=re.M | re.S)
    open(target, "w").write(merged)
    print(f"gate copies: {len(removed)} copies folded into their gates; the clock of each is its gate's "
          f"through buffers, and the enable and test enable are its gate's through buffers or by "
          f"simulation of both cones to common leaves")


if __name__ == "__main__":
    main()
