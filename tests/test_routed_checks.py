import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import check_crossings  # noqa: E402
import check_hold  # noqa: E402

CORE = "$glbnet$clk_core"
USB = "$glbnet$usb_clkout$TRELLIS_IO_IN"
SDRAM = "$glbnet$clk_sdram"


def flop(clock, q, data=None):
    ports = {"CLK": clock, "Q": q}
    if data:
        ports["M"] = data
    return {"type": "TRELLIS_FF", "bel": None, "ports": ports, "params": {"CLKMUX": "CLK"}}


def write_seed(directory, route=1.2, extra=False, drop=False, junk=False, hold_route=0.6, ram=None,
               renamed=None, block_ram=None):
    cells = {
        "source_ff": flop(CORE, "response_crossing.wr_gray[0]"),
        "meta_ff": flop(USB, "response_crossing.wr_gray_meta[0]", "response_crossing.wr_gray[0]"),
        "sync_ff": flop(USB, "response_crossing.wr_gray_sync[0]", "response_crossing.wr_gray_meta[0]"),
    }
    nets = {
        "response_crossing.wr_gray[0]": {"driver": ["source_ff", "Q"], "users": [["meta_ff", "M", route]]},
        "response_crossing.wr_gray_meta[0]": {"driver": ["meta_ff", "Q"],
                                              "users": [["sync_ff", "M", hold_route]]},
        "response_crossing.wr_gray_sync[0]": {"driver": ["sync_ff", "Q"], "users": []},
        CORE: {"driver": ["core_dcc", "CLKO"], "users": [["source_ff", "CLK", 0.0]]},
        USB: {"driver": ["usb_dcc", "CLKO"], "users": [["meta_ff", "CLK", 0.0], ["sync_ff", "CLK", 0.0]]},
    }
    if drop:
        del cells["source_ff"]
        del nets["response_crossing.wr_gray[0]"]
        del cells["meta_ff"]["ports"]["M"]
    if extra:
        cells["stray_ff"] = flop(SDRAM, "sdram_controller.state[0]", "response_crossing.wr_gray[0]")
        nets["response_crossing.wr_gray[0]"]["users"].append(["stray_ff", "M", 2.0])
    if renamed:
        # a register pair whose cells and outputs carry generated names of another unit,
        # the source's data net either names the crossing or not
        cells["other.x_TRELLIS_FF_Q"] = flop(CORE, "other.x_TRELLIS_FF_Q_DI[0]", renamed)
        cells["other.x_TRELLIS_FF_Q_1"] = flop(USB, "other.x_TRELLIS_FF_Q_1_DI[0]",
                                               "other.x_TRELLIS_FF_Q_DI[0]")
        nets[renamed] = {"driver": ["core_dcc", "CLKO"], "users": [["other.x_TRELLIS_FF_Q", "M", 0.0]]}
        nets["other.x_TRELLIS_FF_Q_DI[0]"] = {"driver": ["other.x_TRELLIS_FF_Q", "Q"],
                                              "users": [["other.x_TRELLIS_FF_Q_1", "M", 1.0]]}
        nets["other.x_TRELLIS_FF_Q_1_DI[0]"] = {"driver": ["other.x_TRELLIS_FF_Q_1", "Q"], "users": []}
        nets[CORE]["users"].append(["other.x_TRELLIS_FF_Q", "CLK", 0.0])
        nets[USB]["users"].append(["other.x_TRELLIS_FF_Q_1", "CLK", 0.0])
    if ram:
        cells[ram] = {"type": "TRELLIS_COMB", "bel": None, "params": {"MODE": "DPRAM"},
                      "ports": {"WCK": USB, "F": "ram_read"}}
        cells["reader_ff"] = flop(CORE, "reader[0]", "ram_read")
        nets["ram_read"] = {"driver": [ram, "F"], "users": [["reader_ff", "M", 0.8]]}
        nets[USB]["users"].append([ram, "WCK", 0.0])
        nets[CORE]["users"].append(["reader_ff", "CLK", 0.0])
    if block_ram:
        # a flip-flop in the slice beside a block RAM, straight or through a buffer LUT
        cells["write_ff"] = flop(CORE, "fifo.write_q[0]")
        cells["fifo.mem.0.0"] = {"type": "DP16KD", "bel": None, "params": {},
                                 "ports": {"CLKB": CORE, "DIB0": "fifo.write_data[0]"}}
        nets[CORE]["users"] += [["write_ff", "CLK", 0.0], ["fifo.mem.0.0", "CLKB", 0.0]]
        if block_ram == "buffered":
            cells["fifo.write_q[0]$ram_hold"] = {"type": "TRELLIS_COMB", "bel": None, "params": {"MODE": "LOGIC"},
                                                 "ports": {"A": "fifo.write_q[0]", "F": "fifo.write_data[0]"}}
            nets["fifo.write_q[0]"] = {"driver": ["write_ff", "Q"],
                                       "users": [["fifo.write_q[0]$ram_hold", "A", 0.077]]}
            nets["fifo.write_data[0]"] = {"driver": ["fifo.write_q[0]$ram_hold", "F"],
                                          "users": [["fifo.mem.0.0", "DIB0", 0.077]]}
        else:
            cells["write_ff"]["ports"]["Q"] = "fifo.write_data[0]"
            nets["fifo.write_data[0]"] = {"driver": ["write_ff", "Q"], "users": [["fifo.mem.0.0", "DIB0", 0.077]]}
    for name in ("core_dcc", "usb_dcc"):
        cells[name] = {"type": "DCCA", "bel": None, "ports": {"CLKO": CORE if name == "core_dcc" else USB},
                       "params": {}}
    (directory / "routed.json").write_text(json.dumps({"cells": cells, "nets": nets}))

    def ps(value):
        return int(round(value * 1000))

    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', "  (TIMESCALE 1ps)", "  (CELL", '    (CELLTYPE "top")',
             "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for name, net in nets.items():
        for user in net["users"]:
            if user[1] == "CLK":
                continue
            low, high = ps(user[2] * 0.8), ps(user[2])
            lines.append(f"        (INTERCONNECT {net['driver'][0]}/{net['driver'][1]} {user[0]}/{user[1]} "
                         f"({low}:{high}:{high}) ({low}:{high}:{high}))")
    lines += ["      )", "    )", "  )"]
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        lines += ["  (CELL", '    (CELLTYPE "TRELLIS_FF")', f"    (INSTANCE {name})", "    (DELAY", "      (ABSOLUTE",
                  "        (IOPATH CLK Q (379:419:460) (379:419:460))", "      )", "    )"]
        if "M" in cell["ports"]:
            lines += ["    (TIMINGCHECK", "      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))",
                      "    )"]
        lines.append("  )")
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB" and "A" in cell["ports"]:
            lines += ["  (CELL", '    (CELLTYPE "TRELLIS_COMB")', f"    (INSTANCE {name})", "    (DELAY",
                      "      (ABSOLUTE", "        (IOPATH A F (176:192:208) (176:192:208))", "      )", "    )",
                      "  )"]
        if cell["type"] == "DP16KD":
            lines += ["  (CELL", '    (CELLTYPE "DP16KD")', f"    (INSTANCE {name})", "    (TIMINGCHECK",
                      "      (SETUPHOLD (posedge DIB0) (posedge CLKB) (132:132:132) (228:228:228))", "    )",
                      "  )"]
    if junk:
        lines.append("  (PATHPULSE a/b (10))")
    lines.append(")")
    (directory / "tenorite.sdf").write_text("\n".join(lines) + "\n")

    steps = [{"delay": 0.46}, {"delay": route}, {"delay": 0.0}]
    report = {
        "fmax": {CORE: {"achieved": 100.0, "constraint": 93.75}, USB: {"achieved": 100.0, "constraint": 60.0},
                 SDRAM: {"achieved": 100.0, "constraint": 100.0}},
        "critical_paths": [] if drop else [{"from": f"posedge {CORE}", "to": f"posedge {USB}", "path": steps}],
    }
    (directory / "report.json").write_text(json.dumps(report))
    return directory


