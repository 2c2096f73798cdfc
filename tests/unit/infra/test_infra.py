#!/usr/bin/env python3
# ============================================================================
# test_infra.py : lint and unit tests of the infrastructure modules
# ============================================================================
"""Lint the clock, register, stream and SRAM wrapper modules, then build and
run their unit testbenches. Every run must end with PASS; the collision runs
of the SRAM bench and the register runs with resets below the minimum must
fail."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "infra"
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"
MODELS = ROOT / "tests" / "models"
LINT_CONFIG = ROOT / "tests" / "unit" / "lint.vlt"
TIMEOUT = 600

# The kit's cell models are read from the PDK at build time only.
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
KIT_FILES = ["-v", str(KIT / "primitives.v"), "-v", str(KIT / "sky130_fd_sc_hd.v")]
KIT_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY="]

SRAM_MODELS = [
    MODELS / "sky130_sram_2kbyte_1rw1r_32x512_8.v",
    MODELS / "sky130_sram_1kbyte_1rw1r_32x256_8.v",
    MODELS / "sky130_sram_1kbyte_1rw1r_8x1024_8.v",
]

# ----------------------------------------------------------------------------
# Modules and benches
# ----------------------------------------------------------------------------
# module: (sources besides its own file, needs kit cells)
MODULES = {
    "fde_sync": ([], False),
    "fde_clock_gate": ([], True),
    "fde_clock_mux": ([], True),
    "fde_clocks": (["fde_sync", "fde_clock_gate", "fde_clock_mux"], True),
    "fde_registers": (["fde_sync"], False),
    "fde_input": ([], False),
    "fde_output": (["fde_pkg"], False),
    "fde_sram_512x32": ([], False),
    "fde_sram_256x32": ([], False),
    "fde_sram_1024x8": ([], False),
}

BENCHES = {
    "clocks": (["fde_sync", "fde_clock_gate", "fde_clock_mux", "fde_clocks"], [], True),
    "registers": (["fde_sync", "fde_registers"], [], False),
    "input": (["fde_input", "fde_sram_512x32"], [SRAM_MODELS[0]], False),
    "output": (["fde_pkg", "fde_output", "fde_sram_256x32"], [SRAM_MODELS[1]], False),
    "sram": (["fde_sram_512x32", "fde_sram_256x32", "fde_sram_1024x8"], SRAM_MODELS, False),
}

# (bench, simulator, plusargs, must pass)
# The register runs reset each side for the specification's minimum length
# by default. Runs at other clocks scale a length where the other side's clock
# is slower, so that it still covers three edges of that clock with the same
# margin, and two runs below the minimum must fail.
RUNS = [
    ("clocks", "verilator", "+seed=1", True),
    ("clocks", "verilator", "+seed=2", True),
    ("clocks", "icarus", "+seed=3", True),
    ("registers", "verilator", "+seed=1", True),
    ("registers", "verilator", "+seed=2 +hclk_ns=19.97", True),
    ("registers", "verilator", "+seed=3 +hclk_ns=21.3 +smp_ns=12.47", True),
    ("registers", "verilator", "+seed=4 +hclk_ns=7.3 +host_reset_cycles=11", True),
    ("registers", "verilator", "+seed=5 +smp_ns=9.7", True),
    ("registers", "verilator", "+seed=6 +hclk_ns=41.7 +smp_reset_cycles=17", True),
    ("registers", "verilator", "+seed=9 +smp_reset_cycles=2", False),
    ("registers", "verilator", "+seed=8 +hclk_ns=7.3 +host_reset_cycles=2", False),
    ("input", "verilator", "+seed=1", True),
    ("input", "verilator", "+seed=2 +slow_snapshots=1", True),
    ("input", "verilator", "+seed=3 +slow_release=1", True),
    ("input", "verilator", "+seed=4 +resets=8", True),
    ("input", "verilator", "+seed=5 +resets=6 +slow_snapshots=1 +slow_release=1", True),
    ("output", "verilator", "+seed=1 +stalls=0 +fast=1", True),
    ("output", "verilator", "+seed=2 +stalls=0", True),
    ("output", "verilator", "+seed=3 +stalls=1", True),
    ("output", "verilator", "+seed=4 +stalls=2", True),
    ("output", "verilator", "+seed=5 +resets=6", True),
    ("output", "verilator", "+seed=6 +resets=6 +stalls=2", True),
    ("sram", "verilator", "+seed=1", True),
    ("sram", "icarus", "+seed=2", True),
    ("sram", "verilator", "+seed=3 +collide=1", False),
    ("sram", "icarus", "+seed=4 +collide=1", False),
]


def source(name):
    return str(RTL / f"{name}.sv")


def require_tools():
    missing = [tool for tool in ("verilator", "iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        raise SystemExit(f"FAIL: missing tools: {' '.join(missing)}")
    for path in [KIT / "primitives.v", KIT / "sky130_fd_sc_hd.v", LINT_CONFIG] + SRAM_MODELS:
        if not path.is_file():
            raise SystemExit(f"FAIL: missing file {path}")


def run_command(command, log, timeout=TIMEOUT):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None, ""
    text = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n\n" + text)
    return result.returncode, text


# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
def lint():
    # Warnings inside the kit's own models are not ours to fix.
    kit_config = BUILD / "kit.vlt"
    kit_config.write_text(f'`verilator_config\nlint_off -file "{KIT}/*"\nlint_off -file "{MODELS}/*"\n')
    failures = 0
    for module, (needs, cells) in MODULES.items():
        command = ["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps", str(LINT_CONFIG),
                   str(kit_config), "--top-module", module]
        if cells:
            command += KIT_DEFINES
        command += [source(name) for name in needs] + [source(module)]
        if cells:
            command += KIT_FILES
        if module.startswith("fde_sram"):
            for model in SRAM_MODELS:
                command += ["-v", str(model)]
        status, text = run_command(command, BUILD / f"lint_{module}.log")
        clean = status == 0 and "%Warning" not in text and "%Error" not in text
        print(f"lint  {module:18} {'clean' if clean else 'FAIL'}")
        failures += not clean
    return failures


# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
def build(bench, simulator):
    needs, models, cells = BENCHES[bench]
    folder = BUILD / bench
    folder.mkdir(parents=True, exist_ok=True)
    files = [source(name) for name in needs] + [str(model) for model in models]
    files.append(str(HERE / f"{bench}_tb.sv"))
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-ZERODLY", "--x-assign", "unique", "--x-initial", "unique", "-j", "2",
                   "--top-module", f"{bench}_tb", "--Mdir", str(folder / "obj"),
                   "-o", f"{bench}_tb", str(LINT_CONFIG)]
        if cells:
            command += KIT_DEFINES + ["-Wno-lint", "-Wno-style"]
        command += files
        if cells:
            command += KIT_FILES
        binary = [str(folder / "obj" / f"{bench}_tb")]
    else:
        image = folder / f"{bench}_tb.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", f"{bench}_tb"]
        if cells:
            command += KIT_DEFINES
        command += files
        if cells:
            command += ["-l", str(KIT / "primitives.v"), "-l", str(KIT / "sky130_fd_sc_hd.v")]
        binary = ["vvp", "-n", str(image)]
    status, _ = run_command(command, folder / f"build_{simulator}.log")
    if status != 0:
        return None
    return binary


def verdict(status, text):
    """PASS only for a clean exit whose last bench line is PASS and which
    printed no error."""
    if status is None:
        return "timeout"
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    lines = [line for line in lines if "$finish called" not in line]
    if status != 0:
        return f"exit {status}"
    if any("ERROR" in line or "%Error" in line or line.startswith("FAIL") for line in lines):
        return "errors"
    if not lines or lines[-1] != "PASS":
        return "no PASS"
    return "PASS"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="run the benches named here, comma separated")
    arguments = parser.parse_args(argv)

    BUILD.mkdir(parents=True, exist_ok=True)
    require_tools()
    failures = lint()

    wanted = set(arguments.only.split(",")) if arguments.only else set(BENCHES)
    binaries = {}
    for bench, simulator, plusargs, must_pass in RUNS:
        if bench not in wanted:
            continue
        key = (bench, simulator)
        if key not in binaries:
            binaries[key] = build(bench, simulator)
            if binaries[key] is None:
                print(f"build {bench} ({simulator}) FAIL, see {BUILD / bench / f'build_{simulator}.log'}")
                failures += 1
        if binaries[key] is None:
            continue
        name = f"{bench}_{simulator}_{plusargs.replace('+', '').replace(' ', '_').replace('=', '')}"
        # Verilator runs start from random register and memory contents.
        start = [f"+verilator+seed+{len(name)}", "+verilator+rand+reset+2"] if simulator == "verilator" else []
        status, text = run_command(binaries[key] + plusargs.split() + start, BUILD / bench / f"{name}.log")
        result = verdict(status, text)
        passed = result == "PASS"
        good = passed == must_pass
        expectation = "" if must_pass else " (must fail)"
        summary = next((line for line in text.splitlines() if " ns: " not in line and (
            line[:1].isdigit() or line.startswith(("transfers", "accepted")))), "")
        print(f"run   {bench:9} {simulator:9} {plusargs:52} {result:8}{expectation:13} {'ok' if good else 'FAIL'}"
              f"  {summary}")
        failures += not good

    print("PASS" if failures == 0 else f"FAIL: {failures} failures")
    return 1 if failures else 0


def test_infra():
    assert main([]) == 0


if __name__ == "__main__":
    sys.exit(main())
