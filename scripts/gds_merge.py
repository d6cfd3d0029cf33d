#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
VIA_PREFIX = "VIA_"
NAME_PROPERTY = 1
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Problems(list):
    def add(self, text):
        self.append(text)
        print(f"FAIL {text}", flush=True)


# LAYER MAP

def layer_map_entries(lyt_path):
    """{LEF layer.purpose: (layer, datatype)} from the LEF/DEF reader options of a KLayout technology file."""
    text = ElementTree.parse(lyt_path).getroot().findtext("reader-options/lefdef/layer-map") or ""
    return {name.strip(): (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'([^':]+):\s*(\d+)/(\d+)'", text)}


def fill_layers(magic_tech):
    """{metal: (layer, datatype)} of the kit's metal fill, from the GDS input rules of its Magic technology."""
    found = {}
    for name, layer, datatype in re.findall(r"^\s*calma\s+(LI|MET\d)FILL\s+(\d+)\s+(\d+)\s*$", open(magic_tech).read(), re.M):
        found["li1" if name == "LI" else "met" + name[3:]] = (int(layer), int(datatype))
    return found


# LEF

def lef_facts(paths):
    """Layer types, cuts of the fixed vias and macro frames (size and origin, in um)."""
    layer_types, via_cuts, frames = {}, {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
            layer_types[name] = kind.group(1) if kind else "OTHER"
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            cuts, layer = collections.Counter(), None
            for word, value in re.findall(r"\b(LAYER|RECT|POLYGON)\b\s*(\S*)", body):
                if word == "LAYER":
                    layer = value
                elif layer_types.get(layer) == "CUT":
                    cuts[layer] += 1
            via_cuts[name] = cuts
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
            if size:
                frames[name] = (float(size.group(1)), float(size.group(2)), *(map(float, origin.groups()) if origin else (0.0, 0.0)))
    return layer_types, via_cuts, frames


# DEF

def def_sections(path):
    text = open(path).read()
    sections = {"HEADER": text[: text.find("\nCOMPONENTS")]}
    for name, body in re.findall(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|FILLS)\s+\d+\s*;(.*?)^END\s+\1\s*$", text, re.M | re.S):
        sections[name] = body
    return sections


def def_fills(body):
    """{layer: [box]} of the metal fill, in DEF units."""
    fills = collections.defaultdict(list)
    for layer, rest in re.findall(r"^\s*-\s+LAYER\s+(\S+)(.*?);", body, re.M | re.S):
        for corners in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            left, bottom, right, top = map(int, corners)
            fills[layer].append((min(left, right), min(bottom, top), max(left, right), max(bottom, top)))
    return fills


def def_via_cuts(body, layer_types, problems):
    """{via: {cut layer: cuts}} of the vias that the DEF defines itself."""
    vias = {}
    for name, rest in re.findall(r"^\s*-\s+(\S+)(.*?);", body, re.M | re.S):
        if "+ PATTERN" in rest:
            problems.add(f"via {name} has a cut pattern, which this count does not follow")
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", rest)
        if rule:
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", rest)
            vias[name] = {rule.group(2): int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1}
        else:
            vias[name] = collections.Counter(layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", rest)
                                             if layer_types.get(layer) == "CUT")
    return vias


def def_components(body):
    """{instance: (master, x, y, orientation)} in DEF units; an unplaced one has x None."""
    found = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", body, re.M | re.S):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        # The reader drops the escapes of bus brackets from instance names.
        found[name.replace("\\", "")] = (master, int(place.group(1)), int(place.group(2)), place.group(3)) if place else (master, None, None, None)
    return found


def def_routing(body, wires, patches, vias):
    """Add wire centre lines {layer: [(x1, y1, x2, y2)]}, patches {layer: [box]} and via points {via: [(x, y)]}."""
    tokens = body.split()
    at, count = 0, len(tokens)
    layer = point = last_via = None
    jump = False
    while at < count:
        word = tokens[at]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") or (word == "SHIELD" and tokens[at - 1] == "+"):
            at += 2 if word == "SHIELD" else 1
            layer, point, jump = tokens[at], None, False
            at += 1
            if at < count and re.fullmatch(r"-?\d+", tokens[at]):
                at += 1
        elif layer is None:
            at += 1
        elif word == "(":
            end = tokens.index(")", at)
            x = point[0] if tokens[at + 1] == "*" else int(tokens[at + 1])
            y = point[1] if tokens[at + 2] == "*" else int(tokens[at + 2])
            if point is not None and not jump and (x, y) != point:
                wires[layer].append((*point, x, y))
            point, jump, at = (x, y), False, end + 1
        elif word == "VIRTUAL":
            jump, at = True, at + 1
        elif word == "RECT":
            left, bottom, right, top = (int(value) for value in tokens[at + 2:at + 6])
            patches[layer].append((point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            at += 7
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        elif word == "DO":
            columns, rows, step_x, step_y = (int(tokens[at + index]) for index in (1, 3, 5, 6))
            x, y = vias[last_via].pop()
            vias[last_via] += [(x + column * step_x, y + row * step_y) for column in range(columns) for row in range(rows)]
            at += 7
        elif word == "+":
            if tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
                at += 3
            else:
                layer, at = None, at + 1
        elif word == ";":
            layer, at = None, at + 1
        elif word in ORIENTATIONS or word == "TAPER":
            at += 1
        else:
            vias[word].append(point)
            last_via, at = word, at + 1


# CHECKS ON A LAYOUT

def loose_shapes(layout, top, layer, cells):
    """Shapes of layer in top and its via cells, leaving out the placed cells."""
    shapes = db.RecursiveShapeIterator(layout, top, layer)
    shapes.unselect_cells(cells)
    return shapes


def check_layout(layout, facts, problems, stage):
    """Hold the layout to the DEF (cells and their places, pins, wires, vias and cuts) and count what it holds."""
    counts = {}
    name = facts["top"]
    if not layout.has_cell(name):
        problems.add(f"{stage}: no cell {name}")
        return counts
    top = layout.cell(name)
    others = [cell.name for cell in layout.top_cells() if cell.name != name]
    if others:
        problems.add(f"{stage}: top cells besides {name}: {', '.join(others[:5])}")
    if round(facts["units"] * layout.dbu, 9) != 1.0:
        problems.add(f"{stage}: a database unit of {layout.dbu} um against the DEF's {facts['units']} per um")
        return counts
    blank = sorted(master for master in facts["masters"]
                   if not layout.has_cell(master) or layout.cell(master).is_ghost_cell() or layout.cell(master).bbox().empty())
    if blank:
        problems.add(f"{stage}: cells without a layout: {', '.join(blank[:10])}")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        problems.add(f"{stage}: ghost cells: {', '.join(ghosts[:10])}")
    masters = [layout.cell(master).cell_index() for master in facts["masters"] if layout.has_cell(master)]

    # Cells and places
    placed, named, away = collections.Counter(), 0, []
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith(VIA_PREFIX):
            continue
        placed[master] += instance.size()
        wanted = facts["components"].get(instance.property(NAME_PROPERTY))
        if wanted is None or wanted[0] != master:
            continue
        named += 1
        width, height, origin_x, origin_y = (round(value * facts["units"]) for value in facts["frames"][master])
        frame = db.Box(-origin_x, -origin_y, width - origin_x, height - origin_y).transformed(instance.trans)
        if (frame.left, frame.bottom) != wanted[1:3]:
            away.append(f"{instance.property(NAME_PROPERTY)} ({master}) at ({frame.left}, {frame.bottom}), "
                        f"placed at ({wanted[1]}, {wanted[2]}) {wanted[3]}")
    for master, number in sorted(facts["masters"].items()):
        if placed[master] != number:
            problems.add(f"{stage}: {placed[master]} instances of {master} against {number} in the DEF")
    for master in sorted(set(placed) - set(facts["masters"])):
        problems.add(f"{stage}: {placed[master]} instances of {master}, which the DEF does not place")
    if named != len(facts["components"]):
        problems.add(f"{stage}: {named} of {len(facts['components'])} instances carry their DEF name and master")
    if away:
        problems.add(f"{stage}: {len(away)} instances away from their DEF place, such as {away[0]}")
    counts["instances"] = sum(placed.values())

    # Pins
    labelled = set()
    for metal, (number, _) in facts["metals"].items():
        pins = db.Region(top.shapes(layout.layer(number, PIN_DATATYPE)))
        drawn = db.Region(top.shapes(layout.layer(number, DRAWING_DATATYPE)))
        if not (pins - drawn).is_empty():
            problems.add(f"{stage}: {(pins - drawn).count()} {metal} pin shapes have no drawn metal")
        for shape in top.shapes(layout.layer(number, facts["label_datatype"])).each(db.Shapes.STexts):
            spot = db.Region(db.Box(shape.text.x - 1, shape.text.y - 1, shape.text.x + 1, shape.text.y + 1))
            if pins.interacting(spot).is_empty():
                problems.add(f"{stage}: the label {shape.text.string} on {metal} is on no pin shape")
            labelled.add(shape.text.string)
    unlabelled = sorted(set(facts["pins"]) - labelled)
    if unlabelled:
        problems.add(f"{stage}: {len(unlabelled)} DEF pins have no label, such as {', '.join(unlabelled[:5])}")
    counts["pin labels"] = len(set(facts["pins"]) & labelled)

    # Wires and patches
    pieces = 0
    for metal, segments in sorted(facts["wires"].items()):
        if metal not in facts["metals"]:
            problems.add(f"{stage}: the DEF has wires on {metal}, which has no drawing layer")
            continue
        region = db.Region(loose_shapes(layout, top, layout.layer(*facts["metals"][metal]), masters))
        lost = db.Edges([db.Edge(*segment) for segment in segments]) - region
        if not lost.is_empty():
            first = next(iter(lost.each()))
            problems.add(f"{stage}: {lost.count()} of {len(segments)} {metal} wire pieces lost, one at "
                         f"({first.p1.x * layout.dbu:.3f}, {first.p1.y * layout.dbu:.3f})")
        pieces += len(segments) - lost.count()
        patches = db.Region([db.Box(*box) for box in facts["patches"].get(metal, [])])
        if not patches.not_inside(region).is_empty():
            problems.add(f"{stage}: {patches.not_inside(region).count()} {metal} patches lost")
    counts["wire pieces"] = pieces

    # Metal fill
    fill_shapes = 0
    for metal, boxes in sorted(facts["fills"].items()):
        if metal not in facts["fill_layers"]:
            problems.add(f"{stage}: the DEF has fill on {metal}, which has no fill layer")
            continue
        region = db.Region(top.shapes(layout.layer(*facts["fill_layers"][metal])))
        lost = db.Region([db.Box(*box) for box in boxes]).not_inside(region)
        if not lost.is_empty():
            problems.add(f"{stage}: {lost.count()} of {len(boxes)} {metal} fill shapes lost")
        fill_shapes += len(boxes) - lost.count()
    if facts["fills"]:
        counts["fill shapes"] = fill_shapes

    # Vias and cuts
    found = collections.defaultdict(collections.Counter)
    for instance in top.each_inst():
        if instance.cell.name.startswith(VIA_PREFIX):
            for trans in instance.cell_inst.each_trans():
                found[instance.cell.name[len(VIA_PREFIX):]][(trans.disp.x, trans.disp.y)] += 1
    wanted_cuts = collections.Counter()
    for via, points in sorted(facts["vias"].items()):
        cuts = facts["via_cuts"].get(via)
        if not cuts:
            problems.add(f"{stage}: the DEF places {len(points)} vias {via}, which no LEF or DEF defines with cuts")
            continue
        for layer, number in cuts.items():
            wanted_cuts[layer] += number * len(points)
        lost = collections.Counter(points) - found.get(via, collections.Counter())
        if lost:
            x, y = next(iter(lost))
            problems.add(f"{stage}: {sum(lost.values())} of {len(points)} vias {via} lost, one at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f})")
    for via in sorted(set(found) - set(facts["vias"])):
        problems.add(f"{stage}: {sum(found[via].values())} vias {via}, which the DEF does not place")
    counts["vias"] = sum(sum(places.values()) for places in found.values())
    for layer, number in sorted(wanted_cuts.items()):
        if layer not in facts["cut_layers"]:
            problems.add(f"{stage}: the cut layer {layer} has no drawing layer")
            continue
        drawn = sum(1 for _ in loose_shapes(layout, top, layout.layer(*facts["cut_layers"][layer]), masters).each())
        if drawn != number:
            problems.add(f"{stage}: {drawn} cuts on {layer} against {number} in the DEF's vias")
        counts[f"{layer} cuts"] = drawn
    return counts


def main():
    flow_home, pdk_root = os.environ.get("FLOW_HOME", ""), os.environ.get("PDK_ROOT", "")
    sram = "sky130_sram_2kbyte_1rw1r_32x512_8"
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", default="build/flow/barbtail_dir.final.def")
    parser.add_argument("--out", default="build/flow/barbtail_dir.gds")
    parser.add_argument("--top", default="barbtail_dir")
    parser.add_argument("--lef", action="append", help="the technology LEF first, then those of the cells and macros")
    parser.add_argument("--gds", action="append", help="layouts of the cells and macros")
    parser.add_argument("--lyt", default=f"{flow_home}/platforms/sky130hd/sky130hd.lyt")
    parser.add_argument("--magic-tech", default=f"{pdk_root}/sky130A/libs.tech/magic/sky130A.tech")
    args = parser.parse_args()
    lefs = args.lef or [f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
                        f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef", f"build/kit/{sram}.lef"]
    gds_files = args.gds or [f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds",
                             f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/gds/{sram}.gds"]
    for path in [args.def_file, args.lyt, args.magic_tech, *lefs, *gds_files]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: no file {path}")
    started = time.time()
    problems = Problems()

    # LAYER MAP
    # The platform's map has no metal fill, so the fill layers come from the kit's own GDS rules.
    layer_types, via_cuts, frames = lef_facts(lefs)
    metals = [name for name, kind in layer_types.items() if kind == "ROUTING"]
    cut_layers = [name for name, kind in layer_types.items() if kind == "CUT"]
    entries = layer_map_entries(args.lyt)
    fills = fill_layers(args.magic_tech)
    for metal in metals:
        if metal in fills:
            entries[f"{metal}.FILL"] = fills[metal]
        else:
            problems.add(f"no fill layer for {metal} in {args.magic_tech}")
    wanted = [f"{metal}.{purpose}" for metal in metals for purpose in ("drawing", "pin", "label")]
    wanted += [f"{cut}.drawing" for cut in cut_layers]
    unmapped = [name for name in wanted if name not in entries]
    if unmapped:
        problems.add(f"layers missing from the map of {args.lyt}: {', '.join(unmapped)}")
    label_datatypes = {entries[f"{metal}.label"][1] for metal in metals if f"{metal}.label" in entries}
    cut_datatypes = {entries[f"{cut}.drawing"][1] for cut in cut_layers if f"{cut}.drawing" in entries}
    if len(label_datatypes) != 1 or len(cut_datatypes) != 1:
        problems.add(f"the map gives labels datatypes {sorted(label_datatypes)} and cuts {sorted(cut_datatypes)}, not one each")
    layer_map = db.LayerMap()
    for index, (name, (layer, datatype)) in enumerate(sorted(entries.items())):
        layer_map.map(db.LayerInfo(name), index, db.LayerInfo(layer, datatype))

    # DEF CONTENT
    sections = def_sections(args.def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", sections["HEADER"], re.M)
    design = re.search(r"^DESIGN\s+(\S+)", sections["HEADER"], re.M)
    if not units or not design or "COMPONENTS" not in sections:
        sys.exit(f"gds_merge: {args.def_file} has no DESIGN, UNITS or COMPONENTS")
    if design.group(1) != args.top:
        problems.add(f"the DEF's design is {design.group(1)}, not {args.top}")
    components = def_components(sections["COMPONENTS"])
    unplaced = [name for name, (_, x, _, _) in components.items() if x is None]
    if unplaced:
        problems.add(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    masters = collections.Counter(master for master, _, _, _ in components.values())
    no_lef = sorted(set(masters) - set(frames))
    if no_lef:
        problems.add(f"masters without a LEF macro: {', '.join(no_lef)}")
    via_cuts.update(def_via_cuts(sections.get("VIAS", ""), layer_types, problems))
    wires, patches, vias = collections.defaultdict(list), collections.defaultdict(list), collections.defaultdict(list)
    for section in ("SPECIALNETS", "NETS"):
        def_routing(sections.get(section, ""), wires, patches, vias)
    pins = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", sections.get("PINS", ""), re.M)
    used = set(wires) | set(patches) | set(re.findall(r"LAYER\s+(\S+)", sections.get("PINS", "") + sections.get("FILLS", "")))
    used.update(layer for via in vias for layer in via_cuts.get(via, {}))
    strangers = sorted(layer for layer in used if layer not in layer_types)
    if strangers:
        problems.add(f"the DEF uses layers that no LEF defines: {', '.join(strangers)}")
    facts = {
        "top": args.top, "units": int(units.group(1)), "components": components, "masters": masters, "frames": frames,
        "pins": pins, "wires": wires, "patches": patches, "vias": vias, "via_cuts": via_cuts,
        "label_datatype": min(label_datatypes, default=5),
        "metals": {metal: entries[f"{metal}.drawing"] for metal in metals if f"{metal}.drawing" in entries},
        "cut_layers": {cut: entries[f"{cut}.drawing"] for cut in cut_layers if f"{cut}.drawing" in entries},
        "fills": def_fills(sections.get("FILLS", "")), "fill_layers": fills,
    }
    print(f"DEF: {len(components)} components of {len(masters)} masters, {len(pins)} pins, "
          f"{sum(map(len, wires.values()))} wire pieces, {sum(map(len, vias.values()))} vias, "
          f"{sum(map(len, facts['fills'].values()))} fill shapes", flush=True)

    # READ THE DEF
    # Every cell comes in as an empty ghost cell and is filled from the kit's GDS below, so that no
    # LEF shape stands in for a layout. The LEF files go in by absolute path and none is looked for
    # beside the DEF, where the reader would drop the vias it can't resolve with a warning only.
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map
    config.create_other_layers = False
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.macro_resolution_mode = 2
    config.dbu = 1.0 / facts["units"]
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "prBoundary.boundary"
    config.produce_net_names = False
    config.produce_pin_names = False
    config.produce_inst_names = True
    config.inst_property_name = NAME_PROPERTY
    config.routing_suffix, config.routing_datatype = ".drawing", DRAWING_DATATYPE
    config.special_routing_suffix, config.special_routing_datatype = ".drawing", DRAWING_DATATYPE
    config.via_geometry_suffix, config.via_geometry_datatype = ".drawing", min(cut_datatypes, default=44)
    config.pins_suffix, config.pins_datatype = ".pin", PIN_DATATYPE
    config.labels_suffix, config.labels_datatype = ".label", facts["label_datatype"]
    config.fills_suffix = ".FILL"
    config.via_cellname_prefix = VIA_PREFIX
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds_merge: the DEF read into no cell {args.top}")
    top = layout.cell(args.top)
    print(f"read the DEF in {time.time() - started:.0f} s", flush=True)

    # CELL LAYOUTS
    kits = []
    for path in gds_files:
        kit = db.Layout()
        kit.read(path)
        if abs(kit.dbu - layout.dbu) > 1e-12:
            problems.add(f"{path} has a database unit of {kit.dbu} um, the DEF {layout.dbu}")
        kits.append(kit)
    for master in sorted(masters):
        source = next((kit.cell(master) for kit in kits if kit.has_cell(master)), None)
        if source is None or source.bbox().empty():
            problems.add(f"no layout for {master} in {', '.join(gds_files)}")
        elif layout.has_cell(master):
            cell = layout.cell(master)
            cell.clear()
            cell.copy_tree(source)
            cell.ghost_cell = False

    # Metal fill comes in as a cell of its own, which goes into the top cell as loose shapes.
    fill_indexes = {layout.find_layer(*layer) for layer in fills.values()} - {None}
    for instance in list(top.each_inst()):
        used = {index for index in layout.layer_indexes() if not instance.cell.bbox(index).empty()}
        if instance.cell.name not in masters and used and used <= fill_indexes:
            instance.flatten()
    for cell in [cell for cell in layout.top_cells() if cell.name != args.top]:
        cell.prune_cell()

    # PINS AS METAL
    # Pin shapes are drawn on the metal's drawing datatype too. The DRC deck reads no pin datatype,
    # and the chip's router can stop its wires short of a shape that is only a pin.
    for number, _ in facts["metals"].values():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is not None:
            top.shapes(layout.layer(number, DRAWING_DATATYPE)).insert(db.Region(top.shapes(pin_layer)))

    # CHECK AND WRITE
    nameless = [str(layout.get_info(index)) for index in layout.layer_indexes() if layout.get_info(index).layer < 0]
    if nameless:
        problems.add(f"layers without a GDS number: {', '.join(nameless)}")
    merged = check_layout(layout, facts, problems, "merged")
    if problems:
        sys.exit(f"gds_merge: {len(problems)} problems, no GDS written")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".partial"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    top.write(partial, save)

    # READ BACK
    streamed = db.Layout()
    streamed.read(partial)
    written = check_layout(streamed, facts, problems, "written")
    if written != merged:
        problems.add(f"the file holds {written}, the merged layout {merged}")
    if problems:
        sys.exit(f"gds_merge: {len(problems)} problems, {partial} kept to look at")
    os.replace(partial, args.out)
    print("GDS: " + ", ".join(f"{number} {name}" for name, number in written.items()))
    print(f"gds_merge: wrote {args.out} ({os.path.getsize(args.out) / 1e6:.1f} MB) in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
