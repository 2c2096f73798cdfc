# ==============================================================================
#  check_floorplan.py  Floorplan and scan targets on a placed database
# ==============================================================================

import fnmatch
import os
import re
import sys

import odb

# starting utilization (percent) and width to height of the outline
TARGET_UTILIZATION = 45.0
TARGET_ASPECT = 5.0
TOP_SIGNAL_LAYER = "met4"

results = []


def check(name, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {figure}")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"export\s+(\w+)\s*=\s*(.*)", line)
            if not match:
                raise ValueError(f"{path}:{number}: not a setting: {line}")
            settings[match[1]] = match[2].split()
    return settings


def box_um(box, dbu):
    return [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


BUFFER_PREFIXES = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__dlygate",
                   "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__clkdlybuf")
CLOCK_CELL_PREFIXES = BUFFER_PREFIXES + ("sky130_fd_sc_hd__clkinv_", "sky130_fd_sc_hd__inv_")


def is_buffer(inst, prefixes=BUFFER_PREFIXES):
    return inst.getMaster().getName().startswith(prefixes)


def output_net(inst):
    q = inst.findITerm("Q")
    if q is not None:
        return q.getNet()
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def loads(net):
    """Scan pins, latch inputs and ports that a net reaches through buffers."""
    found, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if is_buffer(inst):
            following = output_net(inst)
            if following is not None:
                more, more_ports = loads(following)
                found += more
                ports += more_ports
        elif pin == "SCD" or (pin == "D" and "lockup" in inst.getName()):
            found.append(inst)
    return found, ports


def branch_of(inst):
    """The clock branch of a register: the gate, mux or port at the root of its clock."""
    iterm = inst.findITerm("CLK") or inst.findITerm("GATE_N")
    net = iterm.getNet() if iterm else None
    while net is not None:
        if net.getBTerms():
            return net.getName()
        driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
        if driver is None:
            return net.getName()
        source = driver.getInst()
        if not is_buffer(source, CLOCK_CELL_PREFIXES):
            name = source.getName()
            if "hclk_mux" in name:
                return "hclk"
            if "gate_eq" in name:
                return "clk_eq"
            if "gate_blk" in name:
                return "clk_blk"
            if name.startswith("clock_free"):
                return "clk_smp"
            return net.getName()
        net = source.findITerm("A").getNet()
    return "none"


def check_chains(block, settings):
    count = int(settings["SCAN_CHAINS"][0])
    plain_patterns = settings["SCAN_PLAIN"]
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.findITerm("SCD") is not None}
    seen, lengths, problems, branches_by_chain = set(), [], [], []
    for index in range(count):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] missing")
            continue
        net, length, previous_branch, branches = bterm.getNet(), 0, None, []
        while True:
            found, ports = loads(net)
            if f"scan_out[{index}]" in ports and not found:
                break
            if len(found) != 1 or ports:
                problems.append(f"chain {index} forks or ends after {length} flops")
                break
            inst = found[0]
            if "lockup" in inst.getName():
                previous_branch = None
            else:
                branch = branch_of(inst)
                if previous_branch is not None and branch != previous_branch:
                    problems.append(f"chain {index} changes from {previous_branch} to {branch} without a lockup latch")
                previous_branch = branch
                if branch not in branches:
                    branches.append(branch)
                if inst.getName() in seen:
                    problems.append(f"{inst.getName()} is on two chains")
                    break
                seen.add(inst.getName())
                length += 1
                last = inst
            net = output_net(inst)
            if net is None:
                problems.append(f"chain {index} stops at {inst.getName()}")
                break
        if length and any(fnmatch.fnmatchcase(last.getName(), pattern) for pattern in plain_patterns):
            problems.append(f"chain {index} ends on synchronizer stage {last.getName()}")
        lengths.append(length)
        branches_by_chain.append(branches)
    missing = len(scan_flops - seen)
    hclk_chains = [index for index, branches in enumerate(branches_by_chain) if "hclk" in branches]
    if hclk_chains != [count - 1] or branches_by_chain[count - 1] != ["hclk"]:
        problems.append(f"hclk registers on chains {hclk_chains}, last chain holds {branches_by_chain[-1:]}")
    shared = lengths[:count - 1]
    if shared and max(shared) - min(shared) > max(10, 0.01 * max(shared)):
        problems.append(f"shared chains range from {min(shared)} to {max(shared)} flops")
    check("scan chains", len(lengths) == count and not missing and not problems,
          f"{len(lengths)} chains of {lengths}, {missing} scan flops on none, {problems[:2]}")


