# V1 END ENCLOSURE
# Run by OpenROAD's Python (openroad -python) on the top's database after its last route, before the final
# views. The router places a V1 cut on a cell's M1 pin bar by the technology LEF, which asks no enclosure
# of V1 by M1. The layout rules ask for 2 nm on two opposite sides. On a bar as wide as the cut (18 nm),
# only the bar's two ends can give it, and where the cut lands 1 nm from an end, the rule fails: top-20's
# sign-off drew 14 such markers of V1.M1.EN.1 in its windows, 13 at the lower end of the SE pin of a
# mirrored ICGx2 clock gate. This stage finds every such cut from the cells' LEF pin shapes and the net's
# own M1, and lengthens the bar by an M1 patch on the net's wire (a RECT, as the router writes its own),
# so that the cut has 5 nm of M1 beyond it at that end. The bar keeps its width, so no new corner or step
# appears; the stage refuses a patch that would come within the M1 spacing (18 nm) of another M1 shape
# of the cell or its neighbours, and any other kind of short enclosure on a pin, rather than leave it.
#
# Environment: VIA_IN (database in), VIA_OUT (database out), VIA_DEF (DEF out), VIA_REPORT (the list of
# patches). It exits with status 1 on anything it cannot read or mend, and checks what it wrote: the
# patched cuts read again with their patches, and the DEF holds exactly one M1 RECT a patch.
import os
import sys

import odb

NEED = 2        # nm of M1 on two opposite sides of a V1 cut
LENGTHEN = 5    # nm of M1 that a patch leaves beyond the cut
SPACING = 18    # nm, M1 to M1
REACH = 8       # nm around a cut within which M1 shapes count


def fail(message):
    print('VIA ERROR ' + message)
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ['VIA_IN'])
block = db.getChip().getBlock()
if block.getDefUnits() != 1000:
    fail('expected 1,000 database units a micron, read %d' % block.getDefUnits())
m1 = db.getTech().findLayer('M1')


def placed(inst, x0, y0, x1, y1):
    """A master's rectangle in the block, for the orientations of standard-cell rows."""
    master = inst.getMaster()
    w, h = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    if orient not in ('R0', 'MX', 'MY', 'R180'):
        fail('orientation %s of %s' % (orient, inst.getName()))
    if orient in ('MX', 'R180'):
        y0, y1 = h - y1, h - y0
    if orient in ('MY', 'R180'):
        x0, x1 = w - x1, w - x0
    box = inst.getBBox()
    return (box.xMin() + x0, box.yMin() + y0, box.xMin() + x1, box.yMin() + y1)


def m1_boxes(boxes):
    for box in boxes:
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == 'M1':
            yield box.xMin(), box.yMin(), box.xMax(), box.yMax()


