#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# MACRO GROUPS
# Name, instance pattern, fill and outline
MACRO_GROUPS = [
    ("bank queues", r"u_batcher\.g_queue\[\d+\]\.", 0xc6dbef, 0x2166ac),
    ("local window", r"u_verify\.u_window\.g_window\[\d+\]\.", 0xdadaeb, 0x54278f),
    ("bucket buffers", r"u_rank\.u_bucket_(hi|lo)\.", 0xc7e9c0, 0x238b45),
    ("delay lines", r"u_delay\.", 0xf6e8c3, 0x8c510a),
    ("query contexts", r"u_admit\.u_context\.", 0xfcbba1, 0xcb181d),
]

# PORT GROUPS
# The last group takes every other signal port.
PORT_GROUPS = [
    ("m_axi_*", r"m_axi_", 0xb2182b),
    ("s_axis_*", r"s_axis_", 0x1b7837),
    ("match_*", r"match_", 0xe08214),
    ("s_axil_*", r"s_axil_", 0x2166ac),
    (None, r"", 0x404040),
]

# COLOURS AND SIZES
# Lengths are in microns of the layout.
DIE_COLOUR = 0x303030
CORE_COLOUR = 0x909090
CELL_COLOUR = 0xe6e6e2
STRIPE_COLOUR = 0xde77ae
SPARE_COLOUR = 0xd7301f
SPARE_MARK = 3.0
TEXT_COLOUR = 0x202020
TICK_LENGTH = 3.0
TICK_WIDTH = 0.3
LABEL_SIZE = 5.0
LEGEND_SIZE = 4.2
TITLE_SIZE = 5.5
GAP = 1.5
TEXT_WEIGHT = 0.12

# The view's sans stick font is proportional. Labels are fitted at a
# letter width of 0.85 of the text size, a little over the 0.8 of the
# usual words and spaces.
CHAR_WIDTH = 0.85

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"draw_layout: {message}")


def read_lef_sizes(folder):
    files = sorted(glob.glob(os.path.join(folder, "fake*.lef")))
    if not files:
        fail(f"no macro LEF (fake*.lef) in {folder}")
    sizes = {}
    for path in files:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    return sizes


