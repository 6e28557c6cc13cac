#!/usr/bin/env python3
"""Bad revisions that check_revision.py must catch, on a small pair of its own and on real DEFs."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECKER = Path(__file__).with_name("check_revision.py")

LEF = """\
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M4
  TYPE ROUTING ;
  WIDTH 0.024 ;
END M4
LAYER V4
  TYPE CUT ;
END V4
LAYER M5
  TYPE ROUTING ;
  WIDTH 0.032 ;
END M5
LAYER V5
  TYPE CUT ;
END V5
LAYER M6
  TYPE ROUTING ;
  WIDTH 0.032 ;
END M6
VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.040 -0.012 0.040 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.040 0.012 0.040 ;
END VIA45
SITE core
  SIZE 0.054 BY 0.270 ;
END core
MACRO BUFx2
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.010 0.010 0.030 0.030 ;
    END
  END A
END BUFx2
END LIBRARY
"""

DOCUMENT = """\
=========
Floorplan
=========

Outline
=======

In the revised outline a strip of 8% of the
height along the north edge is ceded, so the north edge moves down by
4.0 um.

Power
=====

Nothing here.
"""


def layout(height):
    """A small DEF of the given die height (dbu), with pins on all four edges and routing."""
    top = height - 96
    return f"""\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 {height} ) ;
