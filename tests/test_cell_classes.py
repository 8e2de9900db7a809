import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "cell_classes.py")
CASES = os.path.join(ROOT, "tests", "cases")
NETLIST = os.path.join(CASES, "cell_classes.v")
LAYOUT = os.path.join(CASES, "cell_classes.def")


def run(layout):
    result = subprocess.run([sys.executable, SCRIPT, "--synth", NETLIST, "--def", layout],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def rows(output):
    table = {}
    for line in output.splitlines():
        words = line.rsplit(None, 1)
        if len(words) == 2 and words[1].replace(",", "").isdigit():
            table[words[0].strip()] = int(words[1].replace(",", ""))
    return table


def edited(tmp_path, old, new):
    with open(LAYOUT) as handle:
        text = handle.read()
    assert old in text
    path = tmp_path / "layout.def"
    path.write_text(text.replace(old, new))
    return str(path)


def test_every_class_counted():
    code, output = run(LAYOUT)
    assert code == 0, output
    table = rows(output)
    assert table["logic"] == 2
    for name in ("clock gates", "clock buffers and inverters", "hold buffers", "repair buffers",
                 "rebuilt logic", "port buffers", "tie cells", "spare cells", "taps and end caps",
                 "fill and decap", "SRAM macros"):
        assert table[name] == 1, name
    assert table["cells"] == 10
    assert table["components"] == 13


def test_synthesized_cells_compared():
    code, output = run(LAYOUT)
    assert code == 0, output
    table = rows(output)
    assert table["unchanged"] == 2
    assert table["resized"] == 1
    assert table["swapped to a scan flop"] == 1
    assert table["removed"] == 1


def test_unknown_name_fails(tmp_path):
    code, output = run(edited(tmp_path, "- rebuffer2 ", "- mystery_cell_1 "))
    assert code == 1
    assert "mystery_cell_1 (BUFx4_ASAP7_75t_L) fits no class" in output


def test_wrong_master_fails(tmp_path):
    code, output = run(edited(tmp_path, "- hold1 BUFx2_ASAP7_75t_L", "- hold1 NAND2x1_ASAP7_75t_L"))
    assert code == 1
    assert "hold1 (NAND2x1_ASAP7_75t_L) is named as hold buffers" in output


def test_missing_layout_fails(tmp_path):
    code, output = run(str(tmp_path / "none.def"))
    assert code == 2
    assert "missing file" in output
