#!/usr/bin/env python3
"""usage: cell_lef_cuts.py CELL_LEF CELL_GDS OUT_LEF

Writes a copy of the cell LEF in which every pin port that has li1 shapes but no mcon gets the
mcon cuts that the cell's GDS draws inside those li1 shapes and under the pin's met1. Some
cells (sdfstp_1's SET_B is one) join a li1 port to the pin's met1 by a cut that the LEF leaves
out; the router then drops its own cut beside the hidden one, and the two merge into an mcon
longer than the rule allows (ct.1_b). With the cut in the port, the router sees it. The copy
is made at run time, outside the repository."""
import re
import sys

import klayout.db as kdb

MCON = (67, 44)


def region(rects):
    shapes = kdb.Region()
    for rect in rects:
        shapes.insert(kdb.Box(*(round(v * 1000) for v in rect)))
    return shapes.merged()


def inside(cut, shapes):
    """Whether the cut lies wholly inside the merged shapes (a union of rectangles)."""
    return (region([cut]) - shapes).is_empty()


def gds_cuts(gds_path):
    layout = kdb.Layout()
    layout.read(gds_path)
    layer = layout.find_layer(*MCON)
    if layer is None:
        sys.exit(f"cell_lef_cuts: {gds_path} has no mcon layer {MCON}")
    cuts = {}
    for cell in layout.each_cell():
        boxes = []
        for shape in cell.shapes(layer).each():
            box = shape.bbox().transformed(kdb.CplxTrans(layout.dbu))
            boxes.append((box.left, box.bottom, box.right, box.top))
        cuts[cell.name] = boxes
    return cuts


def parse_rects(lines):
    """(layer, rect) for each RECT line of a block of LEF lines."""
    layer = None
    rects = []
    for line in lines:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if match:
            rects.append((layer, tuple(float(v) for v in match.groups())))
    return rects


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    lef_path, gds_path, out_path = sys.argv[1:]
    cuts = gds_cuts(gds_path)
    lines = open(lef_path).read().splitlines()
    out = []
    added = []
    macro = None
    i = 0
    while i < len(lines):
        line = lines[i]
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if not (match and macro):
            out.append(line)
            i += 1
            continue
        pin = match.group(1)
        end = i + 1
        while not re.match(rf"\s*END\s+{re.escape(pin)}\s*$", lines[end]):
            end += 1
        block = lines[i:end + 1]
        metal1 = [rect for layer, rect in parse_rects(block) if layer == "met1"]
        j = 0
        while j < len(block):
            out_line = block[j]
            if out_line.strip() == "PORT":
                k = j + 1
                while block[k].strip() != "END":
                    k += 1
                port = block[j:k + 1]
                rects = parse_rects(port)
                li1 = [rect for layer, rect in rects if layer == "li1"]
                has_cut = any(layer == "mcon" for layer, _ in rects)
                new = []
                if li1 and metal1 and not has_cut:
                    li1_shapes = region(li1)
                    metal1_shapes = region(metal1)
                    for cut in cuts.get(macro, []):
                        if inside(cut, li1_shapes) and inside(cut, metal1_shapes):
                            new.append(cut)
                indent = re.match(r"\s*", block[j + 1]).group(0)
                out.extend(port[:-1])
                if new:
                    out.append(f"{indent}LAYER mcon ;")
                    for cut in new:
                        out.append(f"{indent}  RECT {cut[0]:.6f} {cut[1]:.6f} {cut[2]:.6f} {cut[3]:.6f} ;")
                    added.append(f"{macro}/{pin}: {len(new)}")
                out.append(port[-1])
                j = k + 1
                continue
            out.append(out_line)
            j += 1
        i = end + 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"cell_lef_cuts: {len(added)} pin ports given their hidden mcon cuts")
    for entry in added:
        print(f"  {entry}")


if __name__ == "__main__":
    main()