@pytest.fixture
def one_row(monkeypatch):
    monkeypatch.setattr(check_crossings, "CROSSINGS",
                        [("responses", {"core"}, {"usb"}, True, r"^response_crossing\.")])
    monkeypatch.setattr(check_crossings, "RESETS", [])
    monkeypatch.setattr(check_crossings.routed_timing, "CLOCKS",
                        {"core": "clk_core", "usb": "usb_clkout", "sdram": "clk_sdram"})


def test_crossing_within_bound_passes(tmp_path, one_row, capsys):
    assert check_crossings.main([str(write_seed(tmp_path))]) == 0
    assert "responses                    1      1.660     10.667" in capsys.readouterr().out


def test_crossing_over_bound_fails(tmp_path, one_row, capsys):
    assert check_crossings.main([str(write_seed(tmp_path, route=10.5))]) == 1
    assert "over 10.667 ns" in capsys.readouterr().out


def test_removed_crossing_fails(tmp_path, one_row, capsys):
    assert check_crossings.main([str(write_seed(tmp_path, drop=True))]) == 1
    assert "crossing 'responses' not found" in capsys.readouterr().out


def test_added_path_fails(tmp_path, one_row, capsys):
    assert check_crossings.main([str(write_seed(tmp_path, extra=True))]) == 1
    assert "unexplained core to sdram path source_ff -> stray_ff.M" in capsys.readouterr().out


