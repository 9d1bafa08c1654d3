"""flow/lib/b_stage.sh: the B stage's sessions, and a stage taken up again.

A stand-in for openroad (written here) plays each step of a B round: it
logs the step, writes the files that the real steps write (the stage's
database and extraction in func, the round report in func and check) and
can be told to fail at one step, as a session cut off there would. The
database it writes names its round, so that a test can see which round's
database the next round started from.
"""
import os
import stat
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RUNNER = ROOT / "flow" / "lib" / "b_stage.sh"

STAND_IN = r"""#!/usr/bin/env bash
# stand-in for openroad: the last argument is the script
set -euo pipefail
dir=$STAGE_DIR
step=$ECO_STEP round=${ECO_ROUND:-0}
echo "$step $round from $(cat $dir/msm_slice.odb 2>/dev/null || echo none)" >> $STAGE_LOG
if [ "${FAIL_AT:-}" = "$step.$round" ]; then exit 3; fi
case $step in
  start) mkdir -p $dir/../start; echo start > $dir/../start/msm_slice.odb; : > $dir/eco.rpt;;
  test) echo "round $round test" >> $dir/eco.rpt;;
  func)
    echo "round $round func" >> $dir/eco.rpt
    echo "round $round" > $dir/msm_slice.odb
    echo "round $round" > $dir/msm_slice.spef
    if [ "${FAIL_AT:-}" = "after_func.$round" ]; then exit 3; fi
    misses=$(echo "$MISSES" | cut -d, -f$round)
    echo "func_misses $misses" > $dir/round_$round.rpt;;
  check) echo "test_misses 0" >> $dir/round_$round.rpt;;
esac
"""


@pytest.fixture
def stage(tmp_path):
    dir = tmp_path / "b" / "eco"
    dir.mkdir(parents=True)
    tool = tmp_path / "openroad"
    tool.write_text(STAND_IN)
    tool.chmod(tool.stat().st_mode | stat.S_IEXEC)
    inputs = tmp_path / "inputs.md5"
    inputs.write_text("one\n")
    return dir, tool, inputs, tmp_path / "steps.log"


def run(stage, misses, fail_at="", rounds=3):
    dir, tool, inputs, log = stage
    env = dict(os.environ, STAGE_DIR=str(dir), STAGE_LOG=str(log),
               MISSES=misses, FAIL_AT=fail_at)
    return subprocess.run([str(RUNNER), str(dir / "msm_slice.odb"), str(rounds), str(tool),
                           "script.tcl", str(inputs)],
                          env=env, capture_output=True, text=True)


def steps(stage):
    log = stage[3]
    lines = log.read_text().splitlines() if log.exists() else []
    log.write_text("")
    return lines


def test_ends_at_first_round_without_misses(stage):
    result = run(stage, "4,0,0")
    assert result.returncode == 0, result.stdout + result.stderr
    assert steps(stage) == ["start 0 from none", "test 1 from none", "func 1 from none",
                            "check 1 from round 1", "test 2 from round 1", "func 2 from round 1",
                            "check 2 from round 2"]
    assert (stage[0] / "msm_slice.odb").read_text() == "round 2\n"


def test_stops_when_misses_remain(stage):
    result = run(stage, "4,3,2")
    assert result.returncode == 1
    assert "B STOP" in result.stdout


def test_cut_off_after_func_starts_round_again_from_round_before(stage):
    # round 2's func step writes the database, then the session is cut off
    assert run(stage, "4,0,0", fail_at="after_func.2").returncode != 0
    assert (stage[0] / "msm_slice.odb").read_text() == "round 2\n"
    eco_before = (stage[0] / "eco.rpt").read_text()
    assert "round 2 func" in eco_before
    steps(stage)
    result = run(stage, "4,0,0")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "B round 1: finished before" in result.stdout
    # round 2 starts from round 1's database, not from the one that the cut-off wrote
    assert steps(stage) == ["test 2 from round 1", "func 2 from round 1", "check 2 from round 2"]
    # each round's lines appear once in the running report
    assert (stage[0] / "eco.rpt").read_text().count("round 2 func") == 1


def test_cut_off_start_runs_start_again(stage):
    assert run(stage, "0", fail_at="start.0").returncode != 0
    steps(stage)
    assert run(stage, "0").returncode == 0
    assert steps(stage)[0] == "start 0 from none"


def test_changed_input_starts_from_first_session(stage):
    assert run(stage, "4,0,0", fail_at="test.2").returncode != 0
    steps(stage)
    stage[2].write_text("two\n")
    assert run(stage, "4,0,0").returncode == 0
    assert steps(stage)[:2] == ["start 0 from round 1", "test 1 from round 1"]


def test_finished_stage_is_not_run_again(stage):
    assert run(stage, "0").returncode == 0
    steps(stage)
    (stage[0] / "msm_slice.odb").write_text("something else\n")
    assert run(stage, "0").returncode == 0
    assert steps(stage) == []
    assert (stage[0] / "msm_slice.odb").read_text() == "round 1\n"
