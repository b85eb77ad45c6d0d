import os
import subprocess
import sys
from pathlib import Path

import pytest

STAGE = Path(__file__).resolve().parent.parent / "tools" / "stage.py"

RUN = "echo run >> runs.log"
WRITE = RUN + "; echo data > out.bin"


def stage(directory, command, inputs=("in.txt",), outputs=(), replay=False, name="step"):
    arguments = [sys.executable, str(STAGE), name]
    if replay:
        arguments.append("--replay-failure")
    arguments += ["--in", *inputs]
    if outputs:
        arguments += ["--out", *outputs]
    arguments += ["--", "sh", "-c", command]
    return subprocess.run(arguments, cwd=directory, capture_output=True, text=True, timeout=60)


def runs(directory):
    counter = directory / "runs.log"
    return len(counter.read_text().splitlines()) if counter.exists() else 0


@pytest.fixture
def project(tmp_path):
    (tmp_path / "in.txt").write_text("netlist 1\n")
    return tmp_path


# normal operation

def test_first_call_runs(project):
    result = stage(project, WRITE, outputs=["out.bin"])
    assert result.returncode == 0
    assert runs(project) == 1
    assert (project / "out.bin").exists()
    assert (project / "build" / "stamps" / "step.sha256").is_file()


def test_unchanged_call_is_kept(project):
    stage(project, WRITE, outputs=["out.bin"])
    result = stage(project, WRITE, outputs=["out.bin"])
    assert result.returncode == 0
    assert runs(project) == 1


def test_stages_keep_their_own_stamps(project):
    stage(project, RUN, name="synth")
    stage(project, RUN, name="pnr")
    assert runs(project) == 2
    stage(project, RUN, name="synth")
    stage(project, RUN, name="pnr")
    assert runs(project) == 2


def test_changed_input_content_runs(project):
    stage(project, WRITE, outputs=["out.bin"])
    (project / "in.txt").write_text("netlist 2\n")
    result = stage(project, WRITE, outputs=["out.bin"])
    assert result.returncode == 0
    assert runs(project) == 2


def test_second_input_change_runs(project):
    (project / "extra.txt").write_text("pins\n")
    stage(project, RUN, inputs=["in.txt", "extra.txt"])
    (project / "extra.txt").write_text("pins moved\n")
    stage(project, RUN, inputs=["in.txt", "extra.txt"])
    assert runs(project) == 2


def test_input_date_alone_is_ignored(project):
    stage(project, WRITE, outputs=["out.bin"])
    source = project / "in.txt"
    source.write_text(source.read_text())
    later = source.stat().st_mtime + 86400
    os.utime(source, (later, later))
    result = stage(project, WRITE, outputs=["out.bin"])
    assert result.returncode == 0
    assert runs(project) == 1


def test_changed_command_runs(project):
    stage(project, WRITE, outputs=["out.bin"])
    result = stage(project, WRITE + " --seed 2", outputs=["out.bin"])
    assert result.returncode == 0
    assert runs(project) == 2


def test_missing_output_runs(project):
    stage(project, WRITE, outputs=["out.bin"])
    (project / "out.bin").unlink()
    result = stage(project, WRITE, outputs=["out.bin"])
    assert result.returncode == 0
    assert runs(project) == 2
    assert (project / "out.bin").exists()


def test_missing_input_fails(project):
    result = stage(project, RUN, inputs=["in.txt", "absent.txt"])
    assert result.returncode != 0
    assert runs(project) == 0


# failures without replay

def test_failure_exits_with_status_and_runs_again(project):
    command = WRITE + "; exit 3"
    first = stage(project, command, outputs=["out.bin"])
    assert first.returncode == 3
    second = stage(project, command, outputs=["out.bin"])
    assert second.returncode == 3
    assert runs(project) == 2


# failures with replay

def test_recorded_failure_is_replayed(project):
    command = WRITE + "; exit 7"
    first = stage(project, command, outputs=["out.bin"], replay=True)
    assert first.returncode == 7
    assert runs(project) == 1

    second = stage(project, command, outputs=["out.bin"], replay=True)
    assert second.returncode == 7
    assert runs(project) == 1
    assert "7" in second.stdout
    assert "fail" in second.stdout.lower()


def test_failure_with_missing_output_runs_again(project):
    command = RUN + "; echo data > out.bin; exit 5"
    outputs = ["out.bin", "timing.json"]
    first = stage(project, command, outputs=outputs, replay=True)
    assert first.returncode == 5

    # supply the missing output so that a wrongly recorded failure would be replayed
    (project / "timing.json").write_text("{}\n")
    second = stage(project, command, outputs=outputs, replay=True)
    assert second.returncode == 5
    assert runs(project) == 2


def test_old_outputs_removed_before_run(project):
    stage(project, WRITE, outputs=["out.bin"], replay=True)
    assert (project / "out.bin").exists()
    (project / "in.txt").write_text("netlist 2\n")

    # the command notes whether an output from the earlier run was still there
    command = RUN + "; test -e out.bin && echo stale >> stale.log; exit 4"
    first = stage(project, command, outputs=["out.bin"], replay=True)
    assert first.returncode == 4
    assert not (project / "stale.log").exists()
    assert not (project / "out.bin").exists()

    (project / "out.bin").write_text("data\n")
    second = stage(project, command, outputs=["out.bin"], replay=True)
    assert second.returncode == 4
    assert runs(project) == 3
    assert not (project / "stale.log").exists()


def test_run_stopped_by_signal_is_not_recorded(project):
    command = WRITE + "; kill -TERM $$"
    first = stage(project, command, outputs=["out.bin"], replay=True)
    assert first.returncode != 0
    assert (project / "out.bin").exists()

    second = stage(project, command, outputs=["out.bin"], replay=True)
    assert second.returncode != 0
    assert runs(project) == 2


def test_recorded_failure_reruns_on_input_change(project):
    command = WRITE + "; exit 7"
    stage(project, command, outputs=["out.bin"], replay=True)
    (project / "in.txt").write_text("netlist 2\n")
    result = stage(project, command, outputs=["out.bin"], replay=True)
    assert result.returncode == 7
    assert runs(project) == 2


def test_recorded_failure_reruns_on_command_change(project):
    stage(project, WRITE + "; exit 7", outputs=["out.bin"], replay=True)
    result = stage(project, WRITE, outputs=["out.bin"], replay=True)
    assert result.returncode == 0
    assert runs(project) == 2


def test_recorded_failure_reruns_on_missing_output(project):
    command = WRITE + "; exit 7"
    stage(project, command, outputs=["out.bin"], replay=True)
    (project / "out.bin").unlink()
    result = stage(project, command, outputs=["out.bin"], replay=True)
    assert result.returncode == 7
    assert runs(project) == 2


def test_success_after_recorded_failure_is_kept(project):
    stage(project, WRITE + "; exit 7", outputs=["out.bin"], replay=True)
    (project / "in.txt").write_text("netlist 2\n")
    stage(project, WRITE, outputs=["out.bin"], replay=True)
    result = stage(project, WRITE, outputs=["out.bin"], replay=True)
    assert result.returncode == 0
    assert runs(project) == 2
