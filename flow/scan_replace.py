# ============================================================================
# scan_replace.py    Plain flip-flops swapped for scan flip-flops
# ============================================================================

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
database = block.getDataBase()

# ----------------------------------------------------------------------------
# Scan enable and scan input tie
# ----------------------------------------------------------------------------

scan_enable_port = block.findBTerm(os.environ["SCAN_ENABLE"])
if scan_enable_port is None or scan_enable_port.getNet() is None:
    sys.exit(f"scan_replace: no connected port {os.environ['SCAN_ENABLE']}")
scan_enable = scan_enable_port.getNet()

# Every SI pin waits on one tie cell until the chains are stitched. Its net
# is dont_touch, so neither tie fanout repair nor buffering copies the tie
# thousands of times, and typed SCAN, so the global placer leaves it out.
# The mark is set once the SI pins are connected, and the stitching step
# clears it first. The tie itself stays free, or global_connect would skip
# its supply pins.
tie = odb.dbInst_create(block, database.findMaster("TIELOx1_ASAP7_75t_L"), "scan_tie_low")
tie_net = odb.dbNet_create(block, "scan_tie_low")
tie.findITerm("L").connect(tie_net)
tie_net.setSigType("SCAN")

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNx1 to x3 have SDFH twins of the same drive and flavor, with the same
# inverted output. The reset synchronizers' first stages are DFFASRHQN, which
# has no scan twin, and stay as they are.
plain_flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$")
other_flop = re.compile(r"(DFF|SDF|DHL|DLL)")

swapped = collections.Counter()
kept = collections.defaultdict(list)

for instance in list(block.getInsts()):
    master_name = instance.getMaster().getName()
    match = plain_flop.match(master_name)
    if match is None:
        if other_flop.match(master_name):
            kept[master_name].append(instance.getName())
        continue

    scan_name = f"SDFHx{match[1]}_ASAP7_75t_{match[2]}"
    scan_master = database.findMaster(scan_name)
    if scan_master is None:
        sys.exit(f"scan_replace: no master {scan_name}")

    name = instance.getName()
    nets = {pin: instance.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst_destroy(instance)

    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    scan_flop.findITerm("SI").connect(tie_net)
    swapped[f"{master_name} -> {scan_name}"] += 1

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines = [f"{'swapped':<44} {sum(swapped.values()):>7}"]
lines += [f"  {change:<42} {count:>7}" for change, count in sorted(swapped.items())]
lines += [f"{'kept':<44} {sum(len(names) for names in kept.values()):>7}"]
for master_name, names in sorted(kept.items()):
    lines.append(f"  {master_name:<42} {len(names):>7}")
    lines += [f"    {name}" for name in sorted(names)]

report = "\n".join(lines) + "\n"
print(report, end="")
os.makedirs(os.environ["REPORT_DIR"], exist_ok=True)
with open(os.path.join(os.environ["REPORT_DIR"], "scan_replace.txt"), "w") as handle:
    handle.write(report)

if not swapped:
    sys.exit("scan_replace: no flip-flop was swapped")

tie_net.setDoNotTouch(True)

design.writeDb(os.environ["OUT_DB"])
