"""Shared parts of the project's own simulation checks (tests/xcheck, tests/reset_random,
tests/scan, tests/probes): the verdict line on failure, a logged tool run, and the sources that a design
description and the kit give.

The design description is the repository's design.json unless a check's --design names another, such as
the one that flow/eco_source.py writes into a patched copy. Its paths (RTL, bench files, bench data) are
taken relative to the repository root, as both files write them; absolute paths stay as they are."""
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CLOCK_GATE = ROOT / "tests/scan/sg13g2_slgcp_1_model.v"
PROBES_NAME = "hinterland_lwr_probes.sv"
# The bench opens its cases as tests/cases/NAME relative to the folder it runs in.
BENCH_DATA = Path("tests/cases")

# The design description in use: the repository's until use_design() reads another.
DESIGN = {"path": ROOT / "design.json", "text": None}


class Check:
    """A check whose lines start with NAME (XCHECK, RESET, SCAN, PROBES)."""

    def __init__(self, name, seconds):
        self.name = name
        self.seconds = seconds

    def fail(self, reason):
        print(f"{self.name} FAIL {reason}")
        sys.exit(1)

    def run(self, command, log, timeout=None):
        """Runs a tool, writes its output to log, and fails the check unless it exits 0."""
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout or self.seconds)
        except (OSError, subprocess.TimeoutExpired) as error:
            self.fail(f"{command[0]} did not finish: {error}")
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            self.fail(f"{command[0]} exit {result.returncode}, see {log}")
        return result.stdout

    def need(self, paths):
        for path in paths:
            if not path.is_file():
                self.fail(f"missing file {path}")

    def build(self, work, threads, top, sources, cell_library, options=()):
        """Verilator binary of top from sources, with the kit's cells written from the Liberty
        functions, the project's clock gate model and the SRAMs' functional models."""
        srams = sram_models()
        self.need(list(sources) + [CLOCK_GATE, cell_library] + srams)
        for tool in ["yosys", "verilator"]:
            if shutil.which(tool) is None:
                self.fail(f"{tool} not found")
        cells = work / "cells.v"
        self.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_library}; write_verilog -noattr {cells}"],
                 work / "yosys.log")
        folder = work / "obj"
        shutil.rmtree(folder, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--Mdir", str(folder),
                   "--top-module", top, "-DFUNCTIONAL", "-Wno-fatal"] + list(options)
        command += [str(path) for path in sources] + [str(cells), str(CLOCK_GATE)] + [str(path) for path in srams]
        self.run(command, work / "build.log")
        return folder / f"V{top}"

    def build_bench(self, work, threads, sources):
        """The RTL bench (the design's bench top) at the typical corner's cell functions, built as
        make reset-random and make bench-probes run it."""
        options = ["-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-split-cfuncs", "1000", "--output-groups", str(threads),
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
        return self.build(work, threads, design()["bench"]["top"], sources, liberty("typ_1p20V_25C"), options)


def design_option(parser):
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description whose RTL, bench files and bench data the check uses "
                             "(default: the repository's design.json)")


def use_design(check, path):
    """Reads the design description at path (a command-line path, relative to the working folder)
    for design(), rtl_files(), bench_files(), bench_folder(), probes_file() and sram_models(). A
    missing or unreadable file, or one without the entries these read, fails the check."""
    path = Path(path).resolve()
    if not path.is_file():
        check.fail(f"missing design file {path}")
    try:
        text = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        check.fail(f"design file {path} is not readable JSON: {error}")
    bench = text.get("bench") if isinstance(text, dict) else None
    missing = [key for key in ("top", "files", "macros") if not isinstance(text, dict) or key not in text]
    missing += [f"bench.{key}" for key in ("top", "files", "data", "plusargs") if not isinstance(bench, dict)
                or key not in bench]
    if not missing and (not text["files"] or not bench["files"]):
        missing = ["RTL files" if not text["files"] else "bench files"]
    if missing:
        check.fail(f"design file {path} has no {', '.join(missing)}")
    DESIGN["path"] = path
    DESIGN["text"] = text
    return path


def design():
    if DESIGN["text"] is None:
        DESIGN["text"] = json.loads(DESIGN["path"].read_text())
    return DESIGN["text"]


def bench_files():
    """The bench's files as the design description lists them."""
    return [ROOT / name for name in design()["bench"]["files"]]


def bench_folder(check):
    """The folder the bench runs in: the one holding the design's bench data as tests/cases, the
    path the bench opens. The check fails unless the bench data is that one existing folder."""
    data = design()["bench"]["data"]
    if len(data) != 1 or Path(data[0]).parts[-2:] != BENCH_DATA.parts:
        check.fail(f"bench data {data} of {DESIGN['path']} is not one folder ending in {BENCH_DATA}, "
                   f"which the bench opens")
    folder = ROOT / data[0]
    if not folder.is_dir():
        check.fail(f"missing bench data folder {folder}")
    return folder.parents[1]


def probes_file():
    """The bench probes: the file beside the design's bench (tb/ of a patched copy, which
    flow/eco_source.py copies with any bench patch applied) when it has one, otherwise the
    repository's tb/hinterland_lwr_probes.sv."""
    beside = bench_files()[0].parent / PROBES_NAME
    return beside if beside.is_file() else ROOT / "tb" / PROBES_NAME


def rtl_files(rtl_folder=None):
    """The RTL as the design description lists it, or the same file names in rtl_folder (a copy
    with a fault)."""
    names = design()["files"]
    if rtl_folder:
        return [Path(rtl_folder) / Path(name).name for name in names]
    return [ROOT / name for name in names]


def kit():
    return Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"


def liberty(corner):
    return kit() / f"sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib"


def sram_models():
    """The SRAMs' functional models: one file for each macro and the two behavioural cores."""
    folder = kit() / "sg13g2_sram/verilog"
    models = [folder / f"{macro}.v" for macro in design()["macros"]]
    models += [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    return models
