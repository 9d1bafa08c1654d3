import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402

DESIGN = json.loads((ROOT / "design.json").read_text())
RTL_DIR = Path(os.environ.get("MSM_RTL_DIR", ROOT / "rtl"))
PERIOD = f"+period_ns={DESIGN['clocks'][0]['period_ns']}"
BUILD_SECONDS = 1200
RUN_SECONDS = 120
BENCH_RUNS = [entry.split("=", 1)[1] for entry in DESIGN["bench"]["plusargs"]]


# BUILD

@pytest.fixture(scope="module")
def crossing_bench(tmp_path_factory):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not on PATH"
    work = tmp_path_factory.mktemp("crossing")
    rtl = [RTL_DIR / Path(name).name for name in DESIGN["files"]]
    bench = [ROOT / name for name in DESIGN["bench"]["files"]] + [ROOT / "tb" / "crossing_tb.sv"]

    # kit cells in the RTL take the kit's own models
    cells = [cell for cell in cell_models.used_cells(*rtl) if cell_models.FLAVOUR.match(cell)]
    cell_models.write_models(cells, work / "cells.v", {})

    command = [verilator, "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "crossing_tb",
               "--Mdir", str(work / "obj"), "-o", "crossing",
               str(work / "cells.v"), *map(str, rtl), *map(str, bench)]
    try:
        built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        pytest.fail(f"Verilator build of crossing_tb took over {BUILD_SECONDS} s")
    assert built.returncode == 0, built.stdout[-4000:] + built.stderr[-4000:]
    return work / "obj" / "crossing"


def run_bench(binary, *plusargs):
    try:
        result = subprocess.run([str(binary), *plusargs, PERIOD], cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        pytest.fail(f"crossing_tb {' '.join(plusargs)} ran over {RUN_SECONDS} s")
    return result


def problems(result):
    """Every reason a run of crossing_tb has not passed."""
    lines = (result.stdout + result.stderr).splitlines()
    found = [line for line in lines if "%Error" in line or "BENCH FAIL" in line or "CROSSING FAIL" in line]
    if result.returncode != 0:
        found.append(f"exit code {result.returncode}")
    if "BENCH PASS" not in lines:
        found.append("no BENCH PASS line")
    if "CROSSING PASS" not in lines:
        found.append("no CROSSING PASS line")
    return found


# RUNS

def test_core_reset_crossings(crossing_bench):
    result = run_bench(crossing_bench, "+test=core_reset", "+require_cases")
    assert problems(result) == [], result.stdout[-4000:]


@pytest.mark.parametrize("name", [name for name in BENCH_RUNS if name != "core_reset"])
def test_crossings_in_bench_run(crossing_bench, name):
    result = run_bench(crossing_bench, f"+test={name}")
    assert problems(result) == [], result.stdout[-4000:]


def test_run_without_core_reset_fails_when_cases_are_required(crossing_bench):
    result = run_bench(crossing_bench, "+test=registers", "+require_cases")
    assert "BENCH PASS" in result.stdout.splitlines()
    assert any("was never held" in line for line in result.stdout.splitlines())
    assert problems(result) != []
