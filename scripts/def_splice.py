#!/usr/bin/env python3
"""Apply a metal-only change to a routed DEF from the nets routed in a scratch DEF."""
import re
import sys

START_DEF, ROUTE_DEF, EDITS, OUT_DEF = sys.argv[1:5]


def sections(path):
    lines = open(path).read().split("\n")
    return lines


def section_range(lines, name):
    begin = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return begin, end


def net_entries(lines, begin, end):
    """Net name -> (first line, last line) of its entry."""
    entries = {}
    index = begin + 1
    while index < end:
        match = re.match(r"^    - (\S+)", lines[index])
        if not match:
            raise SystemExit(f"def_splice: unexpected line {index + 1}: {lines[index]!r}")
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        entries[match.group(1)] = (index, last)
        index = last + 1
    return entries


def split_entry(entry_lines):
    """Header lines (name and connections) and routing statements, without the closing ';'."""
    text = list(entry_lines)
    text[-1] = re.sub(r"\s*;\s*$", "", text[-1])
    for index, line in enumerate(text):
        if line.strip().startswith("+ ROUTED"):
            return text[:index], text[index:]
    return text, []


def points(statement):
    """Layer, points and trailing via name of one routing statement."""
    words = statement.strip()
    words = re.sub(r"^(\+ ROUTED|NEW)\s+", "", words)
    layer = words.split()[0]
    coords = []
    x = y = None
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", words):
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        coords.append((x, y))
    tail = words[words.rfind(")") + 1:].strip().split()
    via = tail[0] if tail and tail[0] != "RECT" else None
    return layer, coords, via, "RECT" in words


start = sections(START_DEF)
route = sections(ROUTE_DEF)

# The scratch run may not add vias of its own, which the start DEF would then lack.
start_vias = start[slice(*section_range(start, "VIAS"))]
route_vias = route[slice(*section_range(route, "VIAS"))]
if start_vias != route_vias:
    raise SystemExit("def_splice: the scratch DEF defines other vias than the start DEF")

start_begin, start_end = section_range(start, "NETS")
route_begin, route_end = section_range(route, "NETS")
start_nets = net_entries(start, start_begin, start_end)
route_nets = net_entries(route, route_begin, route_end)

edits = [line.split("\t") for line in open(EDITS).read().splitlines() if line.strip()]
changed = {}   # net -> new entry lines
added = []

def entry(lines, entries, name):
    first, last = entries[name]
    return lines[first:last + 1]

for edit in edits:
    kind, net = edit[0], edit[1]
    if kind == "reroute":
        if net not in route_nets:
            raise SystemExit(f"def_splice: {net} is not in the scratch DEF")
        changed[net] = entry(route, route_nets, net)
        if net not in start_nets:
            added.append(net)

for net in sorted({edit[1] for edit in edits if edit[0] != "reroute"}):
    header, statements = split_entry(changed.get(net) or entry(start, start_nets, net))
    for edit in (edit for edit in edits if edit[1] == net):
        kind = edit[0]
        if kind in ("disconnect", "connect"):
            pin = f"( {edit[2]} {edit[3]} )"
            if kind == "disconnect":
                found = [index for index, line in enumerate(header) if pin in line]
                if len(found) != 1:
                    raise SystemExit(f"def_splice: {pin} is not on {net} once")
                header[found[0]] = re.sub(r"\s*" + re.escape(pin), "", header[found[0]])
            else:
                header[-1] = re.sub(r"(\s*\+ USE|$)", " " + pin + r"\1", header[-1], count=1)
        elif kind == "cut_segment":
            layer = edit[2]
            ends = {(int(edit[3]), int(edit[4])), (int(edit[5]), int(edit[6]))}
            found = [index for index, line in enumerate(statements)
                     if points(line)[0] == layer and len(points(line)[1]) == 2 and points(line)[2] is None
                     and not points(line)[3] and set(points(line)[1]) == ends]
            if len(found) != 1:
                raise SystemExit(f"def_splice: segment {edit[2:]} of {net} found {len(found)} times")
            del statements[found[0]]
        elif kind == "cut_via":
            via, point = edit[2], (int(edit[3]), int(edit[4]))
            found = [index for index, line in enumerate(statements)
                     if points(line)[2] == via and points(line)[1] == [point]]
            if len(found) != 1:
                raise SystemExit(f"def_splice: via {edit[2:]} of {net} found {len(found)} times")
            del statements[found[0]]
        elif kind == "branch":
            branch = edit[2]
            if branch not in route_nets:
                raise SystemExit(f"def_splice: {branch} is not in the scratch DEF")
            statements += split_entry(entry(route, route_nets, branch))[1]
        else:
            raise SystemExit(f"def_splice: unknown edit {kind}")
    statements = [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line) for line in statements]
    if statements:
        statements[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", statements[0])
    lines = header + statements
    lines[-1] = lines[-1].rstrip() + " ;"
    changed[net] = lines

# OUTPUT
# Entries keep their places; a new net goes last.
out = start[:start_begin]
count = int(re.match(r"NETS (\d+)", start[start_begin]).group(1))
out.append(f"NETS {count + len(added)} ;")
positions = {first: name for name, (first, last) in start_nets.items()}
index = start_begin + 1
while index < start_end:
    name = positions[index]
    first, last = start_nets[name]
    out += changed.get(name, start[first:last + 1])
    index = last + 1
for name in added:
    out += changed[name]
out += start[start_end:]
open(OUT_DEF, "w").write("\n".join(out))
print(f"def_splice: {len(changed)} nets changed, {len(added)} added")
