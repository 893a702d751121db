"""scripts/def_compare.py on small DEFs: a supply via or a signal wire that
changes passes --metal-only and is listed; a moved cell, a changed connection
or a moved pin fails it; a file without its sections can't be read."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "def_compare.py"

BASE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS {nvias} ;
    - v4_96 + RECT M4 ( -108 -48 ) ( 108 48 ) + RECT V4 ( -108 -41 ) ( 108 -17 ) + RECT M5 ( -108 -41 ) ( 108 41 ) ;
{extra_via}END VIAS
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( {u2_x} 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 {pin_y} ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 216 + SHAPE STRIPE ( 1000 0 ) ( 1000 10000 )
      NEW M4 0 + SHAPE STRIPE ( 1000 {via_y} ) {via} ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED M4 ( 0 5000 ) ( 1000 * ) ;
    - n1 ( u1 Y ) ( u2 {u2_pin} ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( {wire_x} * ) ;
END NETS
END DESIGN
"""

DEFAULTS = dict(nvias=1, extra_via="", u2_x=2000, pin_y=5000, via_y=5000, via="v4_96", u2_pin="A", wire_x=2000)


def write(tmp_path, name, **changes):
    values = dict(DEFAULTS, **changes)
    path = tmp_path / name
    path.write_text(BASE.format(**values))
    return path


def run(ref, new):
    proc = subprocess.run([sys.executable, str(SCRIPT), str(ref), str(new), "--metal-only"],
                          capture_output=True, text=True)
    return proc.returncode, proc.stdout


def test_same(tmp_path):
    ref = write(tmp_path, "ref.def")
    code, out = run(ref, ref)
    assert code == 0, out
    assert "no segment added or removed" in out


def test_supply_via_swap_is_metal_only(tmp_path):
    ref = write(tmp_path, "ref.def")
    new = write(tmp_path, "new.def", nvias=2, via="v4_72", via_y=4988,
                extra_via="    - v4_72 + RECT M4 ( -108 -36 ) ( 108 36 ) + RECT V4 ( -108 -12 ) ( 108 12 ) "
                          "+ RECT M5 ( -108 -36 ) ( 108 36 ) ;\n")
    code, out = run(ref, new)
    assert code == 0, out
    assert "via definition added:   - v4_72" in out
    assert "supply nets with changed wiring: 1" in out
    assert "supply  M4" in out and "PASS: metal-only" in out


def test_signal_wire_is_listed(tmp_path):
    code, out = run(write(tmp_path, "ref.def"), write(tmp_path, "new.def", wire_x=2216))
    assert code == 0, out
    assert "signal nets with changed wiring: 1" in out
    assert "signal  M2" in out


def test_moved_cell_fails(tmp_path):
    code, out = run(write(tmp_path, "ref.def"), write(tmp_path, "new.def", u2_x=2216))
    assert code == 1, out
    assert "DIFFERS  COMPONENTS" in out and "u2" in out


def test_changed_connection_fails(tmp_path):
    code, out = run(write(tmp_path, "ref.def"), write(tmp_path, "new.def", u2_pin="B"))
    assert code == 1, out
    assert "DIFFERS  net connections" in out and "n1" in out


def test_moved_pin_fails(tmp_path):
    code, out = run(write(tmp_path, "ref.def"), write(tmp_path, "new.def", pin_y=5216))
    assert code == 1, out
    assert "DIFFERS  PINS" in out


def test_unreadable_fails(tmp_path):
    empty = tmp_path / "empty.def"
    empty.write_text("VERSION 5.8 ;\nEND DESIGN\n")
    code, out = run(write(tmp_path, "ref.def"), empty)
    assert code == 2, out
