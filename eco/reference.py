#!/usr/bin/env python3
# ============================================================================
# reference.py    Equivalence reference of the change order
# ============================================================================
#
# reference.py FROZEN_NETLIST THRESHOLD_NETLIST OUT_NETLIST

import re
import sys

frozen_path, threshold_path, out_path = sys.argv[1:4]


def fail(message):
    sys.exit(f"reference.py: {message}")


# ----------------------------------------------------------------------------
# Tie cells of the change order's hooks
# ----------------------------------------------------------------------------

# In the frozen synthesis the tie cells are opaque to the logic around them,
# so that logic is a synthesis of the frozen RTL for any value that the hooks
# carry, and the change order only replaces what drives them.
with open(frozen_path) as netlist:
    text = netlist.read()

tie_cell = re.compile(
    r"^  (TIEHIx1|TIELOx1)_ASAP7_75t_L \\(\S+) +\(\n"
    r"    \.[HL]\((\\\S+ |\w+(?:\[\d+\])?)\)\n"
    r"  \);\n", re.MULTILINE)
hooks = [
    (re.compile(r"u_registers\.u_threshold_tie\.g_tie\[(\d)\]\."), "threshold", 4),
    (re.compile(r"u_registers\.u_threshold_access_tie\.g_tie\[(\d)\]\."), "access", 5),
]
for bank in range(8):
    hooks.append((re.compile(rf"g_bank\[{bank}\]\.u_bank\.u_path_tie\.g_tie\[(\d)\]\."),
                  f"path{bank}", 6))

nets = {name: {} for _, name, _ in hooks}


def spelled(net):
    """A net as a connection, escaped names closed by a space."""
    net = net.strip()
    return f"{net} " if net.startswith("\\") else net


def take_tie(match):
    for pattern, name, _ in hooks:
        found = pattern.match(match[2])
        if found:
            bit = int(found[1])
            if bit in nets[name]:
                fail(f"two tie cells for {name} bit {bit}")
            nets[name][bit] = spelled(match[3])
            return ""
    return match[0]


text = tie_cell.sub(take_tie, text)
for _, name, width in hooks:
    if sorted(nets[name]) != list(range(width)):
        fail(f"tie cells of {name}: bits {sorted(nets[name])}, {width} expected")

# ----------------------------------------------------------------------------
# Nets that the change order reads
# ----------------------------------------------------------------------------


def net_text(name):
    """A net name of the patched RTL as the frozen netlist writes it."""
    if not re.search(rf"^  wire \\{re.escape(name)} ;$", text, re.MULTILINE):
        fail(f"no net {name} in the frozen netlist")
    return f"\\{name} "


def flop_output(instance, pin):
    match = re.search(rf"^  \w+ \\{re.escape(instance)} +\(\n((?:    \..*\n)+)  \);$",
                      text, re.MULTILINE)
    if not match:
        fail(f"no flip-flop {instance} in the frozen netlist")
    pins = dict(re.findall(r"\.(\w+)\((.*)\)", match[1]))
    if pin not in pins:
        fail(f"{instance} has no {pin} pin")
    return spelled(pins[pin])


clock = flop_output("u_registers.response_valid$_SDFF_PP0_", "CLK")
write = net_text("u_registers.threshold_write")
reset = net_text("u_registers.threshold_reset")
write_data = [net_text(f"u_registers.threshold_write_data[{bit}]") for bit in range(4)]

# ----------------------------------------------------------------------------
# Change order
# ----------------------------------------------------------------------------

cells = []


def cell(master, name, pins):
    connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    cells.append(f"  {master} \\{name}  (\n{connections}\n  );\n")


# Threshold register, synthesized alone from the patched RTL
threshold = [nets["threshold"][bit] for bit in range(4)]
cells.append("  rrt_hole_threshold \\u_registers.u_threshold  (\n"
             f"    .clock({clock}),\n"
             f"    .reset({reset}),\n"
             f"    .write({write}),\n"
             f"    .write_data({{ {', '.join(reversed(write_data))} }}),\n"
             f"    .threshold({{ {', '.join(reversed(threshold))} }})\n"
             "  );\n")

# The register reads back its value and accepts writes
for bit in range(4):
    cell("BUFx2_ASAP7_75t_L", f"u_registers.threshold_read_buffer[{bit}]",
         {"A": threshold[bit], "Y": nets["access"][bit]})
cell("TIEHIx1_ASAP7_75t_L", "u_registers.threshold_writable_tie", {"H": nets["access"][4]})

# Each report carries the path of its bank's sample path register
for bank in range(8):
    for bit in range(6):
        sample = flop_output(f"g_bank[{bank}].u_bank.sample_path[{bit}]$_DFF_P_", "QN")
        cell("INVx2_ASAP7_75t_L", f"g_bank[{bank}].u_bank.hole_path_driver[{bit}]",
             {"A": sample, "Y": nets[f"path{bank}"][bit]})

end = text.rfind("endmodule")
text = text[:end] + "".join(cells) + text[end:]

with open(threshold_path) as netlist:
    block = netlist.read()
if not re.search(r"^module rrt_hole_threshold\(", block, re.MULTILINE):
    fail(f"no module rrt_hole_threshold in {threshold_path}")

with open(out_path, "w") as netlist:
    netlist.write(text)
    netlist.write("\n")
    netlist.write(block)