# DEF SECTIONS
# Only the header, COMPONENTS, PINS and BLOCKAGES are read. Reading stops
# once all of them are in, so the wiring is never parsed.
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    design = {"name": None, "units": None, "die": None, "rows": [], "components": [], "pins": [], "blockages": []}
    wanted = {"COMPONENTS", "PINS", "BLOCKAGES"}
    section = None
    expected = 0
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section:
                if text == f"END {section}":
                    count = len(design[section.lower()])
                    if count != expected:
                        fail(f"{section} declares {expected} statements, {count} read")
                    wanted.discard(section)
                    section = None
                    if not wanted and design["die"]:
                        break
                    continue
                statement = f"{statement} {text}" if statement else text
                if statement.endswith(";"):
                    if not statement.startswith("- "):
                        fail(f"unparsed line {number} in {section}: {text}")
                    design[section.lower()].append(statement)
                    statement = ""
                continue
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "DESIGN" and len(fields) >= 2:
                design["name"] = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(fields[3])
            elif fields[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                if len(points) < 2:
                    fail(f"unparsed DIEAREA at line {number}")
                design["die"] = points
            elif fields[0] == "ROW":
                design["rows"].append((number, fields))
            elif fields[0] in wanted and len(fields) == 3 and fields[2] == ";":
                section = fields[0]
                expected = int(fields[1])
    if section:
        fail(f"{section} has no END")
    for key, what in (("name", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if not design[key]:
            fail(f"no {what} in {path}")
    if wanted:
        fail(f"no {' or '.join(sorted(wanted))} section in {path}")
    if not design["rows"]:
        fail(f"no ROW in {path}")
    return design


def microns(value, units):
    return value / units


def core_box(rows, units):
    box = db.DBox()
    for number, fields in rows:
        try:
            x, y = int(fields[3]), int(fields[4])
            count_x, step_x = int(fields[7]), int(fields[11])
        except (IndexError, ValueError):
            fail(f"unparsed ROW at line {number}")
        if step_x <= 0:
            fail(f"ROW at line {number} has no step")
        box += db.DPoint(microns(x, units), microns(y, units))
        box += db.DPoint(microns(x + count_x * step_x, units), microns(y, units))

    # The top row's height is the pitch of the rows.
    heights = sorted({int(fields[4]) for _, fields in rows})
    if len(heights) < 2:
        fail("a single row leaves the row height unknown")
    return db.DBox(box.left, box.bottom, box.right, box.top + microns(heights[1] - heights[0], units))


def read_macros(components, sizes, units):
    macros = []
    for statement in components:
        fields = statement.split()
        name, master = fields[1].replace("\\", ""), fields[2]
        if master not in sizes:
            if not STANDARD_CELL.search(master):
                fail(f"{name} is a {master}, which is no standard cell and has no macro LEF")
            continue
        placement = PLACEMENT.search(statement)
        if not placement:
            fail(f"macro {name} is not placed")
        width, height = sizes[master]
        if placement.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = microns(int(placement.group(2)), units), microns(int(placement.group(3)), units)
        macros.append((name, master, db.DBox(x, y, x + width, y + height)))
    if not macros:
        fail("no macro in COMPONENTS")
    return macros


# Spare cells are named spare_<cluster>_<index>_<cell>; each cluster is drawn
# as one mark at the centre of its cells' origins.
def read_spares(components, units):
    clusters = {}
    for statement in components:
        fields = statement.split()
        found = re.match(r"spare_(\d+)_", fields[1])
        if not found:
            continue
        placement = PLACEMENT.search(statement)
        if not placement:
            fail(f"spare {fields[1]} is not placed")
        point = (microns(int(placement.group(2)), units), microns(int(placement.group(3)), units))
        clusters.setdefault(int(found.group(1)), []).append(point)
    marks = []
    for points in clusters.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        marks.append(db.DBox(x - SPARE_MARK / 2, y - SPARE_MARK / 2, x + SPARE_MARK / 2, y + SPARE_MARK / 2))
    return marks, sum(len(points) for points in clusters.values())


def read_pins(statements, die, units):
    pins = []
    for statement in statements:
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+\s*SPECIAL\b|\+\s*USE\s+(POWER|GROUND)\b", statement):
            continue
        placement = PLACEMENT.search(statement)
        if not placement:
            fail(f"pin {name} is not placed")
        x, y = microns(int(placement.group(2)), units), microns(int(placement.group(3)), units)
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distances, key=distances.get)
        pins.append((name, side, y if side in ("west", "east") else x))
    if not pins:
        fail("no signal pin in PINS")
    return pins


def read_stripes(statements, layer, units):
    stripes = []
    for statement in statements:
        match = re.match(r"-\s+LAYER\s+(\S+)", statement)
        if not match or match.group(1) != layer:
            continue
        points = [(microns(int(x), units), microns(int(y), units)) for x, y in POINT.findall(statement)]
        if "POLYGON" in statement or len(points) % 2:
            fail(f"unparsed {layer} blockage: {statement}")
        for index in range(0, len(points), 2):
            stripes.append(db.DBox(db.DPoint(*points[index]), db.DPoint(*points[index + 1])))
    if not stripes:
        fail(f"no {layer} blockage in BLOCKAGES")
    return stripes


def macro_kind(master):
    match = re.match(r"fake(regfile|ram7?)_(\d+x\d+)$", master)
    if not match:
        return master, ""
    return ("register file" if match.group(1) == "regfile" else "RAM"), match.group(2)


def legend_text(name, members):
    kinds = sorted({macro_kind(master)[0] for _, master, _ in members})
    shapes = sorted({macro_kind(master)[1] for _, master, _ in members},
                    key=lambda text: [int(part) for part in text.split("x")] if text else [0], reverse=True)
    if len(members) > 1:
        kinds = [kind + "s" for kind in kinds]
    noun = " and ".join(kinds)
    return f"{name}: {len(members)} {noun} {', '.join(shapes)}"


def other_label(names):
    bases = sorted({re.sub(r"\[.*$", "", name) for name in names})
    prefixes = {}
    for base in bases:
        prefixes.setdefault(base.split("_")[0], []).append(base)
    parts = []
    for prefix, members in sorted(prefixes.items()):
        parts.extend([f"{prefix}_*"] if len(members) > 1 else members)
    return ", ".join(parts)


# TEXT
# A text is placed by its centre. Its box is an estimate from the letter
# count, used for fitting and spacing only.
def text_box(text, size, centre, vertical=False):
    length = CHAR_WIDTH * size * len(text)
    height = 1.4 * size
    if vertical:
        length, height = height, length
    return db.DBox(centre.x - length / 2, centre.y - height / 2, centre.x + length / 2, centre.y + height / 2)


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.texts = []
        self.text_boxes = []

    def layer(self, fill, frame, hollow=False, width=1, dashed=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, hollow, width, dashed))
        return index

    def text(self, text, size, centre, vertical=False, background=0xffffff, left=False):
        box = text_box(text, size, centre, vertical)
        if left:
            box.move(box.width() / 2, 0)
        self.texts.append((text, size, centre, vertical, background, left))
        self.text_boxes.append(box)
        return box

    def extent(self):
        box = self.top.dbbox()
        for text in self.text_boxes:
            box += text
        return box

    # The view marks the origin of every text with a dot in its layer's
    # frame colour, while the letters take the text colour. Each text
    # therefore goes on a layer framed in the colour behind its origin,
    # and is drawn three times a little apart to thicken its strokes.
    def place_texts(self):
        layers = {}
        for text, size, centre, vertical, background, left in self.texts:
            if background not in layers:
                layers[background] = self.layer(background, background, hollow=True)
            for shift in (-0.5, 0.0, 0.5):
                offset = db.DVector(shift * TEXT_WEIGHT, 0) if not vertical else db.DVector(0, shift * TEXT_WEIGHT)
                shape = db.DText(text, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, centre.to_v() + offset))
                shape.size = size
                shape.halign = db.HAlign.HAlignLeft if left else db.HAlign.HAlignCenter
                shape.valign = db.VAlign.VAlignCenter
                self.top.shapes(layers[background]).insert(shape)

    def render(self, path, width, box):
        self.place_texts()
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("apply-text-trans", "true"), ("text-font", "2"), ("text-color", f"#{TEXT_COLOUR:06x}")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        view.max_hier()

        # Layers later in the list are drawn over earlier ones.
        for index, fill, frame, hollow, line_width, dashed in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            if dashed:
                node.line_style = 2
            view.insert_layer(view.end_layers(), node)

        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        return height


