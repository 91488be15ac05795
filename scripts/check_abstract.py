"""Holds the abstract to the final layout and the pin order to the integration notes.

check_abstract.py LEF DEF GDS PINS LAYERMAP
"""
import re
import sys
from pathlib import Path

import klayout.db as db

GDS_METALS = {f"M{index}": number for index, number in
              zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
GDS_PIN_DATATYPE = 251
GDS_LABEL_DATATYPE = 2
GDS_OUTLINE = (235, 0)
GDS_BOUNDARY = (100, 0)
TRACK_PITCH = {"M4": 0.048, "M5": 0.048}
DBU = 0.001

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def box(x0, y0, x1, y1):
    """A box in database units of 1 nm from micron coordinates."""
    return db.Box(round(min(x0, x1) / DBU), round(min(y0, y1) / DBU),
                  round(max(x0, x1) / DBU), round(max(y0, y1) / DBU))


# Abstract
def read_lef(path):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": {}}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = box(*map(float, words[1:5]))
            if in_obstruction:
                macro["obstructions"].setdefault(layer, db.Region()).insert(shape)
            elif pin is not None:
                pin["shapes"].setdefault(layer, db.Region()).insert(shape)
        elif words[0] in ("POLYGON", "PATH"):
            fail(f"the abstract has a {words[0]} shape, which this check does not read: {line.strip()}")
    return macro


# Final layout
def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA (.*);", text, re.M).group(1)
    points = [db.Point(round(int(x) / units / DBU), round(int(y) / units / DBU))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        outline = db.Polygon(db.Box(points[0], points[1]))
    else:
        outline = db.Polygon(points)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pin = {"name": name, "direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "shapes": {}, "places": []}
        # Each port lists its layers, then its placement
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                fail(f"pin {name} of the DEF has a port without a placement")
                continue
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            pin["places"].append((origin_x / units, origin_y / units))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [orient(int(x0), int(y0), orientation), orient(int(x1), int(y1), orientation)]
                xs = [(origin_x + x) / units for x, _ in corners]
                ys = [(origin_y + y) / units for _, y in corners]
                pin["shapes"].setdefault(layer, db.Region()).insert(box(xs[0], ys[0], xs[1], ys[1]))
        pins[name] = pin
    # Nets that join a pin and nothing else
    unwired = {name.replace("\\", "") for name in
               re.findall(r"^\s*- (\S+) \( PIN \S+ \) \+ USE SIGNAL ;", text, re.M)}
    return outline, pins, unwired


def read_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    scale = layout.dbu / DBU

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index)).transformed(db.ICplxTrans(scale))

    # The flow's merge draws the die on its own layer, and a GDS held to the kit's layers
    # draws it on the kit's boundary layer, in the top cell alone.
    outline = region(*GDS_OUTLINE)
    outline_key = GDS_OUTLINE
    if outline.is_empty():
        index = layout.find_layer(*GDS_BOUNDARY)
        if index is not None:
            outline = db.Region(top.shapes(index)).transformed(db.ICplxTrans(scale))
            outline_key = GDS_BOUNDARY
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}

    def in_box(limits):
        """Layers with a shape of the layout, cells included, inside the box."""
        found = []
        area = db.Region(limits).transformed(db.ICplxTrans(DBU / layout.dbu))
        for key, index in sorted(layers.items()):
            if key == outline_key:
                continue
            shapes = db.Region(top.begin_shapes_rec_overlapping(index, area.bbox()))
            if not (shapes & area).is_empty():
                found.append(f"{key[0]}/{key[1]}")
        return found

    pins = {}
    labels = {}
    drawn = {}
    for metal, number in GDS_METALS.items():
        shapes = region(number, GDS_PIN_DATATYPE)
        if not shapes.is_empty():
            pins[metal] = shapes
            drawn[metal] = region(number, 0)
        index = layout.find_layer(number, GDS_LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text.trans.disp * scale
                    labels.setdefault(metal, []).append((shape.text.string, db.Point(round(point.x), round(point.y))))
    return top.name, outline, pins, labels, drawn, in_box


def read_layermap(path):
    layers = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
            layers.add((int(words[2]), int(words[3])))
    if not layers:
        fail(f"no layers in {path}")
    return layers


# Comparisons
def same(first, second):
    return (first ^ second).is_empty()


def describe(region):
    return " ".join(str(item) for item in list(region.each_merged())[:3])


def check_layout(lef, outline, def_pins, unwired, gds, kit_layers):
    gds_name, gds_outline, gds_pins, gds_labels, gds_drawn, gds_in_box = gds
    l_shape = db.Region(outline)
    bounds = outline.bbox()
    notch = db.Region(bounds) - l_shape

    # Outline
    if gds_name != "jilin_irx":
        fail(f"the GDS top cell is {gds_name}, not jilin_irx")
    size = lef["size"]
    if size is None or box(0, 0, *size) != bounds or lef["origin"] != (0.0, 0.0):
        fail(f"the abstract's size {size} and origin {lef['origin']} are not the die's {bounds}")
    if not same(gds_outline, l_shape):
        fail(f"the GDS outline differs from the DEF's die area: {describe(gds_outline ^ l_shape)}")
    if notch.is_empty():
        fail("the die has no notch")
    # The GDS merge also streams the DEF's placement blockages, on a layer outside the kit.
    for limits in notch.each():
        for layer in gds_in_box(limits.bbox()):
            if tuple(int(number) for number in layer.split("/")) in kit_layers:
                fail(f"the GDS has shapes on {layer} in the notch")
            else:
                print(f"note: layer {layer}, which is not in the kit's layer map, has a shape in the notch")

    # Obstructions
    # Every metal up to the supply pins covers the L exactly, and nothing above it is blocked.
    supply_metals = {layer for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["shapes"]}
    top_metal = max((int(layer[1:]) for layer in supply_metals if re.fullmatch(r"M\d", layer)), default=0)
    if top_metal == 0:
        fail("the abstract has no supply pin on a metal")
    for layer, shapes in sorted(lef["obstructions"].items()):
        if not (shapes & notch).is_empty():
            fail(f"the abstract obstructs the notch on {layer}: {describe(shapes & notch)}")
        metal = re.fullmatch(r"M(\d)", layer)
        if metal and int(metal.group(1)) > top_metal:
            fail(f"the abstract obstructs {layer}, above the supply pins on M{top_metal}")
    for index in range(1, top_metal + 1):
        layer = f"M{index}"
        shapes = lef["obstructions"].get(layer, db.Region())
        if not same(shapes, l_shape):
            fail(f"the obstruction on {layer} is not the L: {describe(shapes ^ l_shape) or 'none'}")
    for layer in ("M9", "Pad"):
        if layer in lef["obstructions"]:
            fail(f"{layer} is obstructed, but it must stay open for the chip's grid")

    # Pins of the abstract against the DEF
    if set(lef["pins"]) != set(def_pins):
        fail(f"pins only in the abstract: {sorted(set(lef['pins']) - set(def_pins))[:8]}, "
             f"only in the DEF: {sorted(set(def_pins) - set(lef['pins']))[:8]}")
    for name in sorted(set(lef["pins"]) & set(def_pins)):
        lef_pin, def_pin = lef["pins"][name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            fail(f"pin {name} is {lef_pin['direction']} {lef_pin['use']} in the abstract and "
                 f"{def_pin['direction']} {def_pin['use']} in the DEF")
        if set(lef_pin["shapes"]) != set(def_pin["shapes"]):
            fail(f"pin {name} is on {sorted(lef_pin['shapes'])} in the abstract and on {sorted(def_pin['shapes'])} in the DEF")
        for layer in sorted(set(lef_pin["shapes"]) & set(def_pin["shapes"])):
            if not same(lef_pin["shapes"][layer], def_pin["shapes"][layer]):
                fail(f"pin {name} on {layer} differs: abstract {describe(lef_pin['shapes'][layer])}, "
                     f"DEF {describe(def_pin['shapes'][layer])}")
        for layer, shapes in lef_pin["shapes"].items():
            if not (shapes & notch).is_empty():
                fail(f"pin {name} reaches into the notch on {layer}")
            if not (shapes - l_shape).is_empty():
                fail(f"pin {name} leaves the L on {layer}")

    # Pins of the abstract against the GDS, layer by layer and by label
    bare_pins = []
    lef_by_layer = {}
    for pin in lef["pins"].values():
        for layer, shapes in pin["shapes"].items():
            lef_by_layer.setdefault(layer, db.Region()).insert(shapes)
    for layer in sorted(set(lef_by_layer) | set(gds_pins)):
        ours = lef_by_layer.get(layer, db.Region())
        theirs = gds_pins.get(layer, db.Region())
        if not same(ours, theirs):
            fail(f"pin shapes on {layer} differ between the abstract and the GDS: {describe(ours ^ theirs)}")
        # An unread input has no wire inside the block, so its pin shape stands alone.
        bare = theirs - gds_drawn.get(layer, db.Region())
        for name, pin in lef["pins"].items():
            if layer in pin["shapes"] and not (pin["shapes"][layer] & bare).is_empty():
                if name in unwired:
                    bare_pins.append(name)
                else:
                    fail(f"GDS pin {name} on {layer} has no drawn metal under it")
    if bare_pins:
        print(f"note: pins without a wire inside the block, whose GDS pin shape stands alone: {' '.join(sorted(bare_pins))}")
    labelled = set()
    for layer, labels in gds_labels.items():
        for text, point in labels:
            pin = lef["pins"].get(text)
            probe = db.Region(db.Box(point, point).enlarged(1, 1))
            if pin is None or layer not in pin["shapes"] or (probe & pin["shapes"][layer]).is_empty():
                fail(f"GDS label {text} on {layer} at {point} is not on that pin of the abstract")
            labelled.add(text)
    for name in sorted(set(lef["pins"]) - labelled):
        fail(f"pin {name} has no label in the GDS")


# Pin order of doc/integration.rst
# (edge, layer, pins, first distance, step) with distances from the corner where the
# edge starts; a step of None means spread evenly up to the end given.
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def stated_order(notch_x, notch_y, width, height):
    ahb = (["hclk", "ahb_hresetn", "ahb_hsel", "ahb_hwrite", "ahb_hready"] + bus("ahb_htrans", 2)
           + bus("ahb_hsize", 3) + bus("ahb_haddr", 15) + bus("ahb_hwdata", 32)
           + ["ahb_hreadyout", "ahb_hresp"] + bus("ahb_hrdata", 32))
    return [
        # edge, layer, pins, origin, direction, first, step, end
        ("notch north", "M5", ["clk", "rst_n"], (notch_x, notch_y), (-1, 0), 1.5, 1.5, None),
        ("notch north", "M5", ["afe_valid", "afe_first", "afe_short"] + bus("afe_data0", 12),
         (notch_x, notch_y), (-1, 0), 5.0, 1.0, None),
        ("notch east", "M4", bus("afe_data1", 12), (notch_x, notch_y), (0, -1), 2.0, 1.0, None),
        ("east", "M4", ["bin_ready", "bin_valid"] + bus("bin_data", 64), (width, 0.0), (0, 1),
         height / 2 - 32.5, 1.0, None),
        ("north", "M5", ["scan_en", "scan_mode"] + bus("scan_in", 8) + bus("scan_out", 8),
         (0.0, height), (1, 0), 3.0, 1.0, None),
        ("north", "M5", ahb, (0.0, height), (1, 0), 24.0, None, notch_x),
    ]


def check_pin_order(path, outline, def_pins):
    bounds = outline.bbox()
    xs = sorted({point.x * DBU for point in outline.each_point_hull()})
    ys = sorted({point.y * DBU for point in outline.each_point_hull()})
    if len(xs) != 3 or len(ys) != 3:
        fail("the die is not an L, so the pin order cannot be checked")
        return
    left, notch_x, width = xs
    bottom, notch_y, height = ys

    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("edge"):
        fail(f"{path} has no header line")
        return
    for line in lines[1:]:
        match = re.match(r"^(.+?)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
        if not match:
            fail(f"unparsed line of {path}: {line}")
            continue
        edge, order, name, direction, layer, x, y = match.groups()
        if name in rows:
            fail(f"pin {name} stands twice in {path}")
        rows[name] = {"edge": edge, "order": int(order), "direction": direction, "layer": layer,
                      "x": float(x), "y": float(y)}

    # The file against the DEF
    signal_pins = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(rows) != signal_pins:
        fail(f"the pin file and the DEF differ: only in the file {sorted(set(rows) - signal_pins)[:8]}, "
             f"only in the DEF {sorted(signal_pins - set(rows))[:8]}")
    for name in sorted(set(rows) & signal_pins):
        row, pin = rows[name], def_pins[name]
        centre = pin["shapes"].get(row["layer"], db.Region()).bbox().center()
        if row["layer"] not in pin["shapes"] or abs(centre.x * DBU - row["x"]) > 0.0015 \
                or abs(centre.y * DBU - row["y"]) > 0.0015:
            fail(f"pin {name} of the pin file is not where the DEF has it ({row['layer']} {row['x']} {row['y']})")

    # Order numbers follow the clockwise walk of each edge
    by_edge = {}
    for name, row in rows.items():
        by_edge.setdefault(row["edge"], []).append((row["order"], name))
    walk = {"north": lambda r: r["x"], "east": lambda r: -r["y"], "south": lambda r: -r["x"],
            "notch east": lambda r: r["y"], "notch north": lambda r: -r["x"], "west": lambda r: r["y"]}
    for edge, members in by_edge.items():
        if edge not in walk:
            fail(f"pins on an unknown edge '{edge}': {[name for _, name in members][:4]}")
            continue
        numbered = [name for _, name in sorted(members)]
        walked = [name for name in sorted((name for _, name in members), key=lambda n: walk[edge](rows[n]))]
        if numbered != walked or sorted(order for order, _ in members) != list(range(len(members))):
            fail(f"the order numbers on the {edge} edge do not follow the edge")

    # Edges, layers and distances as the integration notes state them
    stated = set()
    for edge, layer, names, origin, step_direction, first, step, end in stated_order(notch_x, notch_y, width, height):
        tolerance = TRACK_PITCH[layer] / 2 + 0.0015
        distances = []
        for index, name in enumerate(names):
            stated.add(name)
            row = rows.get(name)
            if row is None:
                fail(f"pin {name} is missing from the pin file")
                continue
            if row["edge"] != edge or row["layer"] != layer:
                fail(f"pin {name} is on the {row['edge']} edge on {row['layer']}, not on the {edge} edge on {layer}")
                continue
            distance = ((row["x"] - origin[0]) * step_direction[0] + (row["y"] - origin[1]) * step_direction[1])
            distances.append(distance)
            if step is not None and abs(distance - (first + index * step)) > tolerance:
                fail(f"pin {name} stands {distance:.3f} um along the {edge} edge, not {first + index * step:.3f}")
        if step is None and len(distances) == len(names):
            gaps = [later - earlier for earlier, later in zip(distances, distances[1:])]
            if abs(distances[0] - first) > tolerance:
                fail(f"pin {names[0]} stands {distances[0]:.3f} um along the {edge} edge, not {first:.3f}")
            if min(gaps) <= 0 or max(gaps) - min(gaps) > 2 * tolerance:
                fail(f"pins {names[0]} to {names[-1]} are not spread evenly in order ({min(gaps):.3f} to {max(gaps):.3f} um apart)")
            if distances[-1] > end:
                fail(f"pin {names[-1]} stands at {distances[-1]:.3f} um, beyond {end:.3f}")
    for name in sorted(set(rows) - stated):
        fail(f"pin {name} is on the {rows[name]['edge']} edge, where the integration notes place no pin")
    return len(rows)


def main():
    if len(sys.argv) != 6:
        print("usage: check_abstract.py LEF DEF GDS PINS LAYERMAP")
        return 1
    paths = [Path(argument) for argument in sys.argv[1:]]
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL cannot read {path}")
            return 1
    lef_path, def_path, gds_path, pins_path, layermap_path = paths

    lef = read_lef(lef_path)
    outline, def_pins, unwired = read_def(def_path)
    gds = read_gds(gds_path)
    check_layout(lef, outline, def_pins, unwired, gds, read_layermap(layermap_path))
    count = check_pin_order(pins_path, outline, def_pins)

    if failures:
        print(f"check_abstract: {len(failures)} failures")
        return 1
    bounds = outline.bbox()
    supply = sum(len(list(pin["shapes"].get("M8", db.Region()).each())) for pin in def_pins.values()
                 if pin["use"] in ("POWER", "GROUND"))
    print(f"check_abstract: outline {bounds.width() * DBU:.3f} x {bounds.height() * DBU:.3f} um with its notch, "
          f"{len(def_pins)} pins ({supply} supply shapes) equal in the abstract, the DEF and the GDS, "
          f"{count} signal pins in the stated order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
