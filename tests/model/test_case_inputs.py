import json
import pathlib
import shutil
import subprocess
import sys

import pytest

from splitter_model.outputs import generate

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tb" / "top" / "case_inputs.py"
CASES = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def made(tmp_path_factory):
    folders = {}
    for name in ("filter_write_meets_lookup", "filter_core_reset_first_cycle"):
        folder = tmp_path_factory.mktemp(name)
        generate(CASES / f"{name}.json", folder)
        folders[name] = folder
    return folders


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True, timeout=120)


def copy(made, name, tmp_path):
    folder = tmp_path / name
    shutil.copytree(made[name], folder)
    return folder


def edit(folder, file, change):
    path = folder / file
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def test_counter_sets_and_reads_are_written(made, tmp_path):
    folder = copy(made, "filter_write_meets_lookup", tmp_path)
    assert run(folder).returncode == 0
    counters = (folder / "tb_counters.txt").read_text().splitlines()
    assert int(counters[0]) == 4 * 9 + 32 * 10 + 1 == len(counters) - 1
    sets = (folder / "tb_counter_sets.txt").read_text().splitlines()
    assert int(sets[0]) == 16
    address, count, *rest = sets[1].split()
    assert int(count) == 2 and f"{int(address)} 0 1 {rest[-1]}" in counters
    assert any(line.startswith(f"{0x0500 + 2 * 4} ") for line in counters)

    folder = copy(made, "filter_core_reset_first_cycle", tmp_path)
    assert run(folder).returncode == 0
    reads = (folder / "tb_reads.txt").read_text().splitlines()
    assert reads[0] == "3" and reads[2].split()[1:] == ["first_cycle_read", str(0x1031), "1", str(0xFFFFFFFF)]
    events = (folder / "tb_events.txt").read_text()
    assert f"first_cycle_write {0x1031} {0xFFFFFFFF}" in events


@pytest.mark.parametrize("file, change", [
    ("counters.json", lambda data: data["link"][0].pop()),
    ("counters.json", lambda data: data["channel"][3].pop()),
    ("counters.json", lambda data: data["channel"][4].__setitem__(8, [2, 1])),
    ("counters.json", lambda data: data["channel"][4].__setitem__(8, [1])),
])
def test_bad_counters_fail(made, tmp_path, file, change):
    folder = copy(made, "filter_write_meets_lookup", tmp_path)
    edit(folder, file, change)
    result = run(folder)
    assert result.returncode == 1 and "case_inputs" in result.stderr


@pytest.mark.parametrize("change", [
    lambda data: data.pop(),
    lambda data: data[0].__setitem__("address", 0x1032),
    lambda data: data[1].__setitem__("values", []),
    lambda data: data[1].__setitem__("values", [1 << 32]),
])
def test_bad_reads_fail(made, tmp_path, change):
    folder = copy(made, "filter_core_reset_first_cycle", tmp_path)
    edit(folder, "reads.json", change)
    assert run(folder).returncode == 1


def test_missing_reads_fail(made, tmp_path):
    folder = copy(made, "filter_core_reset_first_cycle", tmp_path)
    (folder / "reads.json").unlink()
    assert run(folder).returncode == 1
