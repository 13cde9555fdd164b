"""Shared parts of the project's own simulation checks (tests/xcheck, tests/reset_random,
tests/scan, tests/probes): the verdict line on failure, a logged tool run, and the sources that design.json
and the kit give."""
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CLOCK_GATE = ROOT / "tests/scan/sg13g2_slgcp_1_model.v"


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
        """The RTL bench (top hinterland_lwr_tb) at the typical corner's cell functions, built as
        make reset-random and make bench-probes run it."""
        options = ["-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-split-cfuncs", "1000", "--output-groups", str(threads),
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
        return self.build(work, threads, "hinterland_lwr_tb", sources, liberty("typ_1p20V_25C"), options)


def design():
    return json.loads((ROOT / "design.json").read_text())


def rtl_files(rtl_folder=None):
    """The RTL as design.json lists it, or the same file names in rtl_folder (a copy with a fault)."""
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
