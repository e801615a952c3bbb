"""Splits the top's worst static drop by layer and writes the IR report with its drop maps."""

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

NODE = re.compile(r"^(\d+): (((?:ITerm|BPin|Source) )?Node: \(([-\d.]+), ([-\d.]+)\) on (\w+)(?:: \S+)?)$")
VOLTAGE = re.compile(r"^V\[(\d+)\] = (\S+)$")
CONNECTION = re.compile(r"^(.+) -> (.+): (\S+)$")

# Parts of the path from a bump to the worst point, in that order.
PARTS = ["landing", "M9", "V8", "M8", "V7", "M7", "below M7"]
PART_NAMES = {
    "landing": "bump to M9 (M9 under the landings)",
    "M9": "along M9",
    "V8": "M9 to M8 (V8)",
    "M8": "along M8",
    "V7": "M8 to M7 (V7)",
    "M7": "along M7 to the pin or strap",
    "below M7": "M6 and below, to the cell pins",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_nodes(path):
    """Returns each node's index by its description, and its layer and place by index."""
    index = {}
    place = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = NODE.match(line)
            if not match:
                fail(f"unparsed line {number} of {path}: {line[:120]}")
            node = int(match.group(1))
            index[match.group(2)] = node
            # A source node's unknown is its source's current, and a landing pin's node is a dead end.
            if match.group(3) in ("Source ", "BPin "):
                continue
            place[node] = (match.group(6), float(match.group(4)), float(match.group(5)))
    if not index:
        fail(f"no nodes in {path}")
    return index, place


def read_voltages(path):
    voltages = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = VOLTAGE.match(line.strip())
            if not match:
                fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
            voltages[int(match.group(1))] = float(match.group(2))
    if not voltages:
        fail(f"no voltages in {path}")
    return voltages


def read_landings(path, net):
    """Landing squares of one net, from the bump file's comment lines."""
    text = Path(path).read_text()
    landings = []
    for match in re.finditer(rf"# {net} bump at \(([\d.]+), ([\d.]+)\) um, ([\d.]+) um landing", text):
        x, y, size = (float(value) for value in match.groups())
        landings.append((x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    if not landings:
        fail(f"no {net} bump lines in {path}")
    return landings


def part_of(first, second, landings):
    layers = sorted({first[0], second[0]}, key=lambda layer: int(layer[1:]))
    if len(layers) == 2:
        via = f"V{layers[0][1:]}"
        return via if via in ("V7", "V8") else "below M7"
    layer = layers[0]
    if layer == "M9":
        for x_low, y_low, x_high, y_high in landings:
            if any(x_low <= x <= x_high and y_low <= y <= y_high for _, x, y in (first, second)):
                return "landing"
        return "M9"
    if layer in ("M8", "M7"):
        return layer
    return "below M7"


def split(arguments):
    """Each resistor's share of the drop at the probed node is its conductance times its voltage step in the
    worst solve and in the probe's own response (probe solve less worst solve), divided by the probe current.
    The shares add up to the node's drop, since the grid is linear and its conductance matrix symmetric."""
    supply = arguments.supply
    ground = arguments.net == "VSS"
    folder = Path(arguments.folder)
    index, place = read_nodes(folder / f"worst_{arguments.net}_nodes.txt")
    probe_index, _ = read_nodes(folder / f"probe_{arguments.net}_nodes.txt")
    if probe_index != index:
        fail("the worst and probe solves do not have the same nodes")
    worst = read_voltages(folder / f"worst_{arguments.net}_V.txt")
    probe = read_voltages(folder / f"probe_{arguments.net}_V.txt")

    def drop(voltages, node):
        return voltages[node] if ground else supply - voltages[node]

    landings = read_landings(arguments.bumps, arguments.net)
    shares = defaultdict(float)
    connections = 0
    path = folder / f"worst_{arguments.net}_cond.txt"
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = CONNECTION.match(line.strip())
            if not match:
                fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
            first, second, conductance = match.group(1), match.group(2), float(match.group(3))
            # A landing pin's own node hangs off the strap and carries no current.
            if first.startswith("BPin") or second.startswith("BPin"):
                continue
            if first not in index or second not in index or index[first] not in place or index[second] not in place:
                fail(f"line {number} of {path} names a node that the dump does not hold: {line.strip()[:120]}")
            a = index[first]
            b = index[second]
            step = drop(worst, a) - drop(worst, b)
            response = (drop(probe, a) - drop(probe, b)) - step
            shares[part_of(place[a], place[b], landings)] += conductance * step * response
            connections += 1
    if connections == 0:
        fail(f"no connections in {path}")

    # The probe's node is the instance's own supply node, where the added current enters.
    ending = f": {arguments.instance}/"
    found = [node for text, node in index.items() if text.startswith("ITerm Node") and ending in text]
    if len(found) != 1:
        fail(f"{len(found)} supply nodes of {arguments.instance} in the dump, not one")
    node = found[0]
    current = arguments.probe_w / supply
    total = sum(shares.values()) / current
    measured = drop(worst, node)
    if abs(total - measured) > 0.01 * measured + 1e-6:
        fail(f"the split adds up to {total * 1e3:.3f} mV, not the {measured * 1e3:.3f} mV of the worst point")
    if abs(measured - arguments.expect) > 0.001 * arguments.expect + 1e-7:
        fail(f"the dump gives {measured * 1e3:.3f} mV at {arguments.instance}, the check {arguments.expect * 1e3:.3f} mV")
    margin = arguments.margin

    # SPINE EDGES
    # The streams cross the partitions' spine edges, so the spine cells nearest those edges are reported too.
    _, blocks = read_outline(folder)
    names = {name for name, _ in blocks}
    boxes = [box for _, box in blocks]
    spine_low = max(box[3] for box in boxes if box[1] < arguments.die[1] / 2)
    spine_high = min(box[1] for box in boxes if box[1] > arguments.die[1] / 2)
    edge = (0.0, None)
    for text, node_number in index.items():
        if not text.startswith("ITerm Node") or text.split(": ")[-1].split("/")[0] in names:
            continue
        _, x, y = place[node_number]
        if spine_low <= y <= spine_low + arguments.edge or spine_high - arguments.edge <= y <= spine_high:
            value = drop(worst, node_number)
            if value > edge[0]:
                edge = (value, text.split(": ")[-1], x, y)
    if edge[1] is None:
        fail(f"no cell pins within {arguments.edge} um of the partitions' spine edges")
    print(f"edge {arguments.net}: {edge[0] * margin * 1e3:.2f} mV at {edge[1]} ({edge[2]:.1f}, {edge[3]:.1f}), "
          f"the worst cell within {arguments.edge} um of a partition's spine edge")

    text = ", ".join(f"{part} {shares[part] / current * margin * 1e3:.2f}" for part in PARTS)
    print(f"split {arguments.net} {arguments.instance}: {text} mV, sum {total * margin * 1e3:.2f} mV "
          f"of {measured * margin * 1e3:.2f} mV, {connections} resistors")

    # DROP MAP
    # The largest drop of any node in each square micron, at the check's margin.
    die_width, die_height = arguments.die
    columns = int(die_width) + 1
    rows = int(die_height) + 1
    pixels = [-1.0] * (columns * rows)
    for node_number, (layer, x, y) in place.items():
        value = drop(worst, node_number) * margin * 1e3
        cell = min(max(int(y), 0), rows - 1) * columns + min(max(int(x), 0), columns - 1)
        if value > pixels[cell]:
            pixels[cell] = value
    with open(folder / f"map_{arguments.net}.txt", "w") as handle:
        handle.write(f"map {arguments.net} {arguments.instance} {columns} {rows} {die_width} {die_height}\n")
        for row in range(rows):
            handle.write(" ".join(f"{value:.2f}" for value in pixels[row * columns:(row + 1) * columns]) + "\n")


# REPORT

LINES = {
    "parts": re.compile(r"^(partition|top)\s+(\S+\.odb), parasitics (.+)$"),
    "window": re.compile(r"^Window (\d+) to (\d+) ns of the workload run"),
    "copy": re.compile(r"^partition (u_face_\w+) window: cells ([\d.]+) mW, \d+ outputs from the dump, adds ([\d.]+) a cycle, "
                       r"accesses \S+ ([\d.]+), \S+ ([\d.]+), (?:scale ([\d.]+)|with macros ([\d.]+) mW)$"),
    "peak": re.compile(r"^partition (u_face_\w+) at peak: cells ([\d.]+) mW at scale ([\d.]+) .*P_peak ([\d.]+) mW"),
    "face_peak": re.compile(r"^P_peak partition ([\d.]+) mW .*idle copy ([\d.]+) mW"),
    "top_peak": re.compile(r"^P_peak top ([\d.]+) mW: spine cells ([\d.]+) mW \(window ([\d.]+) mW, .*scale ([\d.]+),"),
    "worst": re.compile(r"^(top|partition)\s+(VDD|VSS)\s+([\d.]+) mV\s+([\d.]+)% worst at \(([\d.]+), ([\d.]+)\) (\S+), "
                        r"(?:pass (\S+) streaming|solved with (\S+)'s activity)$"),
    "sum": re.compile(r"^sum\s+(VDD|VSS)\s+([\d.]+) mV\s+([\d.]+)% limit ([\d.]+)%"),
    "split": re.compile(r"^split (VDD|VSS) (\S+): (.+) mV, sum ([\d.]+) mV of ([\d.]+) mV"),
    "edge": re.compile(r"^edge (VDD|VSS): ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)"),
    "verdict": re.compile(r"^(PASS|FAIL) static IR drop"),
}


def read_check(folder):
    """The figures of one run of the drop check, from its report."""
    path = Path(folder) / "ir_peak.rpt"
    split_path = Path(folder) / "ir_split.rpt"
    for needed in (path, split_path):
        if not needed.exists():
            fail(f"no report at {needed}")
    check = {"copies": {}, "peaks": {}, "worst": {}, "sum": {}, "split": {}, "edge": {}, "databases": {}}
    for line in path.read_text().splitlines() + split_path.read_text().splitlines():
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if not match:
                continue
            values = match.groups()
            if kind == "parts":
                check["databases"][values[0]] = (values[1], values[2])
            elif kind == "window":
                check["window"] = (int(values[0]), int(values[1]))
            elif kind == "copy":
                check["copies"][values[0]] = values[1:]
            elif kind == "peak":
                check["peaks"][values[0]] = values[1:]
            elif kind == "face_peak":
                check["face_peak"] = values
            elif kind == "top_peak":
                check["top_peak"] = values
            elif kind == "worst":
                check["worst"][(values[0], values[1])] = values[2:]
            elif kind == "sum":
                check["sum"][values[0]] = values[1:]
            elif kind == "split":
                parts = dict(re.match(r"(.+) ([-\d.]+)$", item).groups() for item in values[2].split(", "))
                check["split"][values[0]] = (values[1], parts, values[3], values[4])
            elif kind == "edge":
                check["edge"][values[0]] = values[1:]
            elif kind == "verdict":
                check["verdict"] = values[0]
    for key in ("window", "face_peak", "top_peak", "verdict"):
        if key not in check:
            fail(f"{path} has no {key} line")
    for net in ("VDD", "VSS"):
        for level in ("top", "partition"):
            if (level, net) not in check["worst"]:
                fail(f"{path} has no {level} {net} line")
        if net not in check["sum"] or net not in check["split"] or net not in check["edge"]:
            fail(f"{path} and {split_path} have no sum, split or edge line of {net}")
    if len(check["copies"]) != 6 or len(check["peaks"]) != 2:
        fail(f"{path} does not give six copies and two streaming ones")
    return check


def read_signoff(folder):
    path = Path(folder) / "report.json"
    if not path.exists():
        fail(f"no sign-off report at {path}")
    report = json.loads(path.read_text())
    figures = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(VDD|VSS)$", item["name"])
        text = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if match and text:
            figures[match.group(1)] = text.groups()
    if set(figures) != {"VDD", "VSS"}:
        fail(f"{path} has no drop of both nets")
    power = report["figures"].get("power_mw")
    odb = next((name for name in report["inputs"] if name.endswith(".odb")), None)
    if power is None or odb is None:
        fail(f"{path} has no power figure or database")
    return {"drops": figures, "power_mw": power, "odb": odb}


def read_bumps(path):
    bumps = []
    for match in re.finditer(r"# (VDD|VSS) bump at \(([\d.]+), ([\d.]+)\) um, ([\d.]+) um landing, M9 pieces at x (.+)",
                             Path(path).read_text()):
        net, x, y, size, pieces = match.groups()
        bumps.append((net, float(x), float(y), float(size), pieces))
    if not bumps:
        fail(f"no bump lines in {path}")
    return sorted(bumps, key=lambda bump: (bump[0], bump[1], bump[2]))


def read_map(folder, net):
    path = Path(folder) / f"map_{net}.txt"
    if not path.exists():
        fail(f"no drop map at {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split()
    if len(header) != 7 or header[0] != "map" or header[1] != net:
        fail(f"unparsed head of {path}")
    columns, rows = int(header[3]), int(header[4])
    values = [[float(value) for value in line.split()] for line in lines[1:]]
    if len(values) != rows or any(len(row) != columns for row in values):
        fail(f"{path} is not {columns} by {rows}")
    return values


def read_outline(folder):
    path = Path(folder) / "outline.txt"
    if not path.exists():
        fail(f"no outline at {path}")
    die = None
    blocks = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "die":
            die = tuple(map(float, fields[1:]))
        elif fields[0] == "block":
            blocks.append((fields[1], tuple(map(float, fields[2:]))))
    if die is None or not blocks:
        fail(f"{path} has no die or no blocks")
    return die, blocks


def fill_gaps(values):
    """Pixels without a node take the largest neighbour, a few times over."""
    rows = len(values)
    columns = len(values[0])
    for _ in range(4):
        filled = [row[:] for row in values]
        changed = False
        for y in range(rows):
            for x in range(columns):
                if values[y][x] >= 0:
                    continue
                near = [values[j][i] for j in (y - 1, y, y + 1) for i in (x - 1, x, x + 1)
                        if 0 <= j < rows and 0 <= i < columns and values[j][i] >= 0]
                if near:
                    filled[y][x] = max(near)
                    changed = True
        values = filled
        if not changed:
            break
    return values


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (0x2c, 0x7b, 0xb6)), (0.35, (0x7f, 0xc9, 0x7f)), (0.65, (0xff, 0xe0, 0x4b)), (1.0, (0xd7, 0x19, 0x1c))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return sum(round(a + (b - a) * share) << shift for a, b, shift in zip(first, second, (16, 8, 0)))
    return 0xd7191c


def draw_map(image, net, values, top_limit, outline, bumps, worst, title):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("map")
    styles = []

    def add(colour_value, region):
        number = len(styles) + 1
        styles.append((number, colour_value))
        cell.shapes(layout.layer(number, 0)).insert(region)

    def text(string, x, y, height):
        generator = db.TextGenerator.default_generator()
        region = generator.text(string.upper(), 0.001, height / generator.dheight())
        box = region.bbox()
        region.move(round(x * 1000) - box.left, round(y * 1000) - box.bottom)
        add(0x000000, region)

    # DROP
    bins = 12
    regions = [db.Region() for _ in range(bins)]
    values = fill_gaps(values)
    for y, row in enumerate(values):
        start = 0
        while start < len(row):
            if row[start] < 0:
                start += 1
                continue
            level = min(int(row[start] / top_limit * bins), bins - 1)
            end = start + 1
            while end < len(row) and row[end] >= 0 and min(int(row[end] / top_limit * bins), bins - 1) == level:
                end += 1
            regions[level].insert(db.Box(start * 1000, y * 1000, end * 1000, (y + 1) * 1000))
            start = end
    for level, region in enumerate(regions):
        add(colour((level + 0.5) / bins), region.merged())

    # OUTLINES AND BUMPS
    die, blocks = outline
    frame = db.Region()
    for _, (x_low, y_low, x_high, y_high) in blocks:
        box = db.Box(round(x_low * 1000), round(y_low * 1000), round(x_high * 1000), round(y_high * 1000))
        frame += db.Region(box) - db.Region(box.enlarged(-600, -600))
    add(0x404040, frame)
    own = db.Region()
    other = db.Region()
    for bump_net, x, y, size, _ in bumps:
        box = db.Box(round((x - size / 2) * 1000), round((y - size / 2) * 1000),
                     round((x + size / 2) * 1000), round((y + size / 2) * 1000))
        ring = db.Region(box) - db.Region(box.enlarged(-1000, -1000))
        if bump_net == net:
            own += ring
        else:
            other += db.Region(db.Box(round((x - 1.5) * 1000), round((y - 1.5) * 1000),
                                      round((x + 1.5) * 1000), round((y + 1.5) * 1000)))
    add(0x000000, own)
    add(0x909090, other)
    x, y = worst
    cross = db.Region(db.Box(round((x - 5) * 1000), round((y - 0.6) * 1000), round((x + 5) * 1000), round((y + 0.6) * 1000)))
    cross += db.Region(db.Box(round((x - 0.6) * 1000), round((y - 5) * 1000), round((x + 0.6) * 1000), round((y + 5) * 1000)))
    add(0xffffff, cross)

    # SCALE
    width = die[2] - die[0]
    bar_y = -30.0
    step = width / bins
    for level in range(bins):
        add(colour((level + 0.5) / bins), db.Region(db.Box(round(level * step * 1000), round(bar_y * 1000),
                                                           round((level + 1) * step * 1000), round((bar_y + 8) * 1000))))
    for level in range(0, bins + 1, 3):
        label = f"{top_limit * level / bins:.1f}"
        shift = 0 if level == 0 else len(label) * (8 if level == bins else 4)
        text(label, level * step - shift, bar_y - 12, 8)
    text(f"{net} drop at 1.25 x P_peak (mV), {title}", 0, die[3] + 6, 9)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour_value in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour_value
        properties.frame_color = colour_value
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame_box = db.DBox(-8, bar_y - 16, die[2] + 8, die[3] + 20)
    pixels = 1000
    view.save_image_with_options(str(image), pixels, round(pixels * frame_box.height() / frame_box.width()), 0, 3, 0,
                                 frame_box, False)



def place_of(level, values):
    drop, percent, x, y, instance, pair, copy = values
    if level == "top" and instance.startswith("u_face_"):
        where = f"pins of ``{instance}``"
    else:
        where = f"``{instance}``"
    return f"{where} at ({float(x):.1f}, {float(y):.1f})"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report(arguments):
    check = read_check(arguments.check)
    before = read_check(arguments.before) if arguments.before else None
    signoff = read_signoff(arguments.signoff)
    bumps = read_bumps(arguments.bumps)
    outline = read_outline(arguments.check)
    out = Path(arguments.out)
    maps = {net: read_map(arguments.check, net) for net in ("VDD", "VSS")}
    top_limit = max(max(max(row) for row in values) for values in maps.values())
    top_limit = max(1.0, float(int(top_limit) + 1))
    for net in ("VDD", "VSS"):
        worst = check["worst"][("top", net)]
        draw_map(out.parent / f"ir_top_{net.lower()}.png", net, maps[net], top_limit, outline, bumps,
                 (float(worst[2]), float(worst[3])), arguments.label)

    lines = [f".. Generated by scripts/ir_report.py from {arguments.check}"
             + (f", {arguments.before}" if before else "") + f" and {arguments.signoff}.",
             "   Edit the generator and run it again, not this file.", "",
             "Static IR drop at 1.25 times peak power", "=" * 39, ""]
    lines += [arguments.note, ""]
    face_odb, face_parasitics = check["databases"]["partition"]
    top_odb, top_parasitics = check["databases"]["top"]
    lines += [f"The partition was solved on ``{face_odb}`` and the top on ``{top_odb}``, both with parasitics "
              "extracted from their routing. Every figure is at the typical corner (0.7 V), and the partition's "
              "rest on the slab SRAMs' abstract and their fixed 3.5 mW, so all of them are estimates.", ""]

    # RESULTS
    lines += ["Results", "-------", ""]
    rows = []
    for net in ("VDD", "VSS"):
        top = check["worst"][("top", net)]
        face = check["worst"][("partition", net)]
        total = check["sum"][net]
        drop, limit, mv, instance, x, y = signoff["drops"][net]
        rows.append([net, f"{top[0]} mV, {top[1]}%", place_of("top", top), f"{face[0]} mV, {face[1]}%",
                     place_of("partition", face), f"{total[1]}% of {total[2]}%",
                     f"{float(drop):.3f}% of {limit}%"])
    header = ["rail", "top", "top's worst point", "partition", "partition's worst point", "sum", "sign-off, window"]
    estimates = dict(item.split("=", 1) for item in arguments.estimate)
    if estimates:
        header.append("estimate, window")
        for row in rows:
            row.append(estimates.get(row[0], "none"))
    lines += [table(header, rows), ""]
    pairs = {net: check["worst"][("top", net)][5] for net in ("VDD", "VSS")}
    lines += [f"The top's worst point is reached with {pairs['VDD']} streaming on VDD and {pairs['VSS']} on VSS. "
              "The partition's worst point is in the copy whose activity gives the higher figure "
              f"(``{check['worst'][('partition', 'VDD')][6]}`` on VDD, ``{check['worst'][('partition', 'VSS')][6]}`` "
              "on VSS), and its place is in the partition's own coordinates.", ""]
    lines += [f"Sign-off's figures come from its power and ir checks on ``{signoff['odb']}`` at the workload "
              f"window's {signoff['power_mw']:.1f} mW, against the top's share of 1.6%"
              + (f". {arguments.signoff_note}" if arguments.signoff_note else ".") , ""]
    edges = check["edge"]
    lines += ["The streams between the spine and the partitions cross the partitions' spine edges, so the check also "
              "reports the worst spine cell within 5.4 um of those edges: "
              + " and ".join(f"{edges[net][0]} mV on {net} (``{edges[net][1]}`` at ({edges[net][2]}, {edges[net][3]}))"
                             for net in ("VDD", "VSS")) + ".", ""]
    lines += [f"Verdict of the check: {check['verdict']}.", ""]

    if before:
        lines += ["Against the earlier grid", "------------------------", ""]
        rows = []
        for net in ("VDD", "VSS"):
            rows.append([net, f"{before['worst'][('top', net)][1]}%", f"{check['worst'][('top', net)][1]}%",
                         f"{before['sum'][net][1]}%", f"{check['sum'][net][1]}%"])
        lines += [f"The same check on ``{before['databases']['top'][0]}`` ({arguments.before_label}):", "",
                  table(["rail", "top before", "top after", "sum before", "sum after"], rows), ""]

    # SPLIT
    lines += ["Drop split", "----------", ""]
    lines += ["The worst point of each rail is split into the parts of its path from the solver's node voltages. "
              "The worst pair is solved again with 10 mW added at the worst point's instance, and the difference "
              "of the two solves is that instance's own response. Each resistor then contributes its conductance "
              "times its voltage step in both solves, and these shares add up exactly to the worst drop, because "
              "the grid is linear. The parts below are at 1.25 times P_peak.", ""]
    header = ["part"]
    columns = []
    for label, run in (("before", before), ("after", check)):
        if run is None:
            continue
        for net in ("VDD", "VSS"):
            header.append(f"{net} {label} (mV)" if before else f"{net} (mV)")
            columns.append(run["split"][net][1])
    rows = [[PART_NAMES[part]] + [column[part] for column in columns] for part in PARTS]
    rows.append(["sum"] + [run["split"][net][2] for run in (before, check) if run for net in ("VDD", "VSS")])
    lines += [table(header, rows), ""]
    lines += ["\"Along M7\" is the partition's own M7 pins from the V7 cuts to the pin's middle, because the "
              "analysis draws a partition's current at the middle of each of its pins, or the spine's M7 straps "
              "for a spine cell.", ""]

    # PEAK POWER
    start, end = check["window"]
    lines += ["Peak power", "----------", ""]
    lines += [f"The workload's peak window runs from {start} to {end} ns ({end - start} cycles at 1 ns), with both "
              "x faces streaming. No window reaches the defined peak, since one grid word a cycle cannot keep both "
              "slab halves of two faces busy, so P_peak is derived from the window for each level, as finding R6 "
              "of the design review asks. In the window:",
              ""]
    rows = []
    for copy, (cells, adds, first, second, scale, counted) in sorted(check["copies"].items()):
        if scale:
            peak = check["peaks"][copy]
            rows.append([f"``{copy}``", cells, adds, f"{first}, {second}", f"{peak[2]} (P_peak, scale {scale})"])
        else:
            rows.append([f"``{copy}``", cells, adds, f"{first}, {second}", f"{counted} (window)"])
    lines += [table(["copy", "window cells (mW)", "adds a cycle", "slab half duty", "counted (mW)"], rows), ""]
    face_peak, idle = check["face_peak"]
    top_peak, spine_peak, spine_window, spine_scale = check["top_peak"]
    highest = max(check["peaks"], key=lambda copy: float(check["peaks"][copy][2]))
    cells_peak, scale, _ = check["peaks"][highest]
    adds = float(check["copies"][highest][1])
    setter = "the adds" if adds > 0 and abs(1 / adds - float(scale)) < 0.01 else "a slab half"
    lines += [f"A streaming copy's scale is the largest of 1/duty over its two slab halves and its adds, here "
              f"{scale}, set by {setter}. Every data net of the copy toggles that much more often, up to one "
              "transition a cycle, and every clock pin runs at 1 GHz. Its cells then draw "
              f"{cells_peak} mW in ``{highest}``, and with four macros at 3.5 mW the partition's P_peak is "
              f"{face_peak} mW (the higher of the two copies). A copy that does not stream counts at its window power, with "
              f"each macro at its half's duty of 3.5 mW, and the top gives all four the highest of them, "
              f"{idle} mW. The spine's cells take the streaming scale ({spine_scale}) and rise from "
              f"{spine_window} to {spine_peak} mW, so the top's P_peak is {top_peak} mW with two partitions "
              "streaming and four idle.", ""]

    # BUMPS
    lines += ["Bumps", "-----", ""]
    listed = read_bumps(arguments.table_bumps) if arguments.table_bumps else bumps
    source = arguments.table_bumps or arguments.bumps
    die = re.search(r"^# Die ([\d.]+) x ([\d.]+) um", Path(source).read_text(), re.M)
    if not die:
        fail(f"{source} does not give its die")
    lines += [f"The bumps are the grid's only feed points. On the {die.group(1)} x {die.group(2)} um die of "
              f"``{source}`` there are {sum(bump[0] == 'VDD' for bump in listed)} VDD and "
              f"{sum(bump[0] == 'VSS' for bump in listed)} VSS bumps at 50 um pitch, each a {listed[0][3]:.0f} um "
              "landing on the M9 strap pieces of its net listed here, which that file gives to the check and to "
              "sign-off as feed points 2 um apart along each piece." + (f" {arguments.bump_note}" if arguments.bump_note else ""), ""]
    rows = [[net, f"({x:.1f}, {y:.1f})", pieces] for net, x, y, size, pieces in listed]
    lines += [table(["net", "centre (um)", "M9 pieces under the landing, x (um)"], rows), ""]

    # MAPS
    lines += ["Drop maps", "---------", ""]
    lines += ["Each map shows the largest drop of any grid node in every square micron, for the pair that gives the "
              "rail's worst point, at 1.25 times P_peak. Black squares are the rail's own landings, grey dots the "
              "other rail's bumps, and the white cross is the worst point.", ""]
    for net in ("VDD", "VSS"):
        lines += [f".. image:: ir_top_{net.lower()}.png", f"   :alt: {net} drop map of the top", ""]

    # OPEN
    if arguments.open:
        lines += ["Not checked", "-----------", ""]
        lines += [f"- {item}" for item in arguments.open]
        lines += [""]
    wrapped = []
    for line in lines:
        if "\n" in line or line.startswith(".. ") or len(line) <= 100:
            wrapped.append(line)
        elif line.startswith("- "):
            wrapped.append(textwrap.fill(line, 100, subsequent_indent="  ", break_on_hyphens=False))
        else:
            wrapped.append(textwrap.fill(line, 100, break_on_hyphens=False))
    out.write_text("\n".join(wrapped))
    print(f"wrote {out} and its two maps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("split")
    command.add_argument("folder")
    command.add_argument("--net", required=True, choices=["VDD", "VSS"])
    command.add_argument("--instance", required=True)
    command.add_argument("--expect", type=float, required=True)
    command.add_argument("--bumps", required=True)
    command.add_argument("--supply", type=float, required=True)
    command.add_argument("--probe-w", type=float, required=True)
    command.add_argument("--margin", type=float, required=True)
    command.add_argument("--die", type=float, nargs=2, required=True)
    command.add_argument("--edge", type=float, default=5.4)
    command = commands.add_parser("report")
    command.add_argument("--check", required=True)
    command.add_argument("--before")
    command.add_argument("--before-label", default="the earlier grid")
    command.add_argument("--signoff", required=True)
    command.add_argument("--signoff-note", default="")
    command.add_argument("--estimate", action="append", default=[])
    command.add_argument("--bumps", required=True)
    command.add_argument("--table-bumps")
    command.add_argument("--bump-note", default="")
    command.add_argument("--label", required=True)
    command.add_argument("--note", required=True)
    command.add_argument("--open", action="append", default=[])
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "split":
        split(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
