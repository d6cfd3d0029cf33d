#!/usr/bin/env python3
import argparse
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def settings(path):
    """The plain `set name value` lines of a Tcl settings file."""
    values = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+([^\s;]+)", open(path).read(), re.M):
        values[name] = value
    return values


def tech_layer(path, name):
    """Pitch, offset, width and the spacing table {width: spacing} of one routing layer."""
    text = re.sub(r"#.*", "", open(path).read())
    body = re.search(rf"^\s*LAYER\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\b", text, re.M | re.S)
    if not body:
        sys.exit(f"check_abstract: {path} has no layer {name}")
    body = body.group(1)

    def number(keyword):
        found = re.search(rf"^\s*{keyword}\s+([\d.]+)(?:\s+[\d.]+)?\s*;", body, re.M)
        if not found:
            sys.exit(f"check_abstract: layer {name} in {path} has no {keyword}")
        return float(found.group(1))

    spacing = {}
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if table:
        if len(table.group(1).split()) != 1:
            sys.exit(f"check_abstract: layer {name} has a spacing table by run length, which this check does not read")
        for width, value in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(2)):
            spacing[float(width)] = float(value)
    for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M):
        spacing[0.0] = max(spacing.get(0.0, 0.0), float(value))
    if not spacing:
        sys.exit(f"check_abstract: layer {name} in {path} has no spacing rule")
    return number("PITCH"), number("OFFSET"), number("WIDTH"), spacing


def spacing_for(table, width):
    return max(value for least, value in table.items() if least <= width + 1e-9)


def abstract_shapes(path, layer):
    """Size of the macro and every rectangle on the layer, from its pins and obstructions."""
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"check_abstract: {path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"check_abstract: {path} gives no SIZE")
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        sys.exit(f"check_abstract: {path} has ORIGIN {origin.group(1)} {origin.group(2)}, which this check does not shift")
    shapes = []
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1].rstrip(";")
        elif words[0] in ("END", "PIN", "OBS", "PORT"):
            if words[0] != "PORT":
                current = None
        elif words[0] == "POLYGON" and current == layer:
            sys.exit(f"check_abstract: {path} has a {layer} polygon, which this check does not read")
        elif words[0] == "RECT" and current == layer:
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if not found:
                sys.exit(f"check_abstract: {path}: cannot read '{line.strip()}'")
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return (float(size.group(1)), float(size.group(2))), shapes


