# =============================================================================
# abstract.py    LEF abstract with the reserved M7 tracks left clear
# =============================================================================
#
# openroad -python -exit -no_init flow/abstract.py
# Environment: IN_DB, OUT_LEF, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER

import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


def rect(x_low, y_low, x_high, y_high):
    return f"        RECT {um(x_low)} {um(y_low)} {um(x_high)} {um(y_high)} ;"


# =============================================================================
# Layers
# =============================================================================

routing_layers = [layer for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
names = [layer.getName() for layer in routing_layers]
low = names.index(os.environ["MIN_ROUTING_LAYER"])
high = names.index(os.environ["MAX_ROUTING_LAYER"])
# M1 holds the cells' pins and rails, M8 the supply straps: both are
# obstructed as well as the signal layers.
blocked_layers = routing_layers[: high + 1] + [db_tech.findLayer("M8")]
m7 = db_tech.findLayer("M7")

# =============================================================================
# Pins
# =============================================================================

lines = []
pin_shapes = {}
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    net = bterm.getNet()
    signal_type = net.getSigType() if net else "SIGNAL"
    use = {"POWER": "POWER", "GROUND": "GROUND", "CLOCK": "CLOCK"}.get(signal_type, "SIGNAL")
    if use == "SIGNAL" and net and any(
            clock_name == bterm.getName() for clock_name in ("core_clk", "ring_clk")):
        use = "CLOCK"
    direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}[bterm.getIoType()]
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        sys.exit(f"abstract: port {bterm.getName()} has no pin shape")
    lines.append(f"  PIN {bterm.getName()}")
    lines.append(f"    DIRECTION {direction} ;")
    lines.append(f"    USE {use} ;")
    if use in ("POWER", "GROUND"):
        lines.append("    SHAPE ABUTMENT ;")
    lines.append("    PORT")
    for box in boxes:
        layer = box.getTechLayer()
        lines.append(f"      LAYER {layer.getName()} ;")
        lines.append(rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pin_shapes.setdefault(layer.getName(), []).append(box)
    lines.append("    END")
    lines.append(f"  END {bterm.getName()}")

# The supply nets may have no port of their own: their M9 straps become the
# pins.
for net_name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if block.findBTerm(net_name):
        continue
    net = block.findNet(net_name)
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.append(box)
    if not straps:
        sys.exit(f"abstract: no M9 strap on {net_name}")
    lines.append(f"  PIN {net_name}")
    lines.append("    DIRECTION INOUT ;")
    lines.append(f"    USE {use} ;")
    lines.append("    PORT")
    lines.append("      LAYER M9 ;")
    for box in straps:
        lines.append(rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    lines.append("    END")
    lines.append(f"  END {net_name}")

# =============================================================================
# Obstructions
# =============================================================================
#
# Each blocked layer is covered except for a spacing around the block's own
# pins on it. On M7 the cover also leaves out every reserved track and one
# spacing on either side, so that the chip can route its buses over the
# block.


def cut_intervals(low_value, high_value, holes):
    """Parts of [low_value, high_value] outside the sorted holes."""
    parts = []
    position = low_value
    for hole_low, hole_high in sorted(holes):
        if hole_low > position:
            parts.append((position, min(hole_low, high_value)))
        position = max(position, hole_high)
    if position < high_value:
        parts.append((position, high_value))
    return [(a, b) for a, b in parts if b > a]


lines.append("  OBS")
for layer in blocked_layers:
    spacing = layer.getSpacing()
    half_width = layer.getWidth() // 2
    if layer.getName() == "M7":
        reserved = list(block.findTrackGrid(m7).getGridX())[2::3]
        columns = cut_intervals(die.xMin(), die.xMax(),
                                [(x - half_width - spacing, x + half_width + spacing)
                                 for x in reserved])
    else:
        columns = [(die.xMin(), die.xMax())]
    # Pins stand on the die edge: a pin's column or row is left open up to
    # its inner end plus one spacing.
    pins = pin_shapes.get(layer.getName(), [])
    shapes = []
    for x_low, x_high in columns:
        west = [box for box in pins if box.xMin() == die.xMin() and x_low <= box.xMin() < x_high]
        east = [box for box in pins if box.xMax() == die.xMax() and x_low < box.xMax() <= x_high]
        north = [box for box in pins if box.yMax() == die.yMax() and box.xMin() < x_high and box.xMax() > x_low]
        south = [box for box in pins if box.yMin() == die.yMin() and box.xMin() < x_high and box.xMax() > x_low]
        depth = max([box.getDX() for box in west + east] + [box.getDY() for box in north + south] + [0]) + spacing
        inner_x_low = x_low + depth if west else x_low
        inner_x_high = x_high - depth if east else x_high
        inner_y_low = die.yMin() + depth if south else die.yMin()
        inner_y_high = die.yMax() - depth if north else die.yMax()
        shapes.append((inner_x_low, inner_y_low, inner_x_high, inner_y_high))
        # Edge strips between the pins
        if west:
            for y_low, y_high in cut_intervals(inner_y_low, inner_y_high,
                                               [(b.yMin() - spacing, b.yMax() + spacing) for b in west]):
                shapes.append((x_low, y_low, inner_x_low, y_high))
        if east:
            for y_low, y_high in cut_intervals(inner_y_low, inner_y_high,
                                               [(b.yMin() - spacing, b.yMax() + spacing) for b in east]):
                shapes.append((inner_x_high, y_low, x_high, y_high))
        if south:
            for strip_low, strip_high in cut_intervals(x_low, x_high,
                                                       [(b.xMin() - spacing, b.xMax() + spacing) for b in south]):
                shapes.append((strip_low, die.yMin(), strip_high, inner_y_low))
        if north:
            for strip_low, strip_high in cut_intervals(x_low, x_high,
                                                       [(b.xMin() - spacing, b.xMax() + spacing) for b in north]):
                shapes.append((strip_low, inner_y_high, strip_high, die.yMax()))
    lines.append(f"      LAYER {layer.getName()} ;")
    for shape in shapes:
        if shape[2] > shape[0] and shape[3] > shape[1]:
            lines.append(rect(*shape))
lines.append("  END")

# =============================================================================
# Output
# =============================================================================

name = block.getName()
header = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {name}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {name} 0 0 ;",
    f"  SIZE {um(die.dx())} BY {um(die.dy())} ;",
]
with open(os.environ["OUT_LEF"], "w") as handle:
    handle.write("\n".join(header + lines + [f"END {name}", "", "END LIBRARY", ""]))
print(f"abstract: {sum(len(boxes) for boxes in pin_shapes.values())} pin shapes, "
      f"{len(blocked_layers)} obstructed layers, written to {os.environ['OUT_LEF']}")
