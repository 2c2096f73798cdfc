#!/usr/bin/env python3
# =============================================================================
# run_span.py : RTL against the model at excess spans 8 and 24
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fde_model  # noqa: E402
import generate_vectors  # noqa: E402

# noise predictor of the modchange set (c1 to c4, Q1.6)
PREDICTION_COEFS = fde_model.pack_coefs(40, -12, 6, -3)


def fail(message):
    print(f"SPAN FAIL: {message}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    folder = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            fail(f"missing kit model {model}")
    return models


def package_copy(span, folder):
    source = (ROOT / "rtl/fde_pkg.sv").read_text()
    text, count = re.subn(r"(localparam int EXCESS_SPAN\s*=\s*)\d+;", rf"\g<1>{span};", source)
    if count != 1:
        fail("EXCESS_SPAN not found once in rtl/fde_pkg.sv")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "fde_pkg.sv"
    target.write_text(text)
    return target


def run_span(span, build, verilator, seconds):
    folder = build / f"span{span}"
    if folder.exists():
        shutil.rmtree(folder)
    package = package_copy(span, folder)

    # build
    rtl = sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "fde_pkg.sv")
    macros = sorted((ROOT / "tests/models").glob("*.v"))
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "--top-module", "stint_fde_tb",
               "-j", "2", "--Mdir", str(folder / "obj"), "-DFUNCTIONAL", "-DUNIT_DELAY=",
               str(ROOT / "tb/stint_fde_tb.sv"), str(package)]
    command += [str(p) for p in rtl + macros + kit_models()]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail(f"E = {span}: Verilator build failed, see {log}")

    # noise prediction off, committed set
    binary = folder / "obj/Vstint_fde_tb"
    run_bench(binary, f"span{span}", ROOT, folder / "run.log", f"E = {span}, noise prediction off", seconds)

    # noise prediction on, set written from the model
    name = predicted_set(span, folder / "predicted")
    run_bench(binary, name, folder / "predicted", folder / "run_predicted.log",
              f"E = {span}, noise prediction on (NP_COEF 0x{PREDICTION_COEFS:08x})", seconds)


def predicted_set(span, folder):
    """The span set's link and blocks with NP_COEF written ahead of block 0."""
    committed = [item for item in generate_vectors.vector_sets() if item.name == f"span{span}"]
    if len(committed) != 1:
        fail(f"E = {span}: the generator has no set span{span}")
    base = committed[0]
    name = f"span{span}_predicted"
    vector_set = generate_vectors.VectorSet(name, span, base.block_count, base.seed, base.esn0_db,
                                            [(0, 0x008, PREDICTION_COEFS)])
    generate_vectors.write_set(vector_set, folder / "tests/cases" / name)
    return name


def run_bench(binary, vector_set, directory, log, label, seconds):
    # The bench reads its vectors from tests/cases/ under its working
    # directory, so a set written to the build folder is run from there.
    try:
        result = subprocess.run([str(binary), "+test=main", f"+set={vector_set}"], cwd=directory,
                                capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{label}: run timed out after {seconds} s")
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        tail = "\n".join(result.stdout.splitlines()[-5:])
        fail(f"{label}: bench did not pass\n{tail}")
    transfers = [line for line in result.stdout.splitlines() if "output transfers checked" in line]
    if not transfers:
        fail(f"{label}: no transfer count printed")
    print(f"{label}: BENCH PASS, {transfers[-1].strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--span", type=int, action="append")
    parser.add_argument("--build", default="build/span")
    parser.add_argument("--seconds", type=int, default=120)
    arguments = parser.parse_args()
    verilator = shutil.which("verilator")
    if verilator is None:
        fail("verilator is not on PATH")
    spans = arguments.span or [8, 24]
    for span in spans:
        if not (ROOT / f"tests/cases/span{span}/expected.hex").is_file():
            fail(f"no vector set span{span}")
        run_span(span, ROOT / arguments.build, verilator, arguments.seconds)
    print(f"{2 * len(spans)} passed, 0 failed")


if __name__ == "__main__":
    main()
