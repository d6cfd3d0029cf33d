#!/usr/bin/env python3
"""Writes three damaged copies of a block abstract: solid.lef, whose met4 obstructions are one
rectangle over the whole block; near.lef, which adds one met4 shape 0.40 um from the centre
line of the reserved track nearest the middle of the bottom edge; and layer.lef, whose first
met2 signal pin is drawn on met3."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out_dir = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines()
    size = next(re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines if line.strip().startswith("SIZE"))
    width, height = float(size.group(1)), float(size.group(2))

    solid, near = [], []
    in_obs = False
    layer = None
    replaced = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        if in_obs and layer == "met4" and words[:1] == ["RECT"]:
            if not replaced:
                solid.append(f"     RECT  0 0 {width:g} {height:g} ;")
                near.append(line)
                track = 0.46 + 3.68 * round((width / 2 - 0.46) / 3.68)
                near.append(f"     RECT  {track + 0.40:.3f} 2 {track + 0.54:.3f} 6 ;")
                replaced = True
            else:
                near.append(line)
            continue
        solid.append(line)
        near.append(line)
    if not replaced:
        sys.exit(f"{source} has no met4 obstruction to damage")

    layer_copy = list(lines)
    pin = None
    for index, line in enumerate(layer_copy):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pin = None
        elif pin and words[:2] == ["LAYER", "met2"]:
            layer_copy[index] = line.replace("met2", "met3")
            break
    else:
        sys.exit(f"{source} has no met2 signal pin to damage")

    open(f"{out_dir}/solid.lef", "w").write("\n".join(solid) + "\n")
    open(f"{out_dir}/near.lef", "w").write("\n".join(near) + "\n")
    open(f"{out_dir}/layer.lef", "w").write("\n".join(layer_copy) + "\n")
    print(f"abstract_damage: solid.lef, near.lef (shape at x = {track + 0.40:.3f} um) and layer.lef (pin {pin}) in {out_dir}")


if __name__ == "__main__":
    main()
