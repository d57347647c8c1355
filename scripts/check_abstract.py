# =============================================================================
# check_abstract.py    LEF abstract against the final database
# =============================================================================
#
# openroad -python -exit -no_init scripts/check_abstract.py DB LEF

import re
import sys

import odb
from openroad import Design, Tech

db_path, lef_path = sys.argv[-2:]
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
m7 = block.getTech().findLayer("M7")

failures = []


def check(rule, passed, message):
    if not passed:
        failures.append(f"{rule}: {message}")


# =============================================================================
# LEF shapes
# =============================================================================

text = open(lef_path).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
check("size", size is not None, "no SIZE statement")
if size:
    width, height = (round(float(value) * dbu) for value in size.groups())
    check("size", (width, height) == (die.dx(), die.dy()),
          f"SIZE {width / dbu} by {height / dbu} against the die's {die.dx() / dbu} by {die.dy() / dbu}")

pins = {}
obstructions = {}
section = None
layer = None
for number, line in enumerate(text.splitlines(), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "PIN":
        section = ("pin", words[1])
        pins.setdefault(words[1], [])
    elif words[0] == "OBS":
        section = ("obs", None)
    elif words[0] == "LAYER" and section:
        layer = words[1]
    elif words[0] == "RECT" and section:
        try:
            box = tuple(round(float(value) * dbu) for value in words[1:5])
        except ValueError:
            check("syntax", False, f"line {number}: unreadable RECT")
            continue
        if section[0] == "pin":
            pins[section[1]].append((layer, box))
        else:
            obstructions.setdefault(layer, []).append(box)
    elif words[0] == "END" and len(words) > 1 and section and section[0] == "pin" and words[1] == section[1]:
        section = None
    elif words[0] == "END" and len(words) == 1 and section and section[0] == "obs":
        section = None

# =============================================================================
# Ports
# =============================================================================

for bterm in block.getBTerms():
    name = bterm.getName()
    check("ports", name in pins and pins[name], f"port {name} has no pin shape in the abstract")
    expected = sorted((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                      for bpin in bterm.getBPins() for box in bpin.getBoxes())
    if name in pins:
        check("ports", sorted(pins[name]) == expected, f"port {name} differs from the database's pin")

for name in ("VDD", "VSS"):
    check("supplies", name in pins and pins[name], f"no {name} pin")

for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"):
    check("obstructions", name in obstructions, f"no obstruction on {name}")

# =============================================================================
# Reserved M7 tracks
# =============================================================================
#
# No M7 shape of the abstract, pin or obstruction, may come within one
# spacing of a reserved track's wire.

reserved = list(block.findTrackGrid(m7).getGridX())[2::3]
clearance = m7.getWidth() // 2 + m7.getSpacing()
m7_shapes = obstructions.get("M7", []) + [box for shapes in pins.values()
                                         for layer_name, box in shapes if layer_name == "M7"]
blocked = set()
for x_low, y_low, x_high, y_high in m7_shapes:
    for track in reserved:
        if x_low < track + clearance and x_high > track - clearance:
            blocked.add(track)
check("M7 reservation", reserved and not blocked,
      f"{len(blocked)} of {len(reserved)} reserved M7 tracks covered by the abstract")

# =============================================================================
# Verdict
# =============================================================================

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_abstract: {len(pins)} pins, {sum(len(v) for v in obstructions.values())} obstruction "
      f"shapes, {len(reserved)} reserved M7 tracks clear of {len(m7_shapes)} M7 shapes")
if failures:
    print(f"check_abstract: FAIL, {len(failures)} findings")
    sys.exit(1)
print("check_abstract: PASS")
