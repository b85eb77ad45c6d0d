import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import ram_hold  # noqa: E402

TOP = "00000000000000000000000000000001"


def write_netlist(path, ram=True):
    cells = {
        "write_q": {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                    "connections": {"CLK": [2], "DI": [3], "Q": [4]}},
        "enable_q": {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                     "connections": {"CLK": [2], "DI": [3], "Q": [5]}},
    }
    if ram:
        cells["fifo.mem.0.0"] = {
            "type": "DP16KD",
            "port_directions": {"CLKB": "input", "DIA0": "input", "DIB0": "input", "DIB1": "input",
                                "WEB": "input", "ADB0": "input"},
            "connections": {"CLKB": [2], "DIA0": [4], "DIB0": [4], "DIB1": [6], "WEB": [5], "ADB0": ["0"]},
        }
    netnames = {"clk": {"bits": [2]}, "d": {"bits": [3]}, "write_q": {"bits": [4]},
                "enable_q": {"bits": [5]}, "logic": {"bits": [6]}}
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": TOP}, "ports": {},
                                                     "cells": cells, "netnames": netnames}}}))
    return path


def test_exposed_inputs_get_their_luts(tmp_path, capsys):
    netlist = write_netlist(tmp_path / "netlist.json")
    assert ram_hold.main([str(netlist)]) == 0
    cells = json.loads(netlist.read_text())["modules"]["top"]["cells"]
    ram = cells["fifo.mem.0.0"]["connections"]
    assert ram["DIA0"] == [4] and ram["DIB1"] == [6] and ram["ADB0"] == ["0"]
    assert cells["write_q$ram_hold_lut"]["connections"]["A"] == [4]
    assert ram["DIB0"] == cells["write_q$ram_hold_lut"]["connections"]["Z"]
    first = cells["enable_q$ram_hold_lut"]["connections"]["Z"]
    assert cells["enable_q$ram_hold_2_lut"]["connections"]["A"] == first
    assert ram["WEB"] == cells["enable_q$ram_hold_2_lut"]["connections"]["Z"]
    assert "2 DP16KD inputs of 1 block RAMs behind 3 LUT4 from 2 flip-flops" in capsys.readouterr().out


def test_second_run_fails(tmp_path):
    netlist = write_netlist(tmp_path / "netlist.json")
    ram_hold.main([str(netlist)])
    with pytest.raises(SystemExit, match="already has hold LUTs"):
        ram_hold.main([str(netlist)])


def test_netlist_without_block_ram_fails(tmp_path):
    with pytest.raises(SystemExit, match="no TRELLIS_FF or no DP16KD"):
        ram_hold.main([str(write_netlist(tmp_path / "netlist.json", ram=False))])
