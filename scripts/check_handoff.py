#!/usr/bin/env python3
# ==============================================================================
#  check_handoff.py  Read-back of every hand-off view
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "scan"]
TIMEOUT = 1800
SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# GDS layer and purpose of the pin labels
LABEL_LAYERS = {"met2": (69, 5), "met3": (70, 5), "met4": (71, 5), "met5": (72, 5)}

# Words that tie a constraint file to one machine or installation
MACHINE_WORDS = [
    (r"^\s*source\b", "sources a file"),
    (r"\benv\s*\(|\$env\b|\$::env", "reads an environment variable"),
    (r"\b(open|exec|glob|file)\s", "uses a file command"),
    (r"(^|[\s\"{\[])~?/[A-Za-z]", "names an absolute path"),
    (r"PDK_ROOT|FLOW_HOME|\bbuild/", "names a tool or build folder"),
]


def expected_files():
    names = ["stint_fde.gds", "stint_fde.lef", "stint_fde.v", "crossing_skew.rpt"]
    names += [f"stint_fde_{corner}.spef" for corner in CORNERS]
    names += [f"{mode}.sdc" for mode in MODES]
    names += [f"stint_fde_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    return names


# ------------------------------------------------------------------------------
#  Tool sessions
# ------------------------------------------------------------------------------

def run_tool(command, environment, log_path):
    started = time.time()
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True,
                                text=True, timeout=TIMEOUT)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = f"time-out after {TIMEOUT} s\n"
        status = -1
    except OSError as error:
        output = f"{error}\n"
        status = -1
    seconds = time.time() - started
    with open(log_path, "w") as log:
        log.write(output)
    lines = output.splitlines()
    findings = [line for line in lines if not line.startswith(("[INFO", "[WARNING STA-1173]"))]
    failures = [line for line in lines if line.startswith("FAIL:") or re.match(r"^(Error|\[ERROR)", line)]
    if status != 0:
        failures.append(f"exit status {status}")
    if not lines or lines[-1].strip() != "done":
        failures.append("session did not finish")
    failures = [re.sub(r"^FAIL: ", "", line) for line in failures]
    kept = [line for line in findings if line.strip() != "done" and re.sub(r"^FAIL: ", "", line) not in failures]
    return seconds, failures, kept


def check_lef(handoff, logs):
    command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "check_handoff_lef.tcl")]
    return run_tool(command, {"HANDOFF": handoff}, os.path.join(logs, "lef.log"))


def check_timing(handoff, views, logs, mode, corner):
    command = ["sta", "-no_splash", "-exit", os.path.join(SCRIPTS, "check_handoff_timing.tcl")]
    environment = {"HANDOFF": handoff, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner, "FLOW_VIEWS": views}
    return run_tool(command, environment, os.path.join(logs, f"timing_{mode}_{corner}.log"))


# ------------------------------------------------------------------------------
#  Checks of our own
# ------------------------------------------------------------------------------

def lef_pins(path):
    """Size, and each pin's layer, rectangle and antenna areas, from the abstract."""
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"rects": [], "antenna": {}, "use": None, "direction": None}
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0].startswith("ANTENNA"):
                pins[pin]["antenna"][words[0]] = float(words[1])
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["rects"].append((layer, *map(float, words[1:5])))
    return size, pins


def netlist_ports(path):
    """Direction of every port bit of the first module."""
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if header is None:
        raise ValueError(f"{os.path.basename(path)}: no module found")
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                            header.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    return ports


def check_lef_pins(handoff):
    """The abstract's signal pins are the netlist's ports, with their directions."""
    started = time.time()
    _, pins = lef_pins(os.path.join(handoff, "stint_fde.lef"))
    ports = netlist_ports(os.path.join(handoff, "stint_fde.v"))
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    failures = []
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing:
        failures.append(f"{len(missing)} ports of the netlist without a pin, such as {' '.join(missing[:4])}")
    if extra:
        failures.append(f"{len(extra)} pins that are no port of the netlist, such as {' '.join(extra[:4])}")
    turned = [name for name in sorted(set(ports) & set(signals))
              if (signals[name]["direction"] or "").lower() != ports[name]]
    if turned:
        failures.append(f"{len(turned)} pins with another direction than the port, such as {' '.join(turned[:4])}")
    findings = [f"{len(signals)} signal pins for {len(ports)} netlist ports"]
    return time.time() - started, failures, findings


