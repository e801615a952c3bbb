import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948, 0xb07aa1, 0xff9da7,
                0x9c755f, 0xbcbd22, 0x17becf, 0x8c564b]
PIN_COLOURS = [0x1f4e9a, 0xc0392b, 0x218a3c, 0x7d3c98, 0xb9770e, 0x555555]
CLOCK_COLOUR = 0x707070
OTHER_COLOUR = 0xc8c8c8
PORT_COLOUR = 0x9a9a9a
MACRO_FILL = 0xe4e4e4
LINE_COLOUR = 0x000000
STRAP_COLOURS = {"VDD": 0xc00000, "VSS": 0x303090}
TEXT_COLOUR = 0x000000

# Units below this many cells are too small to see and go to "other".
SMALLEST_UNIT = 20


def read_boxes(path):
    """Returns the design's boxes by kind."""
    found = defaultdict(list)
    families = []
    design = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "family":
                families.append(fields[1])
                continue
            if fields[0] == "design":
                design = fields[1]
                continue
            try:
                box = db.DBox(*map(float, fields[-4:]))
            except (TypeError, ValueError):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            found[fields[0]].append((fields[1:-4], box))
    for kind in ("die", "core", "cell", "pin"):
        if not found[kind]:
            sys.exit(f"{path}: no {kind} boxes")
    if design is None:
        sys.exit(f"{path}: no design line")
    return design, found, families


def outline(box, width):
    outer = db.Region(box.to_itype(0.001))
    inner = db.Region(box.enlarged(-width, -width).to_itype(0.001))
    return outer - inner