def main(odb_path, settings_path):
    settings = read_settings(settings_path)

    # read_db aborts the interpreter on a file it cannot open, before any
    # handler here runs, so the database is looked for first.
    if not os.path.isfile(odb_path) or not os.access(odb_path, os.R_OK):
        raise FileNotFoundError(f"no readable database {odb_path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None:
        raise RuntimeError(f"cannot read {odb_path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # utilization
    starting = [odb.dbDoubleProperty.find(block, name)
                for name in ("synth_cell_area_um2", "synth_macro_area_um2")]
    if None in starting:
        raise RuntimeError("the database has no starting areas from the floorplan stage")
    utilization = 100.0 * sum(item.getValue() for item in starting) / (core_width * core_height)
    setting = float(settings["CORE_UTILIZATION"][0])
    check("starting utilization", abs(utilization - TARGET_UTILIZATION) < 0.5 and setting == TARGET_UTILIZATION,
          f"{utilization:.2f} % (setting {setting:g} %, target {TARGET_UTILIZATION:g} %)")
    aspect = core_width / core_height
    check("outline", abs(aspect - TARGET_ASPECT) < 0.02 * TARGET_ASPECT,
          f"core {core_width:.1f} x {core_height:.1f} um, {aspect:.3f}:1")

    # macro row
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    order = settings["MACRO_ORDER"]
    names = [position + ".u_macro" for position in order]
    check("macros", sorted(names) == sorted(macros), f"{len(macros)} placed, {len(names)} named")
    boxes = [box_um(macros[name].getBBox(), dbu) for name in names if name in macros]
    turned = [f"{name} {macros[name].getOrient()}" for name, orient in zip(names, settings["MACRO_ORIENT"])
              if name in macros and macros[name].getOrient() != orient]
    check("macro orientation", not turned, ", ".join(turned) or "as set")
    channel = float(settings["MACRO_CHANNEL"][0])
    gaps = [east[0] - west[2] for west, east in zip(boxes, boxes[1:])]
    bottoms = {round(box[1], 3) for box in boxes}
    tallest = max(boxes, key=lambda box: box[3] - box[1])
    centred = abs((tallest[1] + tallest[3]) / 2 - (core[1] + core[3]) / 2) < 3.0
    flush = abs(boxes[-1][2] - core[2]) < 0.01
    check("macro row", len(bottoms) == 1 and min(gaps) >= channel - 0.01 and centred and flush,
          f"bottom {sorted(bottoms)}, channels {min(gaps):.2f} to {max(gaps):.2f} um, "
          f"centred {centred}, flush east {flush}")

    # keep-outs
    blocked = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()]
    channels = [[west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]
                for west, east in zip(boxes, boxes[1:])]
    covered = [area for area in channels
               if any(box[0] <= area[0] and box[2] >= area[2] and box[1] <= area[1] and box[3] >= area[3]
                      for box in blocked)]
    check("channel blockages", len(covered) == len(channels), f"{len(covered)} of {len(channels)} covered")
    halo = float(settings["MACRO_HALO"][0])
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    near = [inst.getName() for inst in cells
            if any(overlaps(box_um(inst.getBBox(), dbu),
                            [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]) for box in boxes)]
    check("macro halos", not near, f"{len(near)} cells within {halo:g} um of a macro {near[:3]}")
    inside = []
    for inst in cells:
        box = box_um(inst.getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if inst.getMaster().getType() != "CORE_WELLTAP" and any(
                area[0] < x < area[2] and area[1] < y < area[3] for area in channels):
            inside.append(inst.getName())
    check("channels", not inside, f"{len(inside)} cells in the channels {inside[:3]}")

    # pins
    end = float(settings["PIN_END_SHARE"][0]) * (die[2] - die[0])
    middle = (die[1] + die[3]) / 2
    span = float(settings["PIN_MIDDLE_SPAN"][0])
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = box_um(bterm.getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if name.startswith("s_axis_"):
            placed = y >= die[3] - 1 and x <= die[0] + end
        elif name.startswith("m_axis_"):
            placed = y <= die[1] + 1 and x >= die[2] - end
        elif name in ("clk_smp", "rst_smp_n"):
            placed = x <= die[0] + 1 and abs(y - middle) <= span / 2
        else:
            placed = x <= die[0] + 1
        if not placed:
            misplaced.append(name)
    check("pin sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4]}")

    # scan flops
    plain_patterns = settings["SCAN_PLAIN"]
    scan, plain, wrong = 0, 0, []
    for inst in cells:
        pins = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
        if "CLK" not in pins or not pins & {"Q", "Q_N"}:
            continue
        kept_plain = any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in plain_patterns)
        if "SCD" in pins:
            scan += 1
        else:
            plain += 1
        if kept_plain == ("SCD" in pins):
            wrong.append(inst.getName())
    check("scan flops", scan > 0 and not wrong,
          f"{scan} scan, {plain} plain (synchronizer first stages), {len(wrong)} wrong {wrong[:3]}")

    # scan chains
    check_chains(block, settings)

    # routing layers
    tech = db.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    signal = settings["SIGNAL_LAYERS"]
    clock = settings["CLOCK_LAYERS"]
    levels = [tech.findLayer(name).getRoutingLevel() for name in signal + clock]
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if bterm.getSigType() not in ("POWER", "GROUND") and shape.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    check("routing layers", signal == ["met1", TOP_SIGNAL_LAYER] and max(levels) <= top and not high,
          f"signals {'-'.join(signal)}, clocks {'-'.join(clock)}, {len(high)} nets or pins above {TOP_SIGNAL_LAYER}")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py PLACED.odb SETTINGS.mk")
        sys.exit(2)
    try:
        status = main(sys.argv[1], sys.argv[2])
    except Exception as error:
        print(f"ERROR  {type(error).__name__}: {error}")
        print(f"{results.count(True)} passed, {results.count(False) + 1} failed")
        status = 2
    sys.exit(status)
