"""Small floorplan picture of a placed or routed DEF: macros, cell density, pins and straps."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colours
BACKGROUND = "#ffffff"
DIE_EDGE = "#404040"
NOTCH_HATCH = "#c8c8c8"
STRAP = "#ececf4"
DENSITY = ["#f5f1e8", "#ede3cc", "#e3d3ae", "#d8c28f", "#cbb073"]
BUFFER_FILL = "#3f74aa"
TABLE_FILL = "#7b4c9c"
MACRO_EDGE = "#1c2c40"
LABEL_ON_MACRO = "#ffffff"
LABEL = "#202020"
HIGHLIGHT = "#c2185b"
PIN_GROUPS = [
    ("samples", re.compile(r"afe_"), "#d62728"),
    ("clk", re.compile(r"(clk|rst_n)$"), "#000000"),
    ("bins", re.compile(r"bin_"), "#1f9a3a"),
    ("AHB", re.compile(r"(hclk|ahb_)"), "#e07b00"),
    ("scan", re.compile(r"scan_"), "#0f8f99"),
]

# Sizes in um
TILE = 2.5
DENSITY_FULL = 0.7
PIN_SIZE = 4.0
MACRO_TEXT = 8.0
PIN_TEXT = 7.0
TEXT_BIAS = 0.03
GAP = 2.0
MARGIN = (3.0, 3.0, 14.0, 14.0)
CLUSTER_SIZE = 5.0
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--highlight", help="cell list of an ECO; its added cells are drawn in their own colour")
    parser.add_argument("--clusters", metavar="PREFIX",
                        help="cells named PREFIX<n>_.. form cluster n, drawn as a square at their centre")
    return parser.parse_args()


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(stream):
    """DEF statements of one section, each joined into one list of words."""
    words = []
    for line in stream:
        if line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_highlight(path):
    """Names of the cells that an ECO added, from its 'added NAME' lines."""
    try:
        with open(path) as lines:
            return {line.split()[1].replace("\\", "") for line in lines if line.startswith("added ")}
    except OSError as error:
        sys.exit(f"layout_picture: cannot read {path}: {error}")


def read_def(def_file):
    design = {"components": [], "pins": [], "straps": []}
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (left, bottom), (right, top) = points
                    points = [(left, bottom), (right, bottom), (right, top), (left, top)]
                design["die"] = points
            elif words[0] == "COMPONENTS":
                for statement in statements(stream):
                    if "PLACED" in statement or "FIXED" in statement:
                        key = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                        x, y = float(statement[key + 2]) / dbu, float(statement[key + 3]) / dbu
                        design["components"].append((statement[1], statement[2], x, y, statement[key + 5]))
            elif words[0] == "PINS":
                for statement in statements(stream):
                    if "POWER" in statement or "GROUND" in statement:
                        continue
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in statement:
                            key = statement.index(keyword)
                            x, y = float(statement[key + 2]) / dbu, float(statement[key + 3]) / dbu
                            design["pins"].append((statement[1], x, y))
            elif words[0] == "SPECIALNETS":
                for statement in statements(stream):
                    design["straps"].extend(read_straps(statement, dbu))
    if len(design.get("die", [])) < 4 or not design["components"] or not design["pins"]:
        sys.exit(f"layout_picture: no outline, components or pins in {def_file}")
    return design


def read_straps(statement, dbu):
    """Centre lines of the M7 and M8 stripes of a supply net."""
    straps = []
    text = " ".join(statement)
    pattern = r"(?:ROUTED|NEW) M[78] \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
    for x1, y1, x2, y2 in re.findall(pattern, text):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.append(db.DEdge(float(x1) / dbu, float(y1) / dbu, float(x2) / dbu, float(y2) / dbu))
    return straps


def placed_box(x, y, size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def macro_label(name, master):
    if "256x256" in master:
        port = re.search(r"u_port([01])", name)
        if port:
            return "CT" + port.group(1)
    bank = re.search(r"bank\D*([0-3])", name)
    macro = re.search(r"g_macro\W*([01])", name)
    if bank and macro:
        return "AB"[int(macro.group(1))] + bank.group(1)
    sys.exit(f"layout_picture: no bank or port in the macro name {name}")


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = len(self.styles) + 1
        layer = self.layout.layer(index, 0)
        self.styles.append((index, fill, frame or fill, pattern, width))
        return layer

    def add(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, layer, string, anchor, height, right=False, rotate=False, left_limit=None):
        """Text of the given cap height as polygons, centred or right-aligned at the anchor."""
        generator = db.TextGenerator.default_generator()
        cap = generator.text("A", self.layout.dbu, 1.0).bbox().height() * self.layout.dbu
        region = generator.text(string, self.layout.dbu, height / cap, False, height * TEXT_BIAS)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox().to_dtype(self.layout.dbu)
        reference = db.DPoint(box.right, box.center().y) if right else box.center()
        shift = anchor - reference
        if left_limit is not None:
            shift.x = max(shift.x, left_limit - box.left)
        self.top.shapes(layer).insert(region.moved(db.Vector(round(shift.x / self.layout.dbu),
                                                             round(shift.y / self.layout.dbu))))
        return box.moved(shift)

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # The view draws the last entry of its list on top
        for index, fill, frame, pattern, width_px in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{index}/0@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = width_px
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)


def main():
    options = arguments()
    sizes = read_sizes(options.lef)
    design = read_def(options.def_file)
    picture = Picture()

    # Layers, bottom first
    notch_layer = picture.layer(NOTCH_HATCH, BACKGROUND, pattern=9)
    strap_layer = picture.layer(STRAP)
    density_layers = [picture.layer(colour) for colour in DENSITY]
    highlight_layer = picture.layer(HIGHLIGHT)
    cluster_layer = picture.layer(HIGHLIGHT, MACRO_EDGE, width=1)
    die_layer = picture.layer(BACKGROUND, DIE_EDGE, pattern=1, width=2)
    buffer_layer = picture.layer(BUFFER_FILL, MACRO_EDGE, width=1)
    table_layer = picture.layer(TABLE_FILL, MACRO_EDGE, width=1)
    pin_layers = {name: picture.layer(colour) for name, _, colour in PIN_GROUPS}
    halo_layer = picture.layer(BACKGROUND)
    macro_text_layer = picture.layer(LABEL_ON_MACRO)
    text_layer = picture.layer(LABEL)
    pin_text_layers = {name: picture.layer(colour) for name, _, colour in PIN_GROUPS}

    # Outline and notch
    die = db.DPolygon([db.DPoint(x, y) for x, y in design["die"]])
    die_box = die.bbox()
    picture.add(die_layer, die)
    notch = db.Region(db.Box(die_box.to_itype(picture.layout.dbu))) - db.Region(die.to_itype(picture.layout.dbu))
    notch_box = notch.bbox().to_dtype(picture.layout.dbu)
    if notch.is_empty():
        sys.exit("layout_picture: the outline has no notch")
    picture.top.shapes(notch_layer).insert(notch)
    picture.text(text_layer, "AFE", notch_box.center() + db.DVector(0, PIN_TEXT), PIN_TEXT)
    picture.text(text_layer, "NOTCH", notch_box.center() - db.DVector(0, PIN_TEXT), PIN_TEXT)

    # Standard cell density
    # Cell area is summed per tile and averaged over the tile's neighbours, so that the map
    # shows regions rather than single rows.
    columns = int(die_box.width() // TILE) + 1
    rows = int(die_box.height() // TILE) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    highlighted = read_highlight(options.highlight) if options.highlight else set()
    marked = 0
    clusters = {}
    cluster_name = re.compile(re.escape(options.clusters) + r"(\d+)_") if options.clusters else None
    for name, master, x, y, orientation in design["components"]:
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master}")
        if "fakeram" in master:
            macros.append((name, master, placed_box(x, y, sizes[master], orientation)))
        elif not FILL_MASTERS.match(master):
            width, height = sizes[master]
            row = int((y + height / 2 - die_box.bottom) // TILE)
            column = int((x + width / 2 - die_box.left) // TILE)
            area[row][column] += width * height
            if name.replace("\\", "") in highlighted:
                picture.add(highlight_layer, db.DBox(x, y, x + width, y + height))
                marked += 1
            cluster = cluster_name.match(name) if cluster_name else None
            if cluster:
                clusters.setdefault(int(cluster.group(1)), []).append((x + width / 2, y + height / 2))
    if highlighted and marked != len(highlighted):
        sys.exit(f"layout_picture: {len(highlighted) - marked} cells of {options.highlight} are not in the DEF")
    for row in range(rows):
        for column in range(columns):
            if area[row][column] == 0.0:
                continue
            near = [area[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                    for c in range(max(0, column - 1), min(columns, column + 2))]
            share = sum(near) / len(near) / (TILE * TILE)
            level = min(len(DENSITY) - 1, int(share / DENSITY_FULL * len(DENSITY)))
            left = die_box.left + column * TILE
            bottom = die_box.bottom + row * TILE
            picture.add(density_layers[level], db.DBox(left, bottom, left + TILE, bottom + TILE))

    # Clusters, such as the spare cells, over the density map
    if cluster_name and not clusters:
        sys.exit(f"layout_picture: no cell named {options.clusters}<n>_ in the DEF")
    half_cluster = CLUSTER_SIZE / 2
    for cells in clusters.values():
        x = sum(point[0] for point in cells) / len(cells)
        y = sum(point[1] for point in cells) / len(cells)
        picture.add(cluster_layer, db.DBox(x - half_cluster, y - half_cluster, x + half_cluster, y + half_cluster))
    if clusters:
        print(f"layout_picture: {len(clusters)} clusters of {options.clusters}")

    # Supply straps
    # Straps are drawn as centre lines only, since the M8 pairs alone cover two thirds of the core.
    for strap in design["straps"]:
        picture.add(strap_layer, strap)

    # Macros
    if len(macros) != 10:
        sys.exit(f"layout_picture: found {len(macros)} macros, not ten")
    centre_x = []
    macro_rows = {}
    for name, master, box in macros:
        picture.add(table_layer if "256x256" in master else buffer_layer, box)
        picture.text(macro_text_layer, macro_label(name, master), box.center(), MACRO_TEXT)
        if "256x128" in master:
            centre_x += [box.left, box.right]
            macro_rows.setdefault(box.bottom < die_box.center().y, []).append(box)
    if len(macro_rows) != 2:
        sys.exit("layout_picture: the buffer macros do not form two rows")

    # Centre between the buffer rows
    centre_bottom = max(box.top for box in macro_rows[True])
    centre_top = min(box.bottom for box in macro_rows[False])
    centre = db.DPoint((min(centre_x) + max(centre_x)) / 2, (centre_bottom + centre_top) / 2)
    label = picture.text(text_layer, "CENTRE", centre, PIN_TEXT)
    picture.add(halo_layer, label.enlarged(db.DVector(GAP, GAP)))

    # Pins by group
    # A group on the north or east edge is named in the margin, a group on the notch's
    # edges inside the notch, right-aligned below its lowest pin.
    groups = {}
    for name, x, y in design["pins"]:
        for group, pattern, _ in PIN_GROUPS:
            if pattern.match(name):
                groups.setdefault(group, []).append(db.DPoint(x, y))
                break
        else:
            sys.exit(f"layout_picture: the pin {name} belongs to no group")
    half = PIN_SIZE / 2
    left, bottom, right, top = MARGIN
    view_box = db.DBox(die_box.left - left, die_box.bottom - bottom, die_box.right + right, die_box.top + top)
    for group, points in groups.items():
        box = db.DBox()
        for point in points:
            picture.add(pin_layers[group], db.DBox(point.x - half, point.y - half, point.x + half, point.y + half))
            box += point
        offset = GAP + half + PIN_TEXT / 2
        if abs(box.bottom - die_box.top) < 1.0:
            anchor = db.DPoint(box.center().x, die_box.top + offset)
            picture.text(pin_text_layers[group], group.upper(), anchor, PIN_TEXT, left_limit=view_box.left + GAP)
        elif abs(box.left - die_box.right) < 1.0:
            anchor = db.DPoint(die_box.right + offset, box.center().y)
            picture.text(pin_text_layers[group], group.upper(), anchor, PIN_TEXT, rotate=True)
        elif box.inside(notch_box.enlarged(db.DVector(1.0, 1.0))):
            anchor = db.DPoint(notch_box.right - GAP - half, box.bottom - offset)
            picture.text(pin_text_layers[group], group.upper(), anchor, PIN_TEXT, right=True)
        else:
            sys.exit(f"layout_picture: the {group} pins are neither on the north or east edge nor on the notch")

    picture.save(options.out, view_box, options.width)


if __name__ == "__main__":
    main()