ROW ROW_0 core 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 core 0 45630 FS DO 100 BY 1 STEP 54 0 ;
VIAS 2 ;
    - VIA45_2 + RECT M4 ( -60 -12 ) ( 60 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M5 ( -16 -60 ) ( 16 60 ) ;
    - via56_wide + VIARULE M6_M5 + CUTSIZE 24 120  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 84  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 3 ;
    - u1 BUFx2 + PLACED ( 5000 5130 ) N ;
    - u2 BUFx2 + FIXED ( 6000 45630 ) FS ;
    - u3 BUFx2 ;
END COMPONENTS
PINS 11 ;
    - a0 + NET a0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10000 {top} ) N ;
    - a1 + NET a1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10096 {top} ) N ;
    - a2 + NET a2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10192 {top} ) N ;
    - a3 + NET a3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 60000 {top} ) N ;
    - b0 + NET b0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 20000 96 ) N ;
    - b1 + NET b1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 20096 96 ) N ;
    - c0 + NET c0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 20000 ) N ;
    - c1 + NET c1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + FIXED ( 96 30000 ) W ;
    - d0 + NET d0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 99904 20000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 99960 144 )
        + FIXED ( 16 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -16 -144 ) ( 99960 144 )
        + FIXED ( 16 25000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW M5 120 + SHAPE STRIPE ( 50000 0 ) ( 50000 45500 )
      NEW M5 120 + SHAPE STRIPE ( 50000 20000 ) via56_wide
      + RECT M4 ( 70000 45000 ) ( 70100 45800 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 25000 ) ( 100000 25000 ) ;
END SPECIALNETS
NETS 3 ;
    - a0 ( PIN a0 ) ( u2 A ) + USE SIGNAL
      + ROUTED M4 ( 6020 45700 ) ( 10000 * ) VIA45
      NEW M5 ( 10000 45700 ) ( * {top} ) ;
    - b0 ( PIN b0 ) ( u1 A ) + USE SIGNAL
      + ROUTED M5 ( 20000 96 ) ( * 5150 ) VIA45_2
      NEW M4 ( 20000 5150 ) ( 5020 * )
      NEW M4 ( 5020 5150 ) RECT ( -10 -10 10 10 ) ;
    - a3 ( PIN a3 ) + USE SIGNAL ;
END NETS
END DESIGN
"""


BASE = layout(50000)
REVISION = layout(46000)

# name, substitutions (old, new, count) on the revision, text the checker must print
MUTATIONS = [
    ("north pin moved in x", [("FIXED ( 10096 45904 )", "FIXED ( 10144 45904 )", 1)], "pin a1: north pin x"),
    ("two north pins swapped", [("FIXED ( 10000 45904 )", "FIXED ( swap )", 1),
                                ("FIXED ( 10096 45904 )", "FIXED ( 10000 45904 )", 1),
                                ("FIXED ( swap )", "FIXED ( 10096 45904 )", 1)], "north pins: order differs"),
    ("north pin off the edge", [("FIXED ( 60000 45904 )", "FIXED ( 60000 45804 )", 1)],
     "pin a3: top at 45.900, not on the revised edge"),
    ("south pin shifted", [("FIXED ( 20000 96 )", "FIXED ( 20048 96 )", 1)], "pin b0: south pin moved"),
    ("west pin on another layer", [("+ LAYER M4 ( -96 -12 ) ( 96 12 )\n        + FIXED ( 96 20000 )",
                                    "+ LAYER M6 ( -96 -12 ) ( 96 12 )\n        + FIXED ( 96 20000 )", 1)],
     "pin c0: west pin moved or changed"),
    ("turned west pin", [("FIXED ( 96 30000 ) W", "FIXED ( 96 30000 ) E", 1)], "pin c1: west pin moved or changed"),
    ("east pin shifted", [("FIXED ( 99904 20000 )", "FIXED ( 99904 20036 )", 1)], "pin d0: east pin moved"),
    ("pin dropped", [("    - d0 + NET d0 + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n"
                      "        + LAYER M4 ( -96 -12 ) ( 96 12 )\n        + FIXED ( 99904 20000 ) N ;\n", "", 1)],
     "pin d0: missing in the revision"),
    ("cell in the strip", [("u2 BUFx2 + FIXED ( 6000 45630 )", "u2 BUFx2 + FIXED ( 6000 45900 )", 1)],
     "component u2 (BUFx2) reaches 46.170"),
    ("row in the strip", [("ROW_1 core 0 45630", "ROW_1 core 0 45900", 1)], "row ROW_1 reaches"),
    ("wire in the strip", [("( 6020 45700 ) ( 10000 * )", "( 6020 46010 ) ( 10000 * )", 1)],
     "wire of net a0 on M4 reaches"),
    ("via in the strip", [("( * 5150 ) VIA45_2", "( * 45990 ) VIA45_2", 1)], "via VIA45_2 of net b0 on M5 reaches"),
    ("special wire in the strip", [("( 50000 0 ) ( 50000 45500 )", "( 50000 0 ) ( 50000 46100 )", 1)],
     "special wire of net VDD on M5 reaches 46.100"),
    ("special rect in the strip", [("( 70000 45000 ) ( 70100 45800 )", "( 70000 45000 ) ( 70100 46200 )", 1)],
     "special rect of net VDD on M4 reaches 46.200"),
    ("supply pin in the strip", [("FIXED ( 16 25000 )", "FIXED ( 16 45900 )", 1)], "pin VSS on M6 reaches"),
    ("strip too tall", [("( 100000 46000 )", "( 100000 45000 )", 1)], "strip: 5.000 um"),
    ("die cut on the east", [("( 100000 46000 )", "( 99000 46000 )", 1)], "is not the base"),
]


def run(base, revision, lefs, document):
    result = subprocess.run([sys.executable, str(CHECKER), str(base), str(revision), "--lef", *map(str, lefs),
                             "--document", str(document)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def mutate(text, substitutions):
    for old, new, count in substitutions:
        found = text.count(old)
        if found != count:
            raise AssertionError(f"{old!r} found {found} times, not {count}")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the mutated copies")
    parser.add_argument("--base", help="a real base DEF")
    parser.add_argument("--revision", help="the real revision DEF of the same level and stage")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the real DEFs")
    parser.add_argument("--document", help="floorplan document of the real DEFs")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def expect(name, code, output, wanted_code, wanted_text):
        nonlocal passed, failed
        if code == wanted_code and (wanted_text is None or wanted_text in output):
            passed += 1
            print(f"ok    {name}")
        else:
            failed += 1
            print(f"FAIL  {name}: exit {code}, expected {wanted_code} with {wanted_text!r}")
            print("      " + output.strip().replace("\n", "\n      "))

    # Small pair
    lef = work / "small.lef"
    lef.write_text(LEF)
    document = work / "small.rst"
    document.write_text(DOCUMENT)
    base = work / "small_base.def"
    base.write_text(BASE)
    revision = work / "small_revision.def"
    revision.write_text(REVISION)
    code, output = run(base, revision, [lef], document)
    expect("small pair as laid out", code, output, 0, "pins_north 4")
    for name, substitutions, wanted in MUTATIONS:
        mutated = work / ("small_" + re.sub(r"\W+", "_", name) + ".def")
        mutated.write_text(mutate(REVISION, substitutions))
        code, output = run(base, mutated, [lef], document)
        expect(name, code, output, 1, wanted)

    # Inputs that cannot be checked
    code, output = run(base, work / "absent.def", [lef], document)
    expect("missing DEF", code, output, 2, "cannot read DEF")
    mutated = work / "small_unknown_master.def"
    mutated.write_text(mutate(REVISION, [("u1 BUFx2", "u1 BUFx9", 1)]))
    code, output = run(base, mutated, [lef], document)
    expect("master in no LEF", code, output, 2, "master BUFx9 is in no LEF")
    mutated = work / "small_unknown_via.def"
    mutated.write_text(mutate(REVISION, [("( 10000 * ) VIA45", "( 10000 * ) VIA99", 1)]))
    code, output = run(base, mutated, [lef], document)
    expect("via in no LEF", code, output, 2, "via VIA99 of net a0")
    bare = work / "bare.rst"
    bare.write_text(DOCUMENT.replace("moves down by\n4.0 um", "moves down"))
    code, output = run(base, revision, [lef], bare)
    expect("document without the strip", code, output, 2, "gives no strip share and height")

    # Real pair: one south pin and one cell
    if arguments.base or arguments.revision:
        real = Path(arguments.revision).read_text()
        code, output = run(arguments.base, arguments.revision, arguments.lef, arguments.document)
        expect(f"real pair {arguments.revision}", code, output, 0, None)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", real, re.M)
        pin = re.search(r"^    - (\S+) \+ NET (?:(?!\n    - ).)*?\+ FIXED \( (\d+) (\d+) \) N ;", real, re.M | re.S)
        if not die or not pin or int(pin.group(3)) > int(die.group(4)) // 2:
            raise SystemExit(f"{arguments.revision}: no south pin to move")
        start, end = pin.span(2)
        shifted = real[:start] + str(int(pin.group(2)) + 48) + real[end:]
        mutated = work / "real_south_pin.def"
        mutated.write_text(shifted)
        code, output = run(arguments.base, mutated, arguments.lef, arguments.document)
        expect(f"real south pin {pin.group(1)} shifted", code, output, 1, f"pin {pin.group(1)}: south pin moved")
        cell = re.search(r"^    - (\S+) (\S+)( \+ PLACED \( \d+ \d+ \) \S+| \+ UNPLACED)? ;", real, re.M)
        if not cell:
            raise SystemExit(f"{arguments.revision}: no cell to move")
        moved = f"    - {cell.group(1)} {cell.group(2)} + PLACED ( 1080 {int(die.group(4)) - 100} ) N ;"
        mutated = work / "real_cell.def"
        mutated.write_text(real[:cell.start()] + moved + real[cell.end():])
        code, output = run(arguments.base, mutated, arguments.lef, arguments.document)
        expect(f"real cell {cell.group(1)} in the strip", code, output, 1, f"component {cell.group(1)}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
