import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "pin_order.py"

PIN = """    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL
      + PORT
        + LAYER {layer} ( -12 -42 ) ( 12 42 )
        + FIXED ( {x} {y} ) N ;
"""

SUPPLY = """    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -108 -3000 ) ( 108 3000 )
        + LAYER M5 ( -2892 -3000 ) ( -2676 3000 )
        + FIXED ( 6000 4000 ) N ;
"""

# Two pins on every edge of a 10 x 8 um die
EDGE_PINS = [
    ("s_far", "INPUT", "M5", 7000, 42), ("s_near", "INPUT", "M5", 2000, 42),
    ("e_high", "OUTPUT", "M4", 9988, 6000), ("e_low", "OUTPUT", "M4", 9988, 1000),
    ("n_west", "INPUT", "M5", 1000, 7958), ("n_east", "INPUT", "M5", 9000, 7958),
    ("w_low", "INPUT", "M4", 12, 500), ("w_high", "INPUT", "M4", 12, 7000),
]


def write_def(folder, pins, declared=None, supply=True):
    body = "".join(PIN.format(name=name, direction=direction, layer=layer, x=x, y=y)
                   for name, direction, layer, x, y in pins)
    count = len(pins) + supply
    text = ("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 8000 ) ;\n"
            "PINS %d ;\n%s%sEND PINS\nEND DESIGN\n" % (declared or count, SUPPLY if supply else "", body))
    path = folder / "tiny.def"
    path.write_text(text)
    return path


def run(folder, def_path):
    out = folder / "tiny.pins.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--out", str(out)],
                            capture_output=True, text=True)
    rows = []
    if out.exists():
        lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
        header = lines[0].split("\t")
        rows = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    return result, rows


def test_edges_and_order(tmp_path):
    result, rows = run(tmp_path, write_def(tmp_path, EDGE_PINS))
    assert result.returncode == 0, result.stderr
    assert len(rows) == 9
    order = [(row["side"], row["order"], row["pin"]) for row in rows]
    assert order == [
        ("S", "1", "s_near"), ("S", "2", "s_far"),
        ("E", "1", "e_low"), ("E", "2", "e_high"),
        ("N", "1", "n_east"), ("N", "2", "n_west"),
        ("W", "1", "w_high"), ("W", "2", "w_low"),
        ("core", "-", "VDD"),
    ]
    east = next(row for row in rows if row["pin"] == "e_low")
    assert (east["layer"], east["x_um"], east["y_um"]) == ("M4", "9.988", "1.000")


def test_pin_off_the_edge_fails(tmp_path):
    pins = EDGE_PINS + [("inside", "INPUT", "M5", 5000, 4000)]
    result, _ = run(tmp_path, write_def(tmp_path, pins))
    assert result.returncode != 0
    assert "inside: touches no die edge" in result.stderr


def test_pin_in_a_corner_fails(tmp_path):
    pins = EDGE_PINS + [("corner", "INPUT", "M5", 12, 42)]
    result, _ = run(tmp_path, write_def(tmp_path, pins))
    assert result.returncode != 0
    assert "corner: touches edges SW" in result.stderr


def test_pin_count_must_match(tmp_path):
    result, _ = run(tmp_path, write_def(tmp_path, EDGE_PINS, declared=12))
    assert result.returncode != 0
    assert "declares 12 pins and lists 9" in result.stderr
