# ==============================================================================
#  placement_units.py  Placed cells coloured by unit, with data flow
# ==============================================================================

import argparse
import collections
import os
import sys
import tempfile
import traceback

import numpy
import odb

# Qt runs without a display. The fonts need a QGuiApplication, and the
# painter crashes openroad without one.
os.environ["QT_QPA_PLATFORM"] = "offscreen"
os.environ.setdefault("XDG_RUNTIME_DIR", tempfile.mkdtemp(prefix="picture_"))
from klayout.QtCore import QPointF, QRectF, Qt
from klayout.QtGui import QBrush, QColor, QFont, QFontMetricsF, QGuiApplication, QImage, QPainter, \
    QPainterPath, QPen, QPolygonF

# ------------------------------------------------------------------------------
#  Units and colours
# ------------------------------------------------------------------------------

UNITS = [
    ("u_input",       "#4e79a7"),
    ("u_transform",   "#f28e2b"),
    ("u_weighting",   "#e15759"),
    ("u_slicer",      "#17a2b8"),
    ("u_output",      "#59a14f"),
    ("u_estimator",   "#e0b700"),
    ("u_weights",     "#b07aa1"),
    ("u_regenerator", "#ff9da7"),
    ("u_sequencer",   "#9c755f"),
    ("u_registers",   "#8cd17d"),
    ("u_clocks",      "#222222"),
]
MACROS = ["u_ring", "u_dly0", "u_dly1", "u_freq", "u_wgt", "u_chan", "u_time", "u_dec"]
WRAPPER_COLOUR = "#a0a0a0"
TREE_COLOUR    = "#5a5a5a"
OTHER_COLOUR   = "#d0d0d0"
MACRO_COLOUR   = "#ececec"

UNIT_INDEX = {name: index for index, (name, colour) in enumerate(UNITS)}
WRAPPER    = len(UNITS)
TREE       = len(UNITS) + 1
OTHER      = len(UNITS) + 2
COLOURS    = [colour for name, colour in UNITS] + [WRAPPER_COLOUR, TREE_COLOUR, OTHER_COLOUR]

# A block's samples in order, then the decisions that close the estimation
# and regeneration loops. Each step is a unit or a macro.
MAIN_PATH = ["u_input", "u_ring", "u_transform", "u_freq", "u_weighting", "u_transform", "u_time",
             "u_slicer", "u_time", "u_output"]
DECISION_PATHS = [
    ["u_slicer", "u_dec", "u_estimator", "u_transform", "u_chan", "u_weights", "u_wgt", "u_weighting"],
    ["u_slicer", "u_regenerator", "u_transform"],
]

# Unnamed cells take their unit through nets of at most this many pins.
# Larger nets are resets, enables and clocks, which join every unit.
FANOUT_LIMIT = 24
SCAN_PINS    = {"SCD", "SCE"}

# A unit's label goes on each cluster of its cells in squares of REGION um
# that holds CLUSTER_SHARE of its largest one, at most CLUSTERS labels.
REGION        = 120.0
CLUSTERS      = 2
CLUSTER_SHARE = 0.35


# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

