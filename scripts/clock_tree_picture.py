# ==============================================================================
#  clock_tree_picture.py  clk_smp trunk, taps and gates over the outline
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import traceback

from placement_units import Canvas, box_um, database_name, pen, read_block
from klayout.QtCore import QPointF, QRectF, Qt
from klayout.QtGui import QBrush, QColor, QGuiApplication, QPainterPath, QPolygonF

TAP_NAME = re.compile(r"^clock_tap_((north|south)_\d+|hclk)(_\d+)?(_parallel_\d+)*$")
PAD_NAME = re.compile(r"^clock_(pad_|tap_)((north|south)_\d+|hclk)(_\d+|_polarity)")
PARALLEL = re.compile(r"(_parallel_\d+)+$")
BAND_COLOURS = {"north": "#1f5fa8", "south": "#c0392b", None: "#555555"}
ROOT_COLOUR  = "#000000"
TAP_COLOUR   = "#1e8c3a"
PAD_COLOUR   = "#8e44ad"
GATE_COLOUR  = "#e08e0b"


def is_repeater(master):
    name = master.getName()
    return any(kind in name for kind in ("__clkbuf_", "__clkinv_", "__buf_", "__inv_", "__clkdlybuf", "__dlygate"))


def is_gate(master):
    return "dlclkp" in master.getName()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def band_of(name):
    for band in ("north", "south"):
        if f"_{band}" in name:
            return band
    return None


# ------------------------------------------------------------------------------
#  Walk from the pin
# ------------------------------------------------------------------------------

def walk(block, port):
    """Trunk cells, taps, trunk nets and branch gates reached from the port.

    Every repeater between the port and a tap is a trunk cell, whatever its
    name. A tap is a cell named as one, or else a trunk repeater whose output
    feeds a branch gate. Below the taps the walk goes on through repeaters
    only to find the gates.
    """
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"no port {port} with a net")
    trunk, taps, gates, stops = [], [], [], []
    trunk_nets, tap_nets = [], []
    seen = set()
    queue = collections.deque([(bterm.getNet(), True)])
    while queue:
        net, on_trunk = queue.popleft()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if on_trunk:
            trunk_nets.append(net)
        else:
            tap_nets.append(net)
        for iterm in loads:
            inst = iterm.getInst()
            master = inst.getMaster()
            following = output_net(inst) if is_repeater(master) else None
            if following is not None and on_trunk:
                feeds_gate = any(is_gate(item.getInst().getMaster()) for item in following.getITerms()
                                 if item.isInputSignal())
                if TAP_NAME.match(inst.getName()) or feeds_gate:
                    taps.append(inst)
                    queue.append((following, False))
                else:
                    trunk.append(inst)
                    queue.append((following, True))
            elif following is not None:
                queue.append((following, False))
            elif is_gate(master):
                gates.append(inst)
            else:
                stops.append(inst)
    return bterm, trunk, taps, gates, stops, trunk_nets, tap_nets


def depth_to_taps(bterm, taps):
    """Repeaters from the pin to each tap, the tap counted."""
    depths = {}
    for tap in taps:
        count = 0
        inst = tap
        while inst is not None and count < 100:
            count += 1
            net = inst.findITerm("A").getNet() if inst.findITerm("A") is not None else None
            if net is None or bterm.getNet().getId() == net.getId():
                break
            driver = net.getFirstOutput()
            inst = driver.getInst() if driver is not None else None
        depths[tap.getName()] = count
    return depths


# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

def kind_of(inst, port_net):
    """root for a cell on the port's net, else by name"""
    if any(iterm.getNet() is not None and iterm.getNet().getId() == port_net.getId()
           for iterm in inst.getITerms() if iterm.isInputSignal()):
        return "root"
    name = PARALLEL.sub("", inst.getName())
    if name.startswith("clock_pad_"):
        return "pad"
    if name.endswith("_polarity"):
        return "polarity"
    return "stage"


