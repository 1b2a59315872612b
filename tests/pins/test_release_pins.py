import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "release_pins.py"
KEPT = ROOT / "tests" / "pins" / "release_1_0_pins.txt"
LPF = ROOT / "constraints" / "splitter.lpf"


def check(lpf, kept=KEPT):
    result = subprocess.run([sys.executable, str(SCRIPT), "--check", str(kept), str(lpf)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_pins_are_those_of_release_1_0():
    code, out = check(LPF)
    assert code == 0, out


def test_a_moved_ball_fails(tmp_path):
    text = LPF.read_text()
    assert 'LOCATE COMP "tx_data[0]" SITE "C18";' in text
    moved = tmp_path / "moved.lpf"
    moved.write_text(text.replace('LOCATE COMP "tx_data[0]" SITE "C18";', 'LOCATE COMP "tx_data[0]" SITE "D17";'))
    code, out = check(moved)
    assert code == 1 and 'missing or changed: LOCATE COMP "tx_data[0]" SITE "C18";' in out, out


def test_an_added_pin_and_a_changed_standard_fail(tmp_path):
    text = LPF.read_text()
    added = tmp_path / "added.lpf"
    added.write_text(text + 'LOCATE COMP "debug" SITE "A2";\n')
    assert check(added)[0] == 1
    changed = tmp_path / "changed.lpf"
    changed.write_text(text.replace('IOBUF PORT "tx_clk" IO_TYPE=LVDS;', 'IOBUF PORT "tx_clk" IO_TYPE=LVDS25E;'))
    assert check(changed)[0] == 1


def test_unreadable_inputs(tmp_path):
    assert check(tmp_path / "none.lpf")[0] == 2
    empty = tmp_path / "empty.lpf"
    empty.write_text("# nothing\n")
    assert check(empty)[0] == 2
    assert check(LPF, kept=tmp_path / "none.txt")[0] == 2