def check_antennas(handoff):
    """Every pin that the netlist connects has antenna areas, and no other."""
    started = time.time()
    _, pins = lef_pins(os.path.join(handoff, "stint_fde.lef"))
    with open(os.path.join(handoff, "stint_fde.v")) as netlist:
        connected = set(re.findall(r"\.\w+\(\s*([^\s()]+)\s*\)", netlist.read()))
    failures = []
    unused = []
    bare = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in connected:
            unused.append(name)
            if pin["antenna"]:
                failures.append(f"{name} is connected to no cell but has antenna areas")
        elif not any(area > 0 for area in pin["antenna"].values()):
            bare.append(name)
    if bare:
        failures.append(f"{len(bare)} connected pins without an antenna area above zero, such as {' '.join(bare[:4])}")
    covered = sum(1 for pin in pins.values() if pin["antenna"])
    findings = [f"antenna areas on {covered} signal pins; unused inputs {' '.join(unused)}"]
    return time.time() - started, failures, findings


def check_gds(handoff):
    started = time.time()
    failures = []
    findings = []
    size, pins = lef_pins(os.path.join(handoff, "stint_fde.lef"))
    layout = klayout.db.Layout()
    layout.read(os.path.join(handoff, "stint_fde.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["stint_fde"]:
        failures.append(f"top cells {tops}, not stint_fde alone")
        return time.time() - started, failures, findings
    top = layout.top_cell()
    box = top.dbbox()
    if (box.left, box.bottom) != (0, 0) or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
        failures.append(f"outline {box} against the abstract's {size[0]} by {size[1]}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        failures.append(f"{len(empty)} empty cells, such as {empty[:4]}")
    macros = 0
    cells = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("sky130_sram_"):
            macros += 1
        else:
            cells += 1
    if macros != 8:
        failures.append(f"{macros} SRAM instances, not 8")
    findings.append(f"top stint_fde {box.width():.2f} by {box.height():.2f} um, "
                    f"{macros} SRAMs, {cells} other instances, {layout.cells()} cells")

    labels = {}
    for layer_name, (layer, purpose) in LABEL_LAYERS.items():
        index = layout.find_layer(layer, purpose)
        if index is None:
            continue
        for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((layer_name, text.x, text.y))
    unlabelled = []
    for name, pin in pins.items():
        found = False
        for layer_name, x, y in labels.get(name, []):
            for rect_layer, x0, y0, x1, y1 in pin["rects"]:
                if rect_layer == layer_name and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3:
                    found = True
        if not found:
            unlabelled.append(name)
    if unlabelled:
        failures.append(f"{len(unlabelled)} pins of the abstract without a label on their shape, "
                        f"such as {unlabelled[:4]}")
    findings.append(f"{len(pins) - len(unlabelled)} of {len(pins)} abstract pins labelled on their shapes")
    return time.time() - started, failures, findings


def check_sdc_text(handoff, mode):
    started = time.time()
    failures = []
    with open(os.path.join(handoff, f"{mode}.sdc")) as sdc:
        lines = sdc.read().splitlines()
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        for pattern, meaning in MACHINE_WORDS:
            if re.search(pattern, code):
                failures.append(f"line {number} {meaning}: {line.strip()}")
    if not any(line.startswith("#  Written by") for line in lines[:4]):
        failures.append("no line names the generator")
    delays = sum(1 for line in lines if re.match(r"set_(input|output)_delay\b", line))
    references = re.findall(r"-clock (\w+) -reference_pin", "\n".join(lines))
    findings = [f"{len(lines)} lines, {delays} port delays, reference registers of {' '.join(references)}"]
    return time.time() - started, failures, findings


def check_crossing(handoff):
    started = time.time()
    with open(os.path.join(handoff, "crossing_skew.rpt")) as report:
        text = report.read()
    sessions = re.findall(r"^crossing skew of .* mode (\w+), corner (\S+),", text, re.M)
    verdicts = re.findall(r"^(PASS|FAIL)$", text, re.M)
    failures = []
    wanted = sorted((mode, corner) for mode in MODES for corner in CORNERS)
    if sorted(sessions) != wanted or len(verdicts) != len(wanted):
        failures.append(f"{len(sessions)} sessions with {len(verdicts)} verdicts, not one for each mode and corner")
    if "FAIL" in verdicts:
        failures.append(f"{verdicts.count('FAIL')} mode and corner sessions FAIL")
    findings = [f"{verdicts.count('PASS')} of {len(verdicts)} mode and corner sessions PASS"]
    return time.time() - started, failures, findings


def liberty_delays(path):
    """Delay tables of every arc in one timing view, by pin, related pin, type and edge."""
    delays = {}
    pin = related = kind = None
    table = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin, related, kind, table = match.group(1), "-", None, None
                continue
            if text.startswith("timing()"):
                related, kind, table = "-", None, None
                continue
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall)\(", text)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'values\("([^"]+)"', text)
            if match and table:
                key = (pin, related, kind, table)
                if key in delays or None in key:
                    raise ValueError(f"{os.path.basename(path)}: arc {key} not understood")
                delays[key] = [float(value) for value in match.group(1).split(",")]
                table = None
    return delays


def check_view_corners(handoff, mode):
    # A view written with several corners loaded takes the slow delays at the
    # fast corner, so every delay must fall from ss to tt to ff.
    started = time.time()
    failures = []
    views = [liberty_delays(os.path.join(handoff, f"stint_fde_{mode}_{corner}.lib")) for corner in CORNERS]
    if not views[0]:
        failures.append(f"no delay arc in stint_fde_{mode}_{CORNERS[0]}.lib")
    for corner, view in zip(CORNERS[1:], views[1:]):
        if set(view) != set(views[0]):
            failures.append(f"{corner} has {len(set(view) ^ set(views[0]))} arcs that {CORNERS[0]} has not, or lacks")
    unordered = []
    ratios = []
    for key in sorted(set(views[0]) & set(views[1]) & set(views[2])):
        slow, typical, fast = (view[key] for view in views)
        if len(slow) != len(typical) or len(slow) != len(fast):
            unordered.append(key)
        elif not all(s > t > f for s, t, f in zip(slow, typical, fast)):
            unordered.append(key)
        else:
            ratios.append(fast[0] / slow[0])
    if unordered:
        failures.append(f"{len(unordered)} arcs not slower at ss than at tt and at tt than at ff, "
                        f"such as {[' '.join(key) for key in unordered[:3]]}")
    findings = [f"{len(views[0])} delay arcs"]
    if ratios:
        findings.append(f"ff to ss delay ratio {min(ratios):.2f} to {max(ratios):.2f}")
    return time.time() - started, failures, findings


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reads every hand-off view back.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--views", required=True, help="folder of the SRAM Liberty copies")
    parser.add_argument("--report", required=True)
    parser.add_argument("--logs", required=True, help="folder for the tools' logs")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    logs = args.logs
    os.makedirs(logs, exist_ok=True)
    rows = []

    missing = [name for name in expected_files() if not os.path.isfile(os.path.join(args.handoff, name))]
    empty = [name for name in expected_files()
             if name not in missing and os.path.getsize(os.path.join(args.handoff, name)) == 0]
    rows.append(("set", "-", 0.0, [f"missing {name}" for name in missing] + [f"empty {name}" for name in empty],
                 [f"{len(expected_files()) - len(missing) - len(empty)} of {len(expected_files())} files present"]))

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        if "stint_fde.lef" not in missing:
            jobs.append(("stint_fde.lef", "openroad", pool.submit(check_lef, args.handoff, logs)))
        if not {"stint_fde.lef", "stint_fde.v"} & set(missing):
            jobs.append(("stint_fde.lef pins", "python", pool.submit(check_lef_pins, args.handoff)))
            jobs.append(("stint_fde.lef antenna", "python", pool.submit(check_antennas, args.handoff)))
        if not {"stint_fde.lef", "stint_fde.gds"} & set(missing):
            jobs.append(("stint_fde.gds", "klayout", pool.submit(check_gds, args.handoff)))
        for mode in MODES:
            if f"{mode}.sdc" not in missing:
                jobs.append((f"{mode}.sdc text", "python", pool.submit(check_sdc_text, args.handoff, mode)))
            for corner in CORNERS:
                needed = {"stint_fde.v", f"stint_fde_{corner}.spef", f"{mode}.sdc", f"stint_fde_{mode}_{corner}.lib"}
                if needed & set(missing):
                    continue
                jobs.append((f"{mode} {corner}", "sta",
                             pool.submit(check_timing, args.handoff, args.views, logs, mode, corner)))
            if not {f"stint_fde_{mode}_{corner}.lib" for corner in CORNERS} & set(missing):
                jobs.append((f"{mode} views by corner", "python", pool.submit(check_view_corners, args.handoff, mode)))
        if "crossing_skew.rpt" not in missing:
            jobs.append(("crossing_skew.rpt", "python", pool.submit(check_crossing, args.handoff)))
        for view, tool, job in jobs:
            try:
                seconds, failures, findings = job.result()
            except Exception as error:
                seconds, failures, findings = 0.0, [f"check could not run: {error!r}"], []
            rows.append((view, tool, seconds, failures, findings))

    failed = [row for row in rows if row[3]]
    with open(args.report, "w") as report:
        report.write(f"hand-off read-back of {args.handoff}\n\n")
        report.write(f"{'view':<26} {'tool':<9} {'seconds':>8}  result\n")
        for view, tool, seconds, failures, findings in rows:
            report.write(f"{view:<26} {tool:<9} {seconds:8.1f}  {'FAIL' if failures else 'pass'}\n")
            for line in failures:
                report.write(f"{'':<46}FAIL: {line}\n")
            for line in findings:
                report.write(f"{'':<46}{line}\n")
        report.write("\n" + ("FAIL\n" if failed else "PASS\n"))
    with open(args.report) as report:
        print(report.read(), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