def mark(painter, shape, point, radius, colour):
    painter.setPen(pen("#ffffff", 1.0))
    painter.setBrush(QBrush(QColor(colour)))
    if shape == "square":
        painter.drawRect(QRectF(point.x - radius, point.y - radius, 2 * radius, 2 * radius))
    elif shape == "diamond":
        painter.drawPolygon(QPolygonF([QPointF(point.x, point.y - radius), QPointF(point.x + radius, point.y),
                                       QPointF(point.x, point.y + radius), QPointF(point.x - radius, point.y)]))
    else:
        painter.drawEllipse(point, radius, radius)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--port", default="clk_smp")
    arguments = parser.parse_args()

    block = read_block(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    macros = {inst.getName().split(".", 1)[0]: box_um(inst.getBBox(), dbu)
              for inst in block.getInsts() if inst.getMaster().isBlock()}

    bterm, trunk, taps, gates, stops, trunk_nets, tap_nets = walk(block, arguments.port)
    if not trunk or not taps:
        raise RuntimeError(f"{arguments.database}: no trunk or no tap reached from {arguments.port}")
    names = " ".join(inst.getName() for inst in trunk)
    shape = "spine" if "_spine_" in names else "H tree" if re.search(r"_(west|east)_1_", names) else "trunk"

    application = QGuiApplication([sys.argv[0]])
    canvas = Canvas(die, arguments.width, top=74, bottom=70)
    painter = canvas.painter
    core_rect = canvas.rect(core)
    middle = canvas.point(0, (core[1] + core[3]) / 2).y

    # outline and macros
    painter.setBrush(Qt.NoBrush)
    painter.setPen(pen("#000000", 1.5))
    painter.drawRect(core_rect)
    for name, box in macros.items():
        painter.setPen(pen("#9a9a9a", 1.2))
        painter.setBrush(QBrush(QColor("#f4f4f4")))
        painter.drawRect(canvas.rect(box))
        canvas.centred(canvas.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), name, 14, "#9a9a9a")

    # tap to gate, faint
    painter.setPen(pen(GATE_COLOUR, 0.5))
    for net in tap_nets:
        driver = net.getFirstOutput()
        if driver is None:
            continue
        start = canvas.point(*centre(driver.getInst(), dbu))
        for iterm in net.getITerms():
            if iterm.isInputSignal() and is_gate(iterm.getInst().getMaster()):
                painter.drawLine(start, canvas.point(*centre(iterm.getInst(), dbu)))
    painter.setPen(Qt.NoPen)
    painter.setBrush(QBrush(QColor(GATE_COLOUR)))
    for gate in gates:
        point = canvas.point(*centre(gate, dbu))
        painter.drawRect(QRectF(point.x - 1.5, point.y - 1.5, 3, 3))

    # Trunk nets join each driver to every load. The stages of a band stand
    # on one line, so a wire along the band is drawn as an arc away from the
    # macro row, higher for a longer wire, and the branches stay apart.
    pin_box = box_um(bterm.getBBox(), dbu)
    pin = canvas.point((pin_box[0] + pin_box[2]) / 2, (pin_box[1] + pin_box[3]) / 2)
    half = core_rect.width / 2
    for net in trunk_nets:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if drivers:
            xs, ys = zip(*[centre(inst, dbu) for inst in drivers])
            start = canvas.point(sum(xs) / len(xs), sum(ys) / len(ys))
            colour = BAND_COLOURS[band_of(drivers[0].getName())]
        else:
            start = pin
            colour = ROOT_COLOUR
        painter.setPen(pen(colour, 1.8))
        painter.setBrush(Qt.NoBrush)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            end = canvas.point(*centre(iterm.getInst(), dbu))
            dx, dy = end.x - start.x, end.y - start.y
            if abs(dx) > 12 and abs(dy) < 0.1 * abs(dx):
                room = start.y - core_rect.top - 6 if start.y < middle else core_rect.bottom - start.y - 6
                lift = room * min(1.0, abs(dx) / half) ** 0.6 * (-1 if start.y < middle else 1)
                path = QPainterPath(start)
                path.quadTo(QPointF((start.x + end.x) / 2, (start.y + end.y) / 2 + 2 * lift), end)
                painter.drawPath(path)
            else:
                painter.drawLine(start, end)

    # stages, one mark for the cells side by side on one output net
    stages = collections.OrderedDict()
    for inst in trunk:
        stages.setdefault(output_net(inst).getId(), []).append(inst)
    usual = collections.Counter(len(cells) for cells in stages.values()
                                if kind_of(cells[0], bterm.getNet()) == "stage").most_common(1)
    usual = usual[0][0] if usual else 1
    counts = collections.Counter()
    padding = collections.Counter()
    for cells in stages.values():
        first = cells[0]
        kind = kind_of(first, bterm.getNet())
        counts[kind] += 1
        counts[kind + " cells"] += len(cells)
        xs, ys = zip(*[centre(inst, dbu) for inst in cells])
        point = canvas.point(sum(xs) / len(xs), sum(ys) / len(ys))
        if kind in ("pad", "polarity"):
            found = PAD_NAME.match(first.getName())
            padding[found.group(2) if found else first.getName()] += len(cells)
            mark(painter, "circle", point, 3.5, PAD_COLOUR)
            continue
        radius = 4.0 + 1.2 * len(cells)
        if kind == "root":
            mark(painter, "square", point, radius, ROOT_COLOUR)
        else:
            mark(painter, "circle", point, radius, BAND_COLOURS[band_of(first.getName())])
        if len(cells) != usual:
            inside = 1 if point.y < middle else -1
            canvas.label(QPointF(point.x, point.y + inside * (radius + 8)), f"{len(cells)}", 11, "#ffffff")

    # taps, one mark for a tap and its extra drivers
    groups = collections.OrderedDict()
    for inst in taps:
        found = TAP_NAME.match(inst.getName())
        groups.setdefault(found.group(1) if found else inst.getName(), []).append(inst)
    for key, cells in groups.items():
        xs, ys = zip(*[centre(inst, dbu) for inst in cells])
        point = canvas.point(sum(xs) / len(xs), sum(ys) / len(ys))
        mark(painter, "diamond", point, 7, TAP_COLOUR)
        outside = -1 if point.y < middle else 1
        index = key.rsplit("_", 1)[-1]
        canvas.label(QPointF(point.x, point.y + outside * 17), index, 11, TAP_COLOUR)
        if len(cells) > 1:
            canvas.label(QPointF(point.x + 17, point.y - outside * 9), f"{len(cells)}", 11, "#ffffff")
        if padding.get(key):
            canvas.label(QPointF(point.x - 22, point.y + outside * 17), f"{padding[key]}", 11, "#ffffff",
                         colour=PAD_COLOUR)

    # other loads, such as the hclk mux
    for inst in stops:
        point = canvas.point(*centre(inst, dbu))
        painter.setPen(pen("#000000", 1.6))
        painter.setBrush(Qt.NoBrush)
        painter.drawEllipse(point, 6, 6)
        canvas.text(QPointF(point.x + 8, point.y + 16), inst.getName().replace(".u_cell", ""), 11)

    # pin
    painter.setPen(Qt.NoPen)
    painter.setBrush(QBrush(QColor(ROOT_COLOUR)))
    painter.drawPolygon(QPolygonF([QPointF(pin.x - 9, pin.y - 7), QPointF(pin.x + 3, pin.y),
                                   QPointF(pin.x - 9, pin.y + 7)]))
    canvas.text(QPointF(pin.x - 6, pin.y + 30), arguments.port, 13, bold=True)

    # title and legend
    depths = depth_to_taps(bterm, [cells[0] for cells in groups.values()])
    low, high = min(depths.values()), max(depths.values())
    depth_text = f"{low} cells from the pin to every tap" if low == high else \
        f"{low} to {high} cells from the pin to a tap"
    extra = sum(len(cells) - 1 for cells in groups.values())
    title = f"stint_fde {arguments.port} tree ({shape}): {database_name(arguments.database)}"
    canvas.text(QPointF(canvas.margin, 22), title, 17, bold=True)
    padded = counts["pad cells"] + counts["polarity cells"]
    canvas.text(QPointF(canvas.margin, 44),
                f"{counts['root cells']} root cells, {counts['stage']} trunk stages of {counts['stage cells']} "
                f"cells, {len(groups)} taps with {extra} extra drivers, "
                + (f"{padded} padding and polarity cells, " if padded else "")
                + f"{len(gates)} branch gates. {depth_text}.", 14)
    canvas.text(QPointF(canvas.margin, 64), "Lines join each driver to its loads, arcs where the wire runs along "
                f"a band. A stage is {usual} cells side by side on one net unless a number gives another count. "
                "Beside a tap, black gives its drivers" + (", purple the padding and polarity cells ahead of it."
                                                          if padded else "."), 12, "#404040")

    y = canvas.strip_bottom + 28
    x = canvas.margin
    entries = [("square", ROOT_COLOUR, "root"),
               ("circle", BAND_COLOURS["north"], "north trunk stage"),
               ("circle", BAND_COLOURS["south"], "south trunk stage"),
               ("diamond", TAP_COLOUR, "tap and its extra drivers, with its index"),
               ("square", GATE_COLOUR, "branch gate (sdlclkp)")]
    if padded:
        entries.insert(3, ("circle", PAD_COLOUR, "tap padding or polarity"))
    for shape_name, colour, label in entries:
        mark(painter, shape_name, QPointF(x + 7, y - 5), 6, colour)
        x += 20 + canvas.text(QPointF(x + 20, y), label, 13) + 28
    kinds = collections.Counter(inst.getMaster().getName().replace("sky130_fd_sc_hd__", "") for inst in stops)
    stop_text = ", ".join(f"{count} {name}" for name, count in kinds.most_common())
    canvas.text(QPointF(canvas.margin, y + 26), "Other loads of the tree above the gates (open circles): "
                f"{stop_text or 'none'}.", 12, "#404040")

    canvas.save(arguments.picture)
    print(f"clock_tree_picture: wrote {arguments.picture} ({canvas.image.width()} x {canvas.image.height()}, "
          f"{os.path.getsize(arguments.picture) // 1024} kB), {shape}")
    for kind in ("root", "stage", "pad", "polarity"):
        print(f"  {kind:<10} {counts[kind]:>4} nets {counts[kind + ' cells']:>4} cells")
    print(f"  taps       {len(groups):>4} with {extra} extra drivers")
    print(f"  gates      {len(gates):>4}")
    print(f"  depth      {dict(sorted(collections.Counter(depths.values()).items()))}")
    print(f"  stops      {' '.join(inst.getName() for inst in stops)}")
    del application


# Leaving through the interpreter's teardown with the painter still open
# crashes openroad, so a failure exits at once.
if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        os._exit(1)
