# =============================================================================
# unit_common.py : build and run helpers for the unit testbenches
# =============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
RTL = REPOSITORY / "rtl"
PACKAGE = RTL / "fde_pkg.sv"
LINT_CONFIG = REPOSITORY / "tests" / "unit" / "lint.vlt"
BUILD = REPOSITORY / "build" / "units_eq"
THREADS = 2

sys.path.insert(0, str(REPOSITORY / "model"))
import fde_model as fde  # noqa: E402


class UnitError(Exception):
    pass


def package_span():
    return fde.package_excess_span(PACKAGE)


def package_for(span, folder):
    # A copy of fde_pkg with another EXCESS_SPAN, for runs away from the
    # package value. The repository's package is never changed.
    text = PACKAGE.read_text()
    changed, count = re.subn(r"(localparam\s+int\s+EXCESS_SPAN\s*=\s*)\d+(\s*;)", rf"\g<1>{span}\g<2>", text)
    if count != 1:
        raise UnitError("EXCESS_SPAN not found in fde_pkg.sv")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "fde_pkg.sv"
    if not path.exists() or path.read_text() != changed:
        path.write_text(changed)
    return path


def build(unit, top, sources, span):
    if shutil.which("verilator") is None:
        raise UnitError("verilator is not on PATH")
    folder = BUILD / unit / f"span{span}"
    package = package_for(span, folder / "package")
    objects = folder / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wall", "-Wno-fatal", "--top-module", top,
               "-j", str(THREADS), "--build-jobs", str(THREADS), "-O2", "--Mdir", str(objects),
               "-o", top, str(LINT_CONFIG), str(package)] + [str(s) for s in sources]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise UnitError(f"verilator build of {top} failed, see {folder / 'build.log'}")
    warnings = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Warning")]
    if warnings:
        raise UnitError(f"verilator warnings in {top}: {warnings[0]}")
    return objects / top


def run(binary, case_folder, timeout=600):
    result = subprocess.run([str(binary), f"+case={case_folder}"], capture_output=True, text=True,
                            timeout=timeout)
    (case_folder / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise UnitError(f"simulation failed in {case_folder}, see simulation.log")
    log = case_folder / "log.txt"
    if not log.exists():
        raise UnitError(f"no log in {case_folder}")
    lines = log.read_text().splitlines()
    if not lines or not lines[-1].startswith("END"):
        raise UnitError(f"log in {case_folder} is incomplete")
    return [line.split() for line in lines]


def case_folder(unit, span, name):
    folder = BUILD / unit / f"span{span}" / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def write_words(path, words):
    path.write_text("".join(f"{int(w) & 0xFFFFFFFF:08x}\n" for w in words))


def pack(value_i, value_q):
    return ((int(value_q) & 0xFFFF) << 16) | (int(value_i) & 0xFFFF)


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def spans(arguments):
    chosen = [int(a) for a in arguments] if arguments else [package_span(), 8, 24]
    return list(dict.fromkeys(chosen))


def finish(failures):
    for line in failures[:40]:
        print("FAIL", line)
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("PASS")
    return 0


os.environ.setdefault("TMPDIR", "/tmp")
