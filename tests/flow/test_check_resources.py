import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_resources.py"
TOP = "channel_staging"


def write_netlist(tmp_path, counts, modules=None):
    cells = {f"{kind.lower()}_{index}": {"type": kind} for kind, number in counts.items() for index in range(number)}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {TOP: {"cells": cells}, **(modules or {})}}))
    return path


def run(netlist, *limits, top=TOP):
    arguments = [sys.executable, str(SCRIPT), str(netlist), "--top", top]
    for limit in limits:
        arguments += ["--limit", limit]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def line(out, verdict, types, count, limit):
    pattern = rf"^{verdict} .*\b{TOP}\b.*\b{re.escape(types)}: {count}, limit {limit}$"
    return re.search(pattern, out, re.MULTILINE) is not None


def test_within_limits_passes_including_equal(tmp_path):
    netlist = write_netlist(tmp_path, {"LUT4": 1648, "TRELLIS_FF": 900})
    code, out = run(netlist, "LUT4=1648", "TRELLIS_FF=1000")
    assert code == 0, out
    assert line(out, "PASS", "LUT4", "1,648", "1,648"), out
    assert line(out, "PASS", "TRELLIS_FF", "900", "1,000"), out
    assert re.search(r"^PASS resources:", out, re.MULTILINE), out


def test_one_over_fails(tmp_path):
    netlist = write_netlist(tmp_path, {"LUT4": 10, "TRELLIS_FF": 21})
    code, out = run(netlist, "LUT4=10", "TRELLIS_FF=20")
    assert code == 1, out
    assert line(out, "PASS", "LUT4", "10", "10"), out
    assert line(out, "FAIL", "TRELLIS_FF", "21", "20"), out
    assert re.search(r"^FAIL resources:", out, re.MULTILINE), out


def test_summed_limit_counts_both_types(tmp_path):
    netlist = write_netlist(tmp_path, {"LUT4": 1600, "CCU2C": 23, "PFUMX": 50})
    code, out = run(netlist, "LUT4+CCU2C=1623")
    assert code == 0 and line(out, "PASS", "LUT4+CCU2C", "1,623", "1,623"), out
    code, out = run(netlist, "LUT4+CCU2C=1622")
    assert code == 1 and line(out, "FAIL", "LUT4+CCU2C", "1,623", "1,622"), out


def test_absent_type_counts_zero(tmp_path):
    netlist = write_netlist(tmp_path, {"LUT4": 5})
    code, out = run(netlist, "DP16KD=0", "LUT4+MULT18X18D=5")
    assert code == 0, out
    assert line(out, "PASS", "DP16KD", "0", "0"), out
    assert line(out, "PASS", "LUT4+MULT18X18D", "5", "5"), out


def test_blackbox_without_cells_is_not_hierarchy(tmp_path):
    netlist = write_netlist(tmp_path, {"LUT4": 5, "pll_core": 1}, {"pll_core": {"cells": {}}})
    code, out = run(netlist, "LUT4=5")
    assert code == 0, out


@pytest.mark.parametrize("case", ["missing file", "not json", "missing module", "no cells", "not flattened",
                                  "no count", "bad count", "unknown type", "unknown summed type"])
def test_unreadable_inputs_are_errors(tmp_path, case):
    netlist = write_netlist(tmp_path, {"LUT4": 5})
    limit, top = "LUT4=10", TOP
    if case == "missing file":
        netlist = tmp_path / "absent.json"
    elif case == "not json":
        netlist.write_text("{\"modules\": ")
    elif case == "missing module":
        top = "egress"
    elif case == "no cells":
        netlist.write_text(json.dumps({"modules": {TOP: {"cells": {}}}}))
    elif case == "not flattened":
        netlist = write_netlist(tmp_path, {"LUT4": 5, "block_fifo": 1},
                                {"block_fifo": {"cells": {"ff": {"type": "TRELLIS_FF"}}}})
    elif case == "no count":
        limit = "LUT4"
    elif case == "bad count":
        limit = "LUT4=many"
    elif case == "unknown type":
        limit = "SLICE=10"
    elif case == "unknown summed type":
        limit = "LUT4+LUT5=10"
    code, out = run(netlist, limit, top=top)
    assert code == 2, out
    assert re.search(r"^FAIL resources:", out, re.MULTILINE), out