class Picture:
    """A layout with one layer a style, drawn in the order that styles are added."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour):
        number = len(self.styles) + 1
        self.styles.append((number, colour))
        return self.layout.layer(number, 0)

    def add(self, colour, region):
        self.top.shapes(self.layer(colour)).insert(region)

    def text(self, colour, string, x, y, height, centred=False):
        generator = db.TextGenerator.default_generator()
        region = generator.text(string.upper(), 0.001, height / generator.dheight())
        box = region.bbox()
        shift = -box.width() // 2 if centred else 0
        region.move(round(x * 1000) + shift - box.left, round(y * 1000) - box.bottom)
        self.add(colour, region)

    def save(self, image, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, colour in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.width = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(image, width, height, 0, 3, 0, frame, False)


def main(boxes, image, title=None, width=1000):
    design, found, families = read_boxes(boxes)
    die = found["die"][0][1]
    core = found["core"][0][1]

    # SCALE
    # Legend beside a squarish die, below a wide one; sizes in pixels turn into um once the scale is known.
    beside = die.width() < 1.3 * die.height()
    margin_px = 12
    band_px = 6
    legend_px = 230 if beside else 0
    edges = defaultdict(list)
    for (family, side), _ in found["pin"]:
        if family not in edges[side]:
            edges[side].append(family)
    order = {family: index for index, family in enumerate(families)}
    for side in edges:
        edges[side].sort(key=order.get)
    pin_depth_px = {side: len(edges[side]) * (band_px + 2) for side in "NSEW"}
    die_px = width - legend_px - 2 * margin_px - pin_depth_px["W"] - pin_depth_px["E"]
    scale = die.width() / die_px

    def um(pixels):
        return pixels * scale

    picture = Picture()

    # CELLS BY UNIT
    cells = defaultdict(db.Region)
    counts = Counter()
    for (unit,), box in found["cell"]:
        counts[unit] += 1
    special = {"port_buffers": PORT_COLOUR, "other": OTHER_COLOUR, "clock_tree": CLOCK_COLOUR}
    for (unit,), box in found["cell"]:
        if unit not in special and counts[unit] < SMALLEST_UNIT:
            unit = "other"
        cells[unit].insert(box.to_itype(0.001))
    units = sorted((unit for unit in cells if unit not in special), key=lambda unit: -cells[unit].count())
    colours = {unit: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, unit in enumerate(units)}
    colours.update(special)
    shown = [unit for unit in units + list(special) if unit in cells]
    # Gaps of about a pixel are closed, so that a unit reads as an area rather than as speckle. The
    # clock tree stays as placed, on top.
    close = round(um(0.6) * 1000)
    for unit in shown:
        region = cells[unit].merged()
        if unit != "clock_tree":
            region = region.sized(close).sized(-close)
        picture.add(colours[unit], region)

    # OUTLINES AND MACROS
    picture.add(0x909090, outline(core, um(1)))
    picture.add(LINE_COLOUR, outline(die, um(1.5)))
    macros = db.Region()
    for (name, master), box in found["macro"]:
        macros.insert(box.to_itype(0.001))
    picture.add(MACRO_FILL, macros)
    for (name, master), box in found["macro"]:
        picture.add(LINE_COLOUR, outline(box, um(1.5)))

    # M7 STRAPS
    # A pixel wide whatever their true width, a third of one where they lie closer than 10 pixels, so
    # that the cells stay visible between them.
    centres = sorted({round(box.center().x if box.height() > box.width() else box.center().y, 3)
                      for _, box in found["strap"]})
    pitch = min((high - low for low, high in zip(centres, centres[1:])), default=die.width())
    strap_px = 1 if pitch / scale >= 10 else 1 / 3
    for net, colour in STRAP_COLOURS.items():
        straps = db.Region()
        for (strap_net,), box in found["strap"]:
            if strap_net != net:
                continue
            centre = box.center()
            if box.height() > box.width():
                line = db.DBox(centre.x - um(strap_px / 2), box.bottom, centre.x + um(strap_px / 2), box.top)
            else:
                line = db.DBox(box.left, centre.y - um(strap_px / 2), box.right, centre.y + um(strap_px / 2))
            straps.insert(line.to_itype(0.001))
        picture.add(colour, straps)

    # PINS
    # Each family has a band of its own outside the edge, so that interleaved buses stay apart.
    pin_colours = {family: PIN_COLOURS[index % len(PIN_COLOURS)] for index, family in enumerate(families)}
    bands = defaultdict(db.Region)
    for (family, side), box in found["pin"]:
        band = edges[side].index(family)
        low = um(2 + band * (band_px + 2))
        high = low + um(band_px)
        half = max(um(0.5), box.width() / 2 if side in "NS" else box.height() / 2)
        if side in "NS":
            x = box.center().x
            y = die.top + low if side == "N" else die.bottom - high
            tick = db.DBox(x - half, y, x + half, y + um(band_px))
        else:
            y = box.center().y
            x = die.right + low if side == "E" else die.left - high
            tick = db.DBox(x, y - half, x + um(band_px), y + half)
        bands[family].insert(tick.to_itype(0.001))
    for family, region in bands.items():
        picture.add(pin_colours[family], region)

    # MACRO LABELS
    label_px = 13 if beside else 15
    for (name, master), box in found["macro"]:
        parts = [part.removeprefix("u_") for part in name.split(".") if part != "u_macro"]
        lines = [word for part in parts for word in part.split("_")] if beside else [" ".join(parts).replace("_", " ")]
        y = box.center().y + um(label_px) * (len(lines) - 1) * 0.75
        for line in lines:
            picture.text(TEXT_COLOUR, line, box.center().x, y - um(label_px) / 2, um(label_px), centred=True)
            y -= um(label_px) * 1.5

    # LEGEND
    text_px = 12
    row = um(text_px * 1.7)
    swatch = um(text_px)
    if beside:
        left = die.right + um(pin_depth_px["E"] + 16)
        top = die.top
        column_step = 0
    else:
        left = die.left - um(pin_depth_px["W"])
        top = die.bottom - um(pin_depth_px["S"] + 20)
        column_step = um((width - 2 * margin_px) / 3)
    entries = []
    if title:
        entries.append((None, title, "title"))
    for unit in shown:
        label = {"clock_tree": "clock tree", "other": "other cells", "port_buffers": "port buffers",
                 design: f"{design} module"}.get(unit, unit.removeprefix("u_"))
        entries.append((colours[unit], f"{label} {cells[unit].count():,}", "cell"))
    masters = sorted({master for (name, master), _ in found["macro"]})
    if masters:
        entries.append((MACRO_FILL, "macro " + ", ".join(masters), "macro"))
    for net, colour in STRAP_COLOURS.items():
        entries.append((colour, f"M7 {net} strap", "strap"))
    for family in families:
        if family in bands:
            entries.append((pin_colours[family], "pins " + family.replace("_", " "), "pin"))
    per_column = len(entries) if beside else (len(entries) + 2) // 3
    bottom = top
    for index, (colour, label, kind) in enumerate(entries):
        x = left + (index // per_column) * column_step
        y = top - (index % per_column) * row - swatch
        if kind == "title":
            picture.text(TEXT_COLOUR, label, x, y + um(1), um(text_px - 1))
            continue
        if kind == "strap":
            mark = db.DBox(x, y + swatch / 2 - um(0.5), x + swatch, y + swatch / 2 + um(0.5))
        else:
            mark = db.DBox(x, y, x + swatch, y + swatch)
        picture.add(colour, db.Region(mark.to_itype(0.001)))
        if kind == "macro":
            picture.add(LINE_COLOUR, outline(mark, um(1)))
        picture.text(TEXT_COLOUR, label, x + swatch + um(6), y + um(1), um(text_px - 2))
        bottom = min(bottom, y)

    # FRAME
    left = die.left - um(pin_depth_px["W"] + margin_px)
    bottom = min(die.bottom - um(pin_depth_px["S"]), bottom) - um(margin_px)
    frame = db.DBox(left, bottom, left + um(width), die.top + um(pin_depth_px["N"] + margin_px))
    picture.save(image, frame, width)


if __name__ == "__main__":
    main(*sys.argv[1:4])