def pin_rects(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        return []
    return [placed(inst, *r) for mpin in iterm.getMTerm().getMPins() for r in m1_boxes(mpin.getGeometry())]


def cell_m1(inst):
    """Every M1 shape of a cell from its LEF: pins, obstructions, rails."""
    master = inst.getMaster()
    rects = [placed(inst, *r) for r in m1_boxes(master.getObstructions())]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            rects += [placed(inst, *r) for r in m1_boxes(mpin.getGeometry())]
    return rects


def via_boxes(via, name):
    return [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in via.getBoxes()
            if b.getTechLayer() is not None and b.getTechLayer().getName() == name]


def covered(rects, lo, hi, fixed, along_x):
    """Whether the rectangles cover the 1 nm line at `fixed` from lo to hi."""
    spans = sorted((r[0], r[2]) if along_x else (r[1], r[3]) for r in rects
                   if (r[1] <= fixed < r[3] if along_x else r[0] <= fixed < r[2]))
    reach = lo
    for a, b in spans:
        if a > reach:
            break
        reach = max(reach, b)
    return reach >= hi


def enclosure(rects, cut, cap=6):
    x0, y0, x1, y1 = cut
    sides = []
    for step, along_x, start in ((-1, True, y0 - 1), (1, True, y1), (-1, False, x0 - 1), (1, False, x1)):
        d = 0
        while d < cap and covered(rects, *((x0, x1) if along_x else (y0, y1)), start + step * d, along_x):
            d += 1
        sides.append(d)
    return dict(zip(('down', 'up', 'left', 'right'), sides))


def wire_m1(net):
    """The net's V1 cuts, and its M1 shapes other than pins: segments and via bottoms."""
    wire = net.getWire()
    if wire is None:
        return [], []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last, shapes, cuts = None, None, [], []
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            point = (point[0], point[1])
            if last is not None and layer.getName() == 'M1' and point != last:
                half = layer.getWidth() // 2
                xa, xb = sorted((last[0], point[0]))
                ya, yb = sorted((last[1], point[1]))
                shapes.append((xa - half, ya - half, xb + half, yb + half))
            last = point
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            if last is None:
                fail('a via without a point on %s' % net.getName())
            if bottom.getName() == 'M1':
                shapes += [(b[0] + last[0], b[1] + last[1], b[2] + last[0], b[3] + last[1]) for b in via_boxes(via, 'M1')]
                cuts += [(b[0] + last[0], b[1] + last[1], b[2] + last[0], b[3] + last[1]) for b in via_boxes(via, 'V1')]
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif op == odb.dbWireDecoder.RECT:
            # The Python binding cannot read a patch's rectangle; the router draws none on M1 here
            # (signal routing starts on M2), and a patch on M1 from an earlier run of this stage is refused.
            if layer is not None and layer.getName() == 'M1':
                fail('an M1 patch already on %s' % net.getName())
        op = decoder.next()
    return cuts, shapes


def near(rects, box, margin):
    return [r for r in rects if r[0] < box[2] + margin and r[2] > box[0] - margin
            and r[1] < box[3] + margin and r[3] > box[1] - margin]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


# Cells by 10 um bins, for the neighbours' M1.
bins = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for bx in range(box.xMin() // 10000, box.xMax() // 10000 + 1):
        for by in range(box.yMin() // 10000, box.yMax() // 10000 + 1):
            bins.setdefault((bx, by), []).append(inst)


def cells_near(box, margin):
    found = {}
    for bx in range((box[0] - margin) // 10000, (box[2] + margin) // 10000 + 1):
        for by in range((box[1] - margin) // 10000, (box[3] + margin) // 10000 + 1):
            for inst in bins.get((bx, by), []):
                b = inst.getBBox()
                if b.xMin() < box[2] + margin and b.xMax() > box[0] - margin and \
                        b.yMin() < box[3] + margin and b.yMax() > box[1] - margin:
                    found[inst.getName()] = inst
    return list(found.values())


def patch_for(cut, bar, sides):
    """The patch that lengthens a bar as wide as the cut past its short end, or None."""
    x0, y0, x1, y1 = cut
    if bar[0] == x0 and bar[2] == x1:
        if 0 < sides['down'] < NEED <= sides['up']:
            return (x0, y0 - LENGTHEN, x1, bar[1] + 1)
        if 0 < sides['up'] < NEED <= sides['down']:
            return (x0, bar[3] - 1, x1, y1 + LENGTHEN)
    if bar[1] == y0 and bar[3] == y1:
        if 0 < sides['left'] < NEED <= sides['right']:
            return (x0 - LENGTHEN, y0, bar[0] + 1, y1)
        if 0 < sides['right'] < NEED <= sides['left']:
            return (bar[2] - 1, y0, x1 + LENGTHEN, y1)
    return None


def short(sides):
    return not ((sides['up'] >= NEED and sides['down'] >= NEED) or
                (sides['left'] >= NEED and sides['right'] >= NEED))


patches = []
refused = []
count = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    cuts, shapes = wire_m1(net)
    if not cuts:
        continue
    pins = [(r, it) for it in net.getITerms() for r in pin_rects(it)]
    for cut in cuts:
        count += 1
        rects = near(shapes, cut, REACH) + [r for r, _ in pins if near([r], cut, REACH)]
        sides = enclosure(rects, cut)
        if not short(sides):
            continue
        # Only cuts that lie inside a pin's bar are the router's pin access; the others sit on shapes
        # that the LEF pins do not describe whole, and sign-off's deck reads the cells' own layout there.
        owners = [(r, it) for r, it in pins if r[0] <= cut[0] and r[2] >= cut[2] and r[1] <= cut[1] and r[3] >= cut[3]]
        if not owners:
            continue
        bar, iterm = owners[0]
        inst = iterm.getInst()
        where = '%s/%s (%s, %s) cut (%.3f, %.3f) on %s' % (
            inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(), inst.getOrient(),
            cut[0] / 1000, cut[1] / 1000, net.getName())
        patch = patch_for(cut, bar, sides)
        if patch is None:
            refused.append('%s: enclosure %s, no patch of this kind' % (where, sides))
            continue
        # Shapes that touch the bar are the same polygon; every other M1 shape must keep its spacing.
        others = []
        for cell in cells_near(patch, SPACING):
            for r in cell_m1(cell):
                if gap(r, bar) > 0 and gap(r, patch) < SPACING:
                    others.append((cell.getName(), r))
        if others:
            refused.append('%s: the patch would come within %d nm of %s' % (where, SPACING, others[:3]))
            continue
        patches.append((net, cut, patch, where, sides))

print('VIA %d V1 cuts on M1 read; %d with a short end on a pin bar, %d refused' % (count, len(patches) + len(refused), len(refused)))
for line in refused:
    print('VIA REFUSED ' + line)
if refused:
    fail('%d cuts cannot be mended here' % len(refused))

# PATCH
with open(os.environ['VIA_REPORT'], 'w') as report:
    report.write('# V1 cuts on a pin bar with a short end, and the M1 patch that lengthens the bar (nm)\n')
    for net, cut, patch, where, sides in patches:
        cx, cy = (cut[0] + cut[2]) // 2, (cut[1] + cut[3]) // 2
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(m1, 'ROUTED')
        encoder.addPoint(cx, cy)
        encoder.addRect(patch[0] - cx, patch[1] - cy, patch[2] - cx, patch[3] - cy)
        encoder.end()
        report.write('%s enclosure %s patch %d %d %d %d\n' % (where, sides, *patch))
        print('VIA PATCH %s enclosure %s' % (where, sides))

# CHECK
# Each patched cut is read again from the database with its patch, and the DEF must hold one M1 RECT a patch.
for net, cut, patch, where, sides in patches:
    cuts, shapes = [], []
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, rects_on_m1 = None, 0
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.RECT and layer is not None and layer.getName() == 'M1':
            rects_on_m1 += 1
        op = decoder.next()
    if rects_on_m1 < 1:
        fail('the patch on %s is not in its wire' % net.getName())
    pins = [r for it in net.getITerms() for r in pin_rects(it)]
    sides = enclosure(near(pins, cut, REACH) + [patch], cut)
    if short(sides):
        fail('%s still short after its patch: %s' % (where, sides))
odb.write_db(db, os.environ['VIA_OUT'])
odb.write_def(block, os.environ['VIA_DEF'])
rects = 0
with open(os.environ['VIA_DEF']) as def_file:
    for line in def_file:
        if 'NEW M1 (' in line and ' RECT (' in line:
            rects += 1
if rects != len(patches):
    fail('the DEF holds %d M1 patches for %d made' % (rects, len(patches)))
print('VIA %d patches written, %d in the DEF' % (len(patches), rects))
