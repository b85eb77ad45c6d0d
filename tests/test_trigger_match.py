import importlib.util
import pathlib

TOOL = pathlib.Path(__file__).resolve().parents[1] / "tools" / "million_vectors.py"


def load_tool():
    spec = importlib.util.spec_from_file_location("million_vectors", TOOL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_reduced_trigger_match():
    # the full million runs outside the suite; this keeps the same path in every run
    result = load_tool().compare(20_000, 20261, calibration_count=20_000)
    assert result["rate"] >= 0.999, result["causes"]
    assert 0.05 <= result["buy"] <= 0.2 and 0.05 <= result["sell"] <= 0.2
    for record in result["records"]:
        assert record["cause"] and record["fixed_decision"] != record["float_decision"]
