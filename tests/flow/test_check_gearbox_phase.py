import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_gearbox_phase.py"


def write(tmp_path, edge=(0.35, 0.35), slow=(0.25, 0.45), gearboxes=2, netlist_gearboxes=2, slow_root="pll.CLKOS"):
    trees = {"eclk": {"root": "pll.CLKOP"}, "$glbnet$sclk": {"root": slow_root}}
    sinks = {"eclk": [], "$glbnet$sclk": []}
    boxes = []
    for index in range(gearboxes):
        cell = f"tx_data[{index}]$tr_io$IOL"
        sinks["eclk"].append([cell, "ECLK", *edge])
        sinks["$glbnet$sclk"].append([cell, "CLK", *slow])
        boxes.append({"cell": cell, "bel": "X126/Y11/IOLOGICA", "eclk": "eclk", "sclk": "$glbnet$sclk"})
    (tmp_path / "arrivals.json").write_text(json.dumps({"trees": trees, "sinks": sinks, "gearboxes": boxes}))
    cells = {f"gear{index}": {"type": "ODDRX2F"} for index in range(netlist_gearboxes)}
    (tmp_path / "netlist.json").write_text(json.dumps({"modules": {"splitter_top": {"cells": cells}}}))


def run(tmp_path, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "arrivals.json"),
                             str(tmp_path / "netlist.json"), *extra], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_margin_both_ways(tmp_path):
    write(tmp_path)
    code, out = run(tmp_path)
    assert code == 0 and "worst margin +1.567" in out, out


def test_slow_clock_too_late(tmp_path):
    write(tmp_path, slow=(1.90, 2.10))
    code, out = run(tmp_path)
    assert code == 1 and "worst margin -0.083" in out and "FAIL" in out, out


def test_slow_clock_too_early(tmp_path):
    write(tmp_path, edge=(2.20, 2.20), slow=(0.25, 0.45))
    assert run(tmp_path)[0] == 1


def test_cannot_be_computed(tmp_path):
    write(tmp_path, gearboxes=1)
    assert run(tmp_path)[0] == 2
    write(tmp_path, slow_root="other_pll.CLKOS")
    assert run(tmp_path)[0] == 2
    write(tmp_path)
    arrivals = json.loads((tmp_path / "arrivals.json").read_text())
    arrivals["sinks"]["eclk"].pop()
    (tmp_path / "arrivals.json").write_text(json.dumps(arrivals))
    assert run(tmp_path)[0] == 2
    (tmp_path / "arrivals.json").unlink()
    assert run(tmp_path)[0] == 2