def read_block(path):
    # read_db aborts the interpreter on a file it cannot open
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise FileNotFoundError(f"no readable database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def unit_of_name(name, macro_units):
    head = name.split(".", 1)[0]
    if "." in name and head in UNIT_INDEX:
        return UNIT_INDEX[head]
    if "." in name and head in macro_units:
        return WRAPPER
    if name.startswith("clock_"):
        return TREE
    return None


def assign_units(block, cells):
    """Unit index of every cell, by name or by its nearest named neighbour."""
    macro_units = set(MACROS)
    units = {}
    queue = collections.deque()
    for inst in cells:
        unit = unit_of_name(inst.getName(), macro_units)
        if unit is not None:
            units[inst.getId()] = unit
            queue.append(inst)

    # cells on a net that keeps its unit's name
    for net in block.getNets():
        unit = unit_of_name(net.getName(), macro_units)
        if unit is None or unit in (WRAPPER, TREE):
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getId() not in units and not inst.getMaster().isBlock():
                units[inst.getId()] = unit
                queue.append(inst)

    # breadth first through small nets, skipping scan connections, from
    # unit cells only
    expanded = set()
    while queue:
        inst = queue.popleft()
        unit = units[inst.getId()]
        if unit in (WRAPPER, TREE):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getId() in expanded or iterm.getMTerm().getName() in SCAN_PINS:
                continue
            expanded.add(net.getId())
            if net.getSigType() in ("POWER", "GROUND", "CLOCK", "RESET"):
                continue
            pins = net.getITerms()
            if len(pins) > FANOUT_LIMIT:
                continue
            for other in pins:
                neighbour = other.getInst()
                if neighbour.getId() in units or other.getMTerm().getName() in SCAN_PINS:
                    continue
                if neighbour.getMaster().isBlock():
                    continue
                units[neighbour.getId()] = unit
                queue.append(neighbour)
    return units


# ------------------------------------------------------------------------------
#  Drawing
# ------------------------------------------------------------------------------

class Canvas:
    """Image with the die mapped to a strip of it, y upwards in microns."""

    def __init__(self, die, width, top, bottom, margin=20):
        self.die = die
        self.margin = margin
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.top = top
        strip = (die[3] - die[1]) * self.scale
        self.strip_bottom = top + strip
        self.image = QImage(width, int(top + strip + bottom), QImage.Format_RGB32)
        self.image.fill(QColor("#ffffff"))
        self.painter = QPainter(self.image)
        self.painter.setRenderHint(QPainter.Antialiasing, True)
        self.painter.setRenderHint(QPainter.TextAntialiasing, True)

    def point(self, x, y):
        return QPointF(self.margin + (x - self.die[0]) * self.scale, self.top + (self.die[3] - y) * self.scale)

    def rect(self, box):
        corner = self.point(box[0], box[3])
        return QRectF(corner.x, corner.y, (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale)

    @staticmethod
    def font(size, bold=False):
        font = QFont("DejaVu Sans", 1)
        font.setPixelSize(size)
        font.setBold(bold)
        return font

    def text(self, position, words, size, colour="#000000", bold=False):
        """words from a baseline point, giving their width"""
        font = self.font(size, bold)
        self.painter.setFont(font)
        self.painter.setPen(pen(colour))
        self.painter.drawText(position, words)
        return QFontMetricsF(font).horizontalAdvance(words)

    def centred(self, centre, words, size, colour="#000000", bold=False):
        metrics = QFontMetricsF(self.font(size, bold))
        start = QPointF(centre.x - metrics.horizontalAdvance(words) / 2, centre.y + metrics.ascent() / 2 - 1)
        self.text(start, words, size, colour, bold)

    def label_box(self, centre, words, size, bold=True):
        metrics = QFontMetricsF(self.font(size, bold))
        width = metrics.horizontalAdvance(words) + 8
        height = metrics.height() + 2
        left = min(max(centre.x - width / 2, 2), self.image.width() - width - 2)
        return QRectF(left, centre.y - height / 2, width, height)

    def label(self, centre, words, size, back, bold=True, colour=None):
        """words on a rounded box centred on a point"""
        box = self.label_box(centre, words, size, bold)
        shade = QColor(back)
        if colour is None:
            colour = "#000000" if 0.299 * shade.red + 0.587 * shade.green + 0.114 * shade.blue > 140 else "#ffffff"
        self.painter.setPen(pen("#ffffff", 1.0))
        self.painter.setBrush(QBrush(shade))
        self.painter.drawRoundedRect(box, 3, 3)
        metrics = QFontMetricsF(self.font(size, bold))
        self.text(QPointF(box.left + 4, box.top + 1 + metrics.ascent()), words, size, colour, bold)

    def arrow(self, start, end, colour, width, dashed=False, start_box=None, end_box=None, bend=0.15):
        """arrow bowed to its right, cut back to the edges of its label boxes"""
        dx, dy = end.x - start.x, end.y - start.y
        length = (dx * dx + dy * dy) ** 0.5
        if length < 1:
            return
        offset = min(bend * length, 20.0) / length
        control = QPointF((start.x + end.x) / 2 - dy * offset, (start.y + end.y) / 2 + dx * offset)

        def cut(point, towards, box):
            """point moved towards another until it leaves its box"""
            ux, uy = towards.x - point.x, towards.y - point.y
            size = (ux * ux + uy * uy) ** 0.5
            ux, uy = ux / size, uy / size
            if box is None:
                return point, ux, uy
            limits = [box.width / 2 / abs(ux)] if abs(ux) > 1e-9 else []
            limits += [box.height / 2 / abs(uy)] if abs(uy) > 1e-9 else []
            step = min(limits) + 3
            return QPointF(point.x + ux * step, point.y + uy * step), ux, uy

        first, _, _ = cut(start, control, start_box)
        tip, ux, uy = cut(end, control, end_box)
        if abs(tip.x - first.x) + abs(tip.y - first.y) < 14:
            return
        head = 3 * width + 5
        path = QPainterPath(first)
        path.quadTo(control, QPointF(tip.x + ux * head * 0.8, tip.y + uy * head * 0.8))
        self.painter.setPen(pen(colour, width, Qt.DashLine if dashed else Qt.SolidLine))
        self.painter.setBrush(Qt.NoBrush)
        self.painter.drawPath(path)
        self.painter.setPen(Qt.NoPen)
        self.painter.setBrush(QBrush(QColor(colour)))
        self.painter.drawPolygon(QPolygonF([
            tip,
            QPointF(tip.x + ux * head + uy * head * 0.45, tip.y + uy * head - ux * head * 0.45),
            QPointF(tip.x + ux * head - uy * head * 0.45, tip.y + uy * head + ux * head * 0.45)]))

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG", 0):
            raise RuntimeError(f"cannot write {path}")


def pen(colour, width=1.0, style=Qt.SolidLine):
    line = QPen(QBrush(QColor(colour)), width)
    line.setStyle(style)
    return line


def database_name(path):
    """path from the build folder on, or the file and its folder"""
    parts = os.path.abspath(path).split(os.sep)
    start = len(parts) - 1 - parts[::-1].index("build") if "build" in parts[:-1] else len(parts) - 2
    return "/".join(parts[start:])


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def blend(colour, amount):
    """colour mixed with white, amount 1 giving the colour itself"""
    base = QColor(colour)
    return QColor(int(255 - (255 - base.red) * amount), int(255 - (255 - base.green) * amount),
                  int(255 - (255 - base.blue) * amount))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--tile", type=int, default=2, help="pixels a side of one colour tile")
    arguments = parser.parse_args()

    block = read_block(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)

    # cells
    macros = {}
    cells = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[inst.getName().split(".", 1)[0]] = box_um(inst.getBBox(), dbu)
        elif master.getType() == "CORE" and inst.isPlaced():
            cells.append(inst)
        elif master.getType() == "CORE":
            unplaced += 1
    if unplaced or not cells:
        raise RuntimeError(f"{arguments.database} holds {unplaced} unplaced cells and {len(cells)} placed")
    missing = [name for name in MACROS if name not in macros]
    if missing:
        raise RuntimeError(f"{arguments.database} has no macro {' '.join(missing)}")
    units = assign_units(block, cells)

    application = QGuiApplication([sys.argv[0]])
    canvas = Canvas(die, arguments.width, top=80, bottom=84)
    painter = canvas.painter

    # cell area of each unit in square tiles, and in regions for the labels
    tile = arguments.tile
    tile_area = (tile / canvas.scale) ** 2
    columns = int((die[2] - die[0]) * canvas.scale / tile) + 1
    rows = int((die[3] - die[1]) * canvas.scale / tile) + 1
    area = numpy.zeros((len(COLOURS), rows, columns))
    region_shape = (len(COLOURS), int((die[3] - die[1]) / REGION) + 1, int((die[2] - die[0]) / REGION) + 1)
    region_area = numpy.zeros(region_shape)
    region_x = numpy.zeros(region_shape)
    region_y = numpy.zeros(region_shape)
    counts = collections.Counter()
    for inst in cells:
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        cell_area = box.getDX() * box.getDY() / dbu / dbu
        unit = units.get(inst.getId(), OTHER)
        counts[unit] += 1
        pixel = canvas.point(x, y)
        area[unit, int((pixel.y - canvas.top) / tile), int((pixel.x - canvas.margin) / tile)] += cell_area
        place = (unit, int((y - die[1]) / REGION), int((x - die[0]) / REGION))
        region_area[place] += cell_area
        region_x[place] += x * cell_area
        region_y[place] += y * cell_area

    # Each tile takes the colour of its largest unit, in three shades by
    # density. Whole-pixel tiles in few shades keep the file small.
    total = area.sum(axis=0)
    largest = area.argmax(axis=0)
    painter.setPen(Qt.NoPen)
    painter.setRenderHint(QPainter.Antialiasing, False)
    for row, column in zip(*numpy.nonzero(total)):
        density = total[row, column] / tile_area
        shade = 1.0 if density > 0.4 else 0.7 if density > 0.15 else 0.4
        painter.setBrush(QBrush(blend(COLOURS[largest[row, column]], shade)))
        painter.drawRect(QRectF(canvas.margin + int(column) * tile, canvas.top + int(row) * tile, tile, tile))
    painter.setRenderHint(QPainter.Antialiasing, True)

    # outline and macros
    painter.setBrush(Qt.NoBrush)
    painter.setPen(pen("#000000", 1.5))
    painter.drawRect(canvas.rect(core))
    for name in MACROS:
        painter.setPen(pen("#505050", 1.2))
        painter.setBrush(QBrush(QColor(MACRO_COLOUR)))
        painter.drawRect(canvas.rect(macros[name]))

    # A unit is labelled at each of its large clusters, since most units
    # spread over both bands and their mean position falls on the macros.
    steps = collections.defaultdict(list)
    for number, name in enumerate(MAIN_PATH, 1):
        steps[name].append(str(number))
    places = {}
    for name, box in macros.items():
        places[name] = [canvas.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]
    for port, prefix in (("s_axis", "s_axis_"), ("m_axis", "m_axis_")):
        pins = [box_um(bterm.getBBox(), dbu) for bterm in block.getBTerms() if bterm.getName().startswith(prefix)]
        if not pins:
            raise RuntimeError(f"{arguments.database} has no {prefix}* port")
        x = sum(box[0] + box[2] for box in pins) / 2 / len(pins)
        y = sum(box[1] + box[3] for box in pins) / 2 / len(pins)
        places[port] = [canvas.point(x, min(max(y, core[1] + 25), core[3] - 25))]
    for index, (name, colour) in enumerate(UNITS):
        if name == "u_clocks" or not region_area[index].any():
            continue
        found = region_area[index]
        window = found.copy()
        window[1:, :] += found[:-1, :]
        window[:-1, :] += found[1:, :]
        window[:, 1:] += found[:, :-1]
        window[:, :-1] += found[:, 1:]
        peak = window.max()
        places[name] = []
        while len(places[name]) < CLUSTERS and window.max() >= CLUSTER_SHARE * peak:
            row, column = numpy.unravel_index(window.argmax(), window.shape)
            rows_near = slice(max(row - 1, 0), row + 2)
            columns_near = slice(max(column - 2, 0), column + 3)
            weight = found[rows_near, columns_near].sum()
            places[name].append(canvas.point(region_x[index][rows_near, columns_near].sum() / weight,
                                             region_y[index][rows_near, columns_near].sum() / weight))
            window[max(row - 2, 0):row + 3, max(column - 4, 0):column + 5] = 0
    missing = sorted({name for name in MAIN_PATH + sum(DECISION_PATHS, []) if not places.get(name)})
    if missing:
        raise RuntimeError(f"{arguments.database} has no cells of {' '.join(missing)}")
    words, boxes = {}, {}
    for name in places:
        numbers = ", ".join(steps.get(name, []))
        words[name] = f"{numbers}  {name}" if numbers else name
        boxes[name] = [canvas.label_box(place, words[name], 13) for place in places[name]]

    # A path takes one cluster of each step, those that give it the shortest
    # length, so that every arrow leaves the cluster that the one before
    # reached. Decision paths are drawn first and the main path over them.
    def route(path, colour, width, dashed=False):
        def distance(first, second):
            return abs(first.x - second.x) + abs(first.y - second.y)

        costs = [[(0.0, None)] * len(places[path[0]])]
        for before, name in zip(path, path[1:]):
            costs.append([min((costs[-1][index][0] + distance(places[before][index], place), index)
                              for index in range(len(places[before]))) for place in places[name]])
        chosen = [min(range(len(costs[-1])), key=lambda index: costs[-1][index][0])]
        for step in range(len(path) - 1, 0, -1):
            chosen.insert(0, costs[step][chosen[0]][1])
        for step in range(len(path) - 1):
            first, second = path[step], path[step + 1]
            canvas.arrow(places[first][chosen[step]], places[second][chosen[step + 1]], colour, width, dashed,
                         boxes[first][chosen[step]], boxes[second][chosen[step + 1]])

    for path in DECISION_PATHS:
        route(path, "#707070", 1.4, dashed=True)
    route(["s_axis"] + MAIN_PATH + ["m_axis"], "#000000", 2.2)
    for name in places:
        back = MACRO_COLOUR if name in macros else "#ffffff" if name in ("s_axis", "m_axis") else \
            COLOURS[UNIT_INDEX[name]]
        for place in places[name]:
            canvas.label(place, words[name], 13, back)

    # title and data flow
    title = f"stint_fde cells by unit: {database_name(arguments.database)}, {len(cells):,} cells"
    canvas.text(QPointF(canvas.margin, 22), title, 17, bold=True)
    lines = [("Data flow", "#000000",
              ["s_axis"] + [f"{number} {name}" for number, name in enumerate(MAIN_PATH, 1)] + ["m_axis"])]
    lines += [("Decisions" if index == 0 else "", "#606060", path) for index, path in enumerate(DECISION_PATHS)]
    y = 24
    for heading, colour, path in lines:
        if heading:
            x = canvas.margin + 92
            y += 22
            canvas.text(QPointF(canvas.margin, y), heading, 14, colour, bold=True)
        else:
            x += 24
        for index, name in enumerate(path):
            if index:
                x += canvas.text(QPointF(x, y), "\u2192", 14, colour) + 6
            x += canvas.text(QPointF(x, y), name, 14, colour) + 6

    # legend
    y = canvas.strip_bottom + 26
    x = canvas.margin
    entries = [(name, colour, counts[index]) for index, (name, colour) in enumerate(UNITS)]
    entries += [("SRAM wrappers", WRAPPER_COLOUR, counts[WRAPPER]), ("clock tree", TREE_COLOUR, counts[TREE]),
                ("no named neighbour", OTHER_COLOUR, counts[OTHER])]
    for name, colour, count in entries:
        if x > canvas.image.width() - 230:
            x = canvas.margin
            y += 24
        painter.setPen(pen("#404040", 0.8))
        painter.setBrush(QBrush(QColor(colour)))
        painter.drawRect(QRectF(x, y - 12, 14, 14))
        x += 20 + canvas.text(QPointF(x + 20, y), f"{name} ({count:,})", 13) + 22
    canvas.text(QPointF(canvas.margin, y + 26), "Unnamed cells take the unit of the nearest named cell through "
                f"nets of up to {FANOUT_LIMIT} pins. Clock tree cells are those named clock_*. "
                "Numbers give the order of the data flow.", 12, "#404040")

    canvas.save(arguments.picture)
    size = os.path.getsize(arguments.picture)
    print(f"placement_units: wrote {arguments.picture} ({canvas.image.width()} x {canvas.image.height()}, "
          f"{size // 1024} kB)")
    for name, colour, count in entries:
        print(f"  {name:<20} {count:>7}")
    del application


# Leaving through the interpreter's teardown with the painter still open
# crashes openroad, so a failure exits at once.
if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        os._exit(1)