def layout(def_path, macro_lefs):
    """Die box and the boxes of every macro instance, in microns, from the DEF."""
    sizes = {}
    for path in macro_lefs:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", open(path).read(), re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("check_abstract: the macro LEF files define no block")
    text = open(def_path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        sys.exit(f"check_abstract: {def_path} lacks UNITS, DIEAREA or COMPONENTS")
    dbu = float(units.group(1))
    die_box = tuple(int(value) / dbu for value in die.groups())
    macros = []
    for statement in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if found and found.group(2) in sizes:
            width, height = sizes[found.group(2)]
            if found.group(5) in ROTATED:
                width, height = height, width
            x, y = int(found.group(3)) / dbu, int(found.group(4)) / dbu
            macros.append((found.group(1), (x, y, x + width, y + height)))
    tracks = re.findall(r"^\s*TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)
    return dbu, die_box, macros, [(int(start) / dbu, int(count), int(step) / dbu, layer) for start, count, step, layer in tracks], \
        def_pins(text, dbu)


def def_pins(text, dbu):
    """{signal pin: (direction, {(layer, x0, y0, x1, y1)})} in microns, as placed in the DEF."""
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        sys.exit("check_abstract: the DEF has no PINS")
    pins = {}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or not re.search(r"\+\s*USE\s+SIGNAL", statement):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            sys.exit(f"check_abstract: DEF pin {name.group(1)} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = set()
        for layer, *corners in re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            points = [ORIENT[orient](int(corners[0]), int(corners[1])), ORIENT[orient](int(corners[2]), int(corners[3]))]
            xs, ys = sorted(point[0] + x for point in points), sorted(point[1] + y for point in points)
            shapes.add((layer, xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu))
        pins[name.group(1).replace("\\", "")] = (direction.group(1) if direction else "", shapes)
    return pins


def lef_pins(path):
    """{signal pin: (direction, {(layer, x0, y0, x1, y1)})} of the abstract."""
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", open(path).read(), re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\b", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        shapes = set()
        layer = None
        for line in body.splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line):
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                shapes.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = (direction.group(1) if direction else "", shapes)
    return pins


def face(shape, die):
    """The die edge that a pin shape touches, in block coordinates."""
    _, x0, y0, x1, y1 = shape
    width, height = die[2] - die[0], die[3] - die[1]
    touching = [name for name, touches in (("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3),
                                             ("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3)) if touches]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def main():
    parser = argparse.ArgumentParser(description="Hold a block abstract to its DEF's pins, and lay a route on every reserved track.")
    parser.add_argument("--abstract", required=True, help="the block's LEF abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True, help="the flow settings with the reserved-track rule")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF, for the die and the macros")
    parser.add_argument("--macro-lef", action="append", required=True)
    args = parser.parse_args()

    rule = settings(args.settings)
    try:
        layer = rule["reserved_layer"]
        every, phase = int(rule["reserved_every"]), int(rule["reserved_phase"])
        route_width = float(rule["reserved_width"])
    except (KeyError, ValueError) as error:
        sys.exit(f"check_abstract: {args.settings} gives no usable reserved-track rule ({error})")
    pitch, offset, least_width, spacing_table = tech_layer(args.tech_lef, layer)
    if route_width + 1e-9 < least_width:
        sys.exit(f"check_abstract: the reserved wire ({route_width} um) is narrower than the {layer} minimum ({least_width} um)")
    dbu, die, macros, def_tracks, built_pins = layout(args.def_path, args.macro_lef)
    size, shapes = abstract_shapes(args.abstract, layer)
    failures = []

    # PINS
    # Every signal pin of the abstract must be the DEF's, shape for shape, on its face and layer.
    abstract_pins = lef_pins(args.abstract)
    shift = (die[0], die[1])
    built = {name: (direction, {(shape[0], round(shape[1] - shift[0], 3), round(shape[2] - shift[1], 3),
                                 round(shape[3] - shift[0], 3), round(shape[4] - shift[1], 3)) for shape in pin_shapes})
             for name, (direction, pin_shapes) in built_pins.items()}
    written = {name: (direction, {(shape[0], *(round(value, 3) for value in shape[1:])) for shape in pin_shapes})
               for name, (direction, pin_shapes) in abstract_pins.items()}
    missing = sorted(set(built) - set(written))
    extra = sorted(set(written) - set(built))
    moved = sorted(name for name in set(built) & set(written) if built[name][1] != written[name][1])
    turned = sorted(name for name in set(built) & set(written) if built[name][0] != written[name][0])
    for names, text in ((missing, "pins of the DEF missing from the abstract"), (extra, "pins of the abstract that the DEF lacks"),
                        (turned, "pins of another direction than in the DEF")):
        if names:
            failures.append(f"{len(names)} {text}, such as {', '.join(names[:3])}")
    for name in moved[:3]:
        failures.append(f"pin {name} is {sorted(written[name][1])} in the abstract but {sorted(built[name][1])} as built")
    if len(moved) > 3:
        failures.append(f"{len(moved)} pins differ from the DEF in all")
    faces = {}
    for _, pin_shapes in written.values():
        for shape in pin_shapes:
            key = (face(shape, die), shape[0])
            faces[key] = faces.get(key, 0) + 1
    if not written:
        failures.append("the abstract has no signal pin")

    # TRACK GRID
    # The chip router uses the kit's grid, so the block's own must be the same.
    for start, _, step, track_layer in def_tracks:
        if track_layer == layer and (abs(start - die[0] - offset) > 0.5 / dbu or abs(step - pitch) > 0.5 / dbu):
            failures.append(f"the DEF's {layer} tracks start at {start:.3f} um with a step of {step:.3f} um, "
                            f"not at the kit's offset {offset:.3f} um and pitch {pitch:.3f} um")
    if abs(size[0] - (die[2] - die[0])) > 1 / dbu or abs(size[1] - (die[3] - die[1])) > 1 / dbu:
        failures.append(f"the abstract is {size[0]} by {size[1]} um, the die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um")
    if not shapes:
        failures.append(f"the abstract has no {layer} shape, so it cannot be the routed block's")

    # ROUTES
    # One wire of the reserved width along each reserved track, from the die's bottom edge to its
    # top, broken where it crosses a macro. The abstract counts from the die's lower left corner.
    half = route_width / 2
    first = die[0] + offset + phase * pitch
    period = every * pitch
    routes = []
    index = 0
    while first + index * period + half <= die[2] + 1e-9:
        x = first + index * period
        cuts = sorted((box[1], box[3]) for _, box in macros if x + half > box[0] and x - half < box[2])
        y = die[1]
        for low, high in cuts:
            if low > y:
                routes.append((index, x, y, low))
            y = max(y, high)
        if y < die[3]:
            routes.append((index, x, y, die[3]))
        index += 1
    if not routes:
        failures.append("no reserved track lies inside the die")

    # CLASHES
    widest = max(spacing_table.values())
    by_track = {}
    for route in routes:
        by_track.setdefault(route[0], []).append(route)
    clashes = []
    for shape in shapes:
        x0, y0, x1, y1 = shape[0] + die[0], shape[1] + die[1], shape[2] + die[0], shape[3] + die[1]
        space = spacing_for(spacing_table, max(min(x1 - x0, y1 - y0), route_width))
        low = int((x0 - half - widest - first) // period)
        high = int((x1 + half + widest - first) // period) + 1
        for index in range(max(low, 0), high + 1):
            for _, x, bottom, top in by_track.get(index, ()):
                if x0 < x + half + space - 1e-6 and x1 > x - half - space + 1e-6 and y0 < top and y1 > bottom:
                    clashes.append((x, (x0, y0, x1, y1), space))
    for x, (x0, y0, x1, y1), space in clashes[:5]:
        failures.append(f"{layer} shape ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}) closes the reserved track at x = {x:.3f} um "
                        f"({half + space:.2f} um needed from its centre line)")
    if len(clashes) > 5:
        failures.append(f"{len(clashes)} crossings of a {layer} shape and a reserved route in all, on {len({x for x, _, _ in clashes})} tracks")

    length = sum(top - bottom for _, _, bottom, top in routes)
    tracks = len(by_track)
    for failure in failures:
        print(f"FAIL {failure}")
    summary = (f"{tracks} reserved {layer} tracks from x = {first:.3f} um every {period:.3f} um, {len(routes)} routes "
               f"of {route_width} um ({length / 1000:.1f} mm) outside {len(macros)} macros, {len(shapes)} {layer} shapes")
    pin_summary = ", ".join(f"{count} {side} {layer}" for (side, layer), count in sorted(faces.items()))
    if failures:
        print(f"check_abstract: FAIL, {summary}; pin shapes {pin_summary}")
        sys.exit(1)
    print(f"PASS {len(written)} signal pins as built: {pin_summary}")
    print(f"PASS every reserved track is open: {summary}")


if __name__ == "__main__":
    main()