# PIN LABELS
# A label names one run of a port group's pins along a side. Labels stand
# in rows outside the ticks, each in the nearest row where it overlaps no
# other.
def place_side_labels(drawing, runs, die):
    placed = []
    for side, label, low, high in runs:
        vertical = side in ("west", "east")
        row = 0
        while True:
            offset = TICK_LENGTH + GAP + (row + 0.5) * (LABEL_SIZE * 1.4 + GAP)
            middle = (low + high) / 2
            centre = {
                "south": db.DPoint(middle, die.bottom - offset),
                "north": db.DPoint(middle, die.top + offset),
                "west": db.DPoint(die.left - offset, middle),
                "east": db.DPoint(die.right + offset, middle),
            }[side]
            box = text_box(label, LABEL_SIZE, centre, vertical).enlarged(db.DVector(GAP, GAP))
            if not any(box.overlaps(other) for other in placed):
                break
            row += 1
        placed.append(box)
        drawing.text(label, LABEL_SIZE, centre, vertical)


# MACRO LABELS
# A group's macros closer than a channel form one block with one label.
# A label goes inside one macro where it fits, lengthwise or turned, else
# beside the block over the standard cells, so that no label crosses a
# macro's edge.
def place_macro_labels(drawing, groups, core, macros, background):
    for name, members in groups:
        region = db.Region()
        for _, _, box in members:
            region.insert(box.to_itype(drawing.layout.dbu))
        join = int(20.0 / drawing.layout.dbu)
        blocks = region.sized(join // 2).merged().sized(-(join // 2))
        for block in sorted((polygon.bbox().to_dtype(drawing.layout.dbu) for polygon in blocks.each()),
                            key=lambda box: (box.left, box.bottom)):
            candidates = []
            for _, _, box in members:
                if block.contains(box.center()):
                    candidates += [(box.center(), False), (box.center(), True)]
            centre = block.center()
            reach = LABEL_SIZE * 0.7 + GAP
            length = CHAR_WIDTH * LABEL_SIZE * len(name) / 2 + GAP
            candidates += [
                (db.DPoint(centre.x, block.top + reach), False),
                (db.DPoint(centre.x, block.bottom - reach), False),
                (db.DPoint(block.left - length, centre.y), False),
                (db.DPoint(block.right + length, centre.y), False),
            ]
            for point, vertical in candidates:
                label = text_box(name, LABEL_SIZE, point, vertical)
                inside = any(box.contains(label.p1) and box.contains(label.p2) for _, _, box in members)
                clear = core.contains(label.p1) and core.contains(label.p2) and \
                    not any(label.overlaps(box) for box in macros)
                if (inside or clear) and not any(label.overlaps(other) for other in drawing.text_boxes):
                    drawing.text(name, LABEL_SIZE, point, vertical, background(point))
                    break
            else:
                fail(f"no room for the label of the {name} at {block}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="routed DEF")
    parser.add_argument("image", help="PNG to write")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--lef-dir", default=flow_home and os.path.join(flow_home, "platforms", "asap7", "lef"),
                        help="folder of the macro LEFs (fake*.lef), by default the kit's under $FLOW_HOME")
    parser.add_argument("--width", type=int, default=800, help="image width in pixels")
    parser.add_argument("--stripe-layer", default="M7", help="layer of the routing reservation's blockages")
    arguments = parser.parse_args()
    if not arguments.lef_dir:
        fail("no LEF folder: set FLOW_HOME or give --lef-dir")

    sizes = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_file)
    units = design["units"]
    die = db.DBox()
    for x, y in design["die"]:
        die += db.DPoint(microns(x, units), microns(y, units))
    core = core_box(design["rows"], units)
    macros = read_macros(design["components"], sizes, units)
    pins = read_pins(design["pins"], die, units)
    stripes = read_stripes(design["blockages"], arguments.stripe_layer, units)
    spares, spare_cells = read_spares(design["components"], units)

    # GROUPS
    groups = []
    for name, pattern, _, _ in MACRO_GROUPS:
        members = [macro for macro in macros if re.match(pattern, macro[0])]
        if not members:
            fail(f"no macro of the {name}")
        groups.append((name, members))
    for macro in macros:
        if not any(macro in members for _, members in groups):
            fail(f"macro {macro[0]} is in no group")
    doubled = sum(len(members) for _, members in groups) - len(macros)
    if doubled:
        fail(f"{doubled} macros match two groups")

    drawing = Drawing()
    shapes = drawing.top.shapes

    # STANDARD CELL AREA
    cells = db.Region(core.to_itype(drawing.layout.dbu))
    for _, _, box in macros:
        cells -= db.Region(box.to_itype(drawing.layout.dbu))
    shapes(drawing.layer(CELL_COLOUR, CELL_COLOUR)).insert(cells)

    # MACROS
    for (name, members), (_, _, fill, frame) in zip(groups, MACRO_GROUPS):
        layer = drawing.layer(fill, frame)
        for _, _, box in members:
            shapes(layer).insert(box)

    # OUTLINES AND STRIPES
    stripe_layer = drawing.layer(STRIPE_COLOUR, STRIPE_COLOUR, hollow=True, dashed=True)
    for box in stripes:
        shapes(stripe_layer).insert(box & die)
    shapes(drawing.layer(CORE_COLOUR, CORE_COLOUR, hollow=True)).insert(core)
    shapes(drawing.layer(DIE_COLOUR, DIE_COLOUR, hollow=True, width=2)).insert(die)
    spare_layer = drawing.layer(SPARE_COLOUR, SPARE_COLOUR)
    for box in spares:
        shapes(spare_layer).insert(box)

    # PINS
    port_group = {}
    for name, _, _ in pins:
        port_group[name] = next(index for index, (_, pattern, _) in enumerate(PORT_GROUPS) if re.match(pattern, name))
    tick_layers = [drawing.layer(colour, colour) for _, _, colour in PORT_GROUPS]
    for name, side, position in pins:
        half = TICK_WIDTH / 2
        box = {
            "south": db.DBox(position - half, die.bottom - TICK_LENGTH, position + half, die.bottom),
            "north": db.DBox(position - half, die.top, position + half, die.top + TICK_LENGTH),
            "west": db.DBox(die.left - TICK_LENGTH, position - half, die.left, position + half),
            "east": db.DBox(die.right, position - half, die.right + TICK_LENGTH, position + half),
        }[side]
        shapes(tick_layers[port_group[name]]).insert(box)

    runs = []
    for side in ("south", "north", "west", "east"):
        ordered = sorted((position, name) for name, pin_side, position in pins if pin_side == side)
        start = 0
        for index in range(1, len(ordered) + 1):
            if index < len(ordered) and port_group[ordered[index][1]] == port_group[ordered[start][1]]:
                continue
            names = [name for _, name in ordered[start:index]]
            label = PORT_GROUPS[port_group[names[0]]][0] or other_label(names)
            runs.append((side, label, ordered[start][0], ordered[index - 1][0]))
            start = index
    place_side_labels(drawing, runs, die)

    # LABELS, TITLE AND LEGEND
    fills = [(box, fill) for (_, members), (_, _, fill, _) in zip(groups, MACRO_GROUPS) for _, _, box in members]

    def background(point):
        for box, fill in fills:
            if box.contains(point):
                return fill
        return CELL_COLOUR if core.contains(point) else 0xffffff

    place_macro_labels(drawing, groups, core, [box for box, _ in fills], background)

    extent = drawing.extent()
    title = f"{design['name']} routed layout, die {die.width():.2f} x {die.height():.2f} um"
    drawing.text(title, TITLE_SIZE, db.DPoint(extent.left, extent.top + 2 * GAP + TITLE_SIZE), left=True)

    entries = [(legend_text(name, members), drawing.layer(fill, frame))
               for (name, members), (_, _, fill, frame) in zip(groups, MACRO_GROUPS)]
    entries.append(("standard cell area", drawing.layer(CELL_COLOUR, CORE_COLOUR)))
    entries.append((f"{arguments.stripe_layer} stripes reserved for the chip: {len(stripes)}", stripe_layer))
    if spares:
        entries.append((f"spare cells: {len(spares)} clusters of {spare_cells // len(spares)}", spare_layer))
    columns = 2
    column_width = extent.width() / columns
    pitch = LEGEND_SIZE * 1.7
    top = extent.bottom - GAP - pitch / 2
    for index, (text, layer) in enumerate(entries):
        x = extent.left + (index % columns) * column_width
        y = top - (index // columns) * pitch
        swatch = db.DBox(x, y - LEGEND_SIZE * 0.5, x + 2 * LEGEND_SIZE, y + LEGEND_SIZE * 0.5)
        shapes(layer).insert(swatch)
        drawing.text(text, LEGEND_SIZE, db.DPoint(swatch.right + GAP, y), left=True)

    box = drawing.extent().enlarged(db.DVector(2 * GAP, 2 * GAP))
    height = drawing.render(arguments.image, arguments.width, box)
    if not os.path.isfile(arguments.image) or os.path.getsize(arguments.image) == 0:
        fail(f"no image written to {arguments.image}")
    print(f"draw_layout: {arguments.image}, {arguments.width} x {height} px, {len(macros)} macros, "
          f"{len(pins)} signal pins, {len(stripes)} {arguments.stripe_layer} stripes")


if __name__ == "__main__":
    main()