def test_missing_sdf_fails(tmp_path, one_row):
    (write_seed(tmp_path) / "tenorite.sdf").unlink()
    with pytest.raises(SystemExit, match="FAIL.*tenorite.sdf is missing"):
        check_crossings.main([str(tmp_path)])


def test_unparsed_sdf_line_fails(tmp_path, one_row):
    with pytest.raises(SystemExit, match="FAIL.*unparsed SDF line"):
        check_crossings.main([str(write_seed(tmp_path, junk=True))])


def test_report_disagreement_fails(tmp_path, one_row, capsys):
    seed = write_seed(tmp_path)
    report = json.loads((seed / "report.json").read_text())
    report["critical_paths"][0]["path"][1]["delay"] = 3.0
    (seed / "report.json").write_text(json.dumps(report))
    assert check_crossings.main([str(seed)]) == 1
    assert "in the nextpnr report" in capsys.readouterr().out


def test_hold_with_skew_bound(tmp_path, one_row, capsys):
    seed = write_seed(tmp_path, hold_route=0.3)
    assert check_hold.main([str(seed), "--skew", "0.0"]) == 0
    assert check_hold.main([str(seed), "--skew", "0.5"]) == 1
    assert "usb data: 1 endpoints below zero" in capsys.readouterr().out


def test_block_ram_input_beside_its_flip_flop_fails(tmp_path, one_row, capsys):
    assert check_hold.main([str(write_seed(tmp_path, block_ram="straight"))]) == 1
    out = capsys.readouterr().out
    assert "fed straight from a flip-flop: 1, exposed (clock to Q less hold below the skew bound): 1" in out
    assert "-0.087  fifo.write_data[0] -> fifo.mem.0.0 DIB0" in out
    assert "fault: 1 exposed block RAM inputs below zero, worst -0.087 ns" in out


def test_block_ram_input_behind_a_lut_passes(tmp_path, one_row, capsys):
    assert check_hold.main([str(write_seed(tmp_path, block_ram="buffered"))]) == 0
    out = capsys.readouterr().out
    assert "fed straight from a flip-flop: 0, exposed (clock to Q less hold below the skew bound): 0" in out


def test_distributed_ram_read_is_classified(tmp_path, one_row, capsys):
    seed = write_seed(tmp_path, ram="response_crossing.mem.0.0$DPRAM_COMB0")
    assert check_crossings.main([str(seed)]) == 0
    assert "1 timed paths and 1 distributed RAM reads" in capsys.readouterr().out


def test_unexplained_distributed_ram_read_fails(tmp_path, one_row, capsys):
    seed = write_seed(tmp_path, ram="scratch.mem.0.0$DPRAM_COMB0")
    assert check_crossings.main([str(seed)]) == 1
    assert "distributed RAM read, untimed" in capsys.readouterr().out


def test_renamed_register_is_found_by_its_data_net(tmp_path, one_row, capsys):
    assert check_crossings.main([str(write_seed(tmp_path, renamed="response_crossing.hold_DI"))]) == 0
    assert "responses                    2" in capsys.readouterr().out


def test_renamed_register_with_foreign_data_net_fails(tmp_path, one_row, capsys):
    assert check_crossings.main([str(write_seed(tmp_path, renamed="other.hold_DI"))]) == 1
    assert "unexplained core to usb path other.x_TRELLIS_FF_Q -> other.x_TRELLIS_FF_Q_1.M" in capsys.readouterr().out
