import json
import subprocess
import sys
from pathlib import Path

TOOL = Path(__file__).resolve().parents[1] / "tools" / "unit_resources.py"


def netlist(tmp_path, with_core=True):
    lane = {"cells": {"a": {"type": "LUT4"}, "b": {"type": "TRELLIS_FF"}, "c": {"type": "DP16KD"}}}
    scorer = {"cells": {"l0": {"type": "lane$top.core.scorer.l0"},
                        "l1": {"type": "lane$top.core.scorer.l1"},
                        "x": {"type": "CCU2C"}}}
    core = {"cells": {"scorer": {"type": "scorer$top.core.scorer"}, "y": {"type": "LUT4"}}}
    top = {"cells": {"core": {"type": "core$top.core"}, "z": {"type": "TRELLIS_FF"}}}
    modules = {"top": top, "scorer$top.core.scorer": scorer,
               "lane$top.core.scorer.l0": lane, "lane$top.core.scorer.l1": lane,
               "LUT4": {"cells": {}}, "TRELLIS_FF": {"cells": {}}}
    if with_core:
        modules["core$top.core"] = core
    else:
        top["cells"]["core"]["type"] = "LUT4"
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": modules}))
    return path


def run(path):
    return subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)


def test_units_add_up(tmp_path):
    result = run(netlist(tmp_path))
    assert result.returncode == 0, result.stderr
    rows = {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines()[1:]}
    assert rows["core.scorer"] == ["2", "1", "0", "2", "2", "0"]
    assert result.stdout.splitlines()[-1].split()[2:] == ["3", "1", "0", "3", "2", "0"]


def test_missing_core_fails(tmp_path):
    result = run(netlist(tmp_path, with_core=False))
    assert result.returncode != 0
    assert "no instance top.core" in result.stderr
