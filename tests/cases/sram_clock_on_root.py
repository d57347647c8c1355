# =============================================================================
# sram_clock_on_root.py    Bad input of the SRAM lead check
# =============================================================================
#
# openroad -python -exit -no_init tests/cases/sram_clock_on_root.py IN.odb OUT.odb BANK
#
# Hangs one bank's six SRAM clock pins on the core_clk port net, as the
# stock tree left a bank's SRAMs before the branch of their own: the SRAMs
# then see the clock far ahead of the bank's registers.

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
root = block.findNet("core_clk")
bank = int(sys.argv[3])
moved = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getName().replace("\\", "").startswith(f"g_bank[{bank}]."):
        for pin_name in ("rclk", "wclk"):
            iterm = inst.findITerm(pin_name)
            iterm.disconnect()
            iterm.connect(root)
            moved += 1
if moved != 6:
    sys.exit(f"sram_clock_on_root: {moved} SRAM clock pins of bank {bank} found, 6 expected")
odb.write_db(database, sys.argv[2])
print(f"sram_clock_on_root: {moved} pins of bank {bank} on core_clk")
