#!/usr/bin/env python3
import argparse
import re
import sys


def netlist_ports(path, top):
    """{port bit: direction} of the top module of a structural netlist."""
    text = open(path).read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"check_liberty: {path} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    return ports


def liberty_groups(text):
    """The Liberty file as nested groups: (kind, name, {attribute: value}, [groups])."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;', text)
    root = ("", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("a closing brace without a group")
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2][token.group(5)] = token.group(6).strip()
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups are not closed")
    return root


def liberty_pins(cell):
    """{pin: (direction, attributes, timing groups)}, with bus members under their own names."""
    pins = {}
    for kind, name, attributes, groups in cell[3]:
        if kind == "pin":
            pins[name] = (attributes.get("direction"), attributes, [group for group in groups if group[0] == "timing"])
        elif kind == "bus":
            for member in liberty_pins((kind, name, attributes, groups)).items():
                pins[member[0]] = member[1]
    return pins


def main():
    parser = argparse.ArgumentParser(description="Hold a block's Liberty timing models to its netlist's ports.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="barbtail_dir")
    parser.add_argument("--clock", action="append", default=[], help="a port that must be a clock pin with timing against it")
    parser.add_argument("--supply", action="append", default=[], help="a supply port that the model may carry beyond the netlist's")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        sys.exit(f"check_liberty: {args.netlist}: module {args.top} has no ports")
    failed = 0
    for path in args.liberty:
        problems = []
        try:
            library = liberty_groups(open(path).read())
        except (OSError, ValueError) as error:
            problems.append(f"not readable: {error}")
            library = ("", "", {}, [])
        libraries = [group for group in library[3] if group[0] == "library"]
        cells = [group for found in libraries for group in found[3] if group[0] == "cell" and group[1] == args.top]
        if len(libraries) != 1 or len(cells) != 1:
            problems.append(f"{len(libraries)} libraries and {len(cells)} cells {args.top}, not one of each")
        pins = liberty_pins(cells[0]) if len(cells) == 1 else {}
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports) - set(args.supply))
        turned = sorted(name for name in set(ports) & set(pins) if pins[name][0] != ports[name])
        if missing:
            problems.append(f"{len(missing)} ports missing, such as {', '.join(missing[:4])}")
        if extra:
            problems.append(f"{len(extra)} pins that the netlist lacks, such as {', '.join(extra[:4])}")
        if turned:
            problems.append(f"{len(turned)} pins of the wrong direction, such as {turned[0]} ({pins[turned[0]][0]} for {ports[turned[0]]})")
        for clock in args.clock:
            if clock not in pins:
                continue
            if pins[clock][1].get("clock") != "true":
                problems.append(f"{clock} is not a clock pin")
            related = [name for name, (_, _, timings) in pins.items() for timing in timings if timing[2].get("related_pin") == clock]
            if not related:
                problems.append(f"no timing arc is related to {clock}")
        arcs = sum(len(timings) for _, _, timings in pins.values())
        for problem in problems:
            print(f"FAIL {path}: {problem}")
        if problems:
            failed += 1
        else:
            print(f"PASS {path}: {len(ports)} ports with their directions, clocks {', '.join(args.clock) or 'none'}, {arcs} timing arcs")
    print(f"check_liberty: {len(args.liberty) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
