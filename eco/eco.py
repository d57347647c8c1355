# ============================================================================
# eco.py    Change order edits on the frozen routed database
# ============================================================================
#
# openroad -python -exit -no_init -threads 4 eco/eco.py
# Environment: IN_DB, IN_SPEF, FROZEN_NETLIST, FROZEN_CHAINS, ECO_NETLIST,
# OUT_DB, REPORT_DIR, SDC_FUNC, LIB_SLOW, LIB_FAST, PLATFORM_DIR,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER,
# ROUTE_LAYER_ADJUSTMENTS

import os
import re
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech

start_time = time.time()
environment = os.environ
report_dir = environment["REPORT_DIR"]
os.makedirs(report_dir, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(environment["IN_DB"])
block = design.getBlock()
database = block.getDataBase()


def tcl(command):
    design.evalTclString(command)


def tcl_value(command):
    return design.evalTclString(f"return [{command}]")


def plain(name):
    """Instance or net name without the database's escapes."""
    return name.replace("\\", "").strip()


def escaped(name):
    """Name as the frozen database stores one of a flattened hierarchy."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Timing setup
# ============================================================================

tcl(f"source {environment['PLATFORM_DIR']}/liberty_suppressions.tcl")
tcl("define_corners ss ff")
for library in environment["LIB_SLOW"].split():
    tcl(f"read_liberty -corner ss {library}")
for library in environment["LIB_FAST"].split():
    tcl(f"read_liberty -corner ff {library}")
tcl(f"source {environment['PLATFORM_DIR']}/setRC.tcl")

# Routed nets keep the frozen design's extracted parasitics, and the nets
# that the change order adds or changes are estimated from placement.
tcl(f"""proc read_extracted_parasitics {{}} {{
  estimate_parasitics -placement
  read_spef -corner ss {{{environment['IN_SPEF']}}}
  read_spef -corner ff {{{environment['IN_SPEF']}}}
}}""")
tcl("read_extracted_parasitics")

# The port budgets name the register nearest the mean clock arrival when the
# constraints are read, so they come after the extracted parasitics, as in
# the frozen repair stage.
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {environment['SDC_FUNC']}")
tcl("source flow/free_test_inputs.tcl")

tcl(f"set_routing_layers -signal {environment['MIN_ROUTING_LAYER']}-{environment['MAX_ROUTING_LAYER']}"
    f" -clock {environment['MIN_CLOCK_ROUTING_LAYER']}-{environment['MAX_ROUTING_LAYER']}")
for adjustment in environment["ROUTE_LAYER_ADJUSTMENTS"].split():
    layer, share = adjustment.split(":")
    tcl(f"set_global_routing_layer_adjustment {layer} {share}")
tcl("set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}")


def figures():
    return {
        "setup_wns": f"{float(tcl_value('worst_slack -max')):.1f} ps",
        "setup_tns": f"{float(tcl_value('total_negative_slack -max')):.1f} ps",
        "hold_wns": f"{float(tcl_value('worst_slack -min')):.1f} ps",
        "hold_tns": f"{float(tcl_value('total_negative_slack -min')):.1f} ps",
        "slew_pins": tcl_value("sta::max_slew_violation_count"),
        "cap_pins": tcl_value("sta::max_capacitance_violation_count"),
    }


figures_before = figures()

placed_before = {}
for inst in block.getInsts():
    placed_before[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(),
                                     inst.getPlacementStatus())


def net_pins(net):
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [bterm.getName() for bterm in net.getBTerms()]
    return sorted(pins)


pins_before = {net.getName(): net_pins(net) for net in block.getNets() if not net.isSpecial()}

# The global router follows every change from here on, so that the nets
# the edits open are routed again at the end.
tcl("global_route -start_incremental")
tcl("remove_fillers")

# ============================================================================
# Tie cells of the frozen design
# ============================================================================
#
# The frozen RTL holds the threshold, its read-back and write enable, and
# each bank's report path in tie cells. Placement gave every load a tie cell
# of its own under a new name, so each load pin is traced back to its tie
# in the frozen synthesized netlist.

instance_line = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
pin_line = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
tie_name = re.compile(
    r"^(?:u_registers\.u_threshold_tie\.g_tie\[(?P<threshold>\d)\]"
    r"|u_registers\.u_threshold_access_tie\.g_tie\[(?P<access>\d)\]"
    r"|g_bank\[(?P<bank>\d)\]\.u_bank\.u_path_tie\.g_tie\[(?P<path>\d)\])\.")


def tie_signal(name):
    match = tie_name.match(name)
    if not match:
        return None
    if match["threshold"] is not None:
        return ("threshold", int(match["threshold"]))
    if match["access"] is not None:
        bit = int(match["access"])
        return ("read", bit) if bit < 4 else ("writable", 0)
    return ("path", int(match["bank"]), int(match["path"]))


tie_nets = {}
net_loads = defaultdict(list)
current = None
with open(environment["FROZEN_NETLIST"]) as netlist:
    for line in netlist:
        match = instance_line.match(line)
        if match:
            current = (match.group(1), plain(match.group(2)))
            continue
        match = pin_line.match(line)
        if match and current:
            pin, net = match.group(1), plain(match.group(2))
            if current[0].startswith("TIE"):
                signal = tie_signal(current[1])
                if signal:
                    tie_nets[net] = signal
            else:
                net_loads[net].append((current[1], pin))

load_signal = {}
for net, signal in tie_nets.items():
    for load in net_loads[net]:
        load_signal[load] = signal
if len(tie_nets) != 4 + 5 + 8 * 6:
    fail(f"{len(tie_nets)} tie nets of the change order in the frozen netlist, 57 expected")

# Loads of each signal in the frozen database. Setup repair may have swapped
# like pins of a load (the inputs of a majority gate), so a load pin that is
# not where synthesis put it is taken from the other tie-driven pins of the
# same cell, when that leaves no choice.
def tie_driver(net):
    return any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE")
               for iterm in net.getITerms())


tie_load_iterms = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet() if iterm.isOutputSignal() else None
        if net is not None:
            tie_load_iterms += [load for load in net.getITerms() if not load.isOutputSignal()]

signal_loads = defaultdict(list)
found_loads = set()
unmatched = defaultdict(list)
for iterm in tie_load_iterms:
    load = (plain(iterm.getInst().getName()), iterm.getMTerm().getName())
    if load in load_signal:
        signal_loads[load_signal[load]].append(iterm)
        found_loads.add(load)
    else:
        unmatched[load[0]].append(iterm)

swapped_pins = 0
for load in sorted(set(load_signal) - found_loads):
    inst_name = load[0]
    signals = {load_signal[other] for other in load_signal
               if other[0] == inst_name and other not in found_loads}
    candidates = unmatched.get(inst_name, [])
    if len(signals) != 1 or not candidates:
        fail(f"load pin {inst_name}/{load[1]} of a tie cell not found, and no single pin of its cell stands in")
    iterm = candidates.pop(0)
    signal_loads[load_signal[load]].append(iterm)
    found_loads.add(load)
    swapped_pins += 1

def pin_key(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


# Setup repair may also have cloned a load, so that a copy under a new name
# shares its tie net. A load that the frozen netlist does not name takes the
# signal of the named loads on its net, when they agree on one.
pin_signal = {pin_key(iterm): signal for signal, iterms in signal_loads.items() for iterm in iterms}
cloned_loads = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet() if iterm.isOutputSignal() else None
        if net is None:
            continue
        loads = [load for load in net.getITerms() if not load.isOutputSignal()]
        signals = {pin_signal[pin_key(load)] for load in loads if pin_key(load) in pin_signal}
        if len(signals) > 1:
            fail(f"tie net {net.getName()} drives loads of {len(signals)} signals of the change order")
        if len(signals) == 1:
            signal = signals.pop()
            for load in loads:
                if pin_key(load) not in pin_signal:
                    signal_loads[signal].append(load)
                    pin_signal[pin_key(load)] = signal
                    cloned_loads += 1

signal_pins = set(pin_signal)
spare_ties = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    net = outputs[0].getNet() if outputs else None
    if net is None:
        continue
    loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    matched = [iterm for iterm in loads if pin_key(iterm) in signal_pins]
    if matched and len(matched) != len(loads):
        fail(f"tie {inst.getName()} drives loads of the change order and others")
    if matched:
        spare_ties.append((inst, net))

# ============================================================================
# New cells and nets
# ============================================================================

plain_nets = {plain(net.getName()): net for net in block.getNets()}
plain_insts = {plain(inst.getName()): inst for inst in block.getInsts()}
added_insts = []


def find_net(name):
    net = plain_nets.get(name)
    if net is None:
        fail(f"net {name} not found in the frozen database")
    return net


def find_inst(name):
    inst = plain_insts.get(name)
    if inst is None:
        fail(f"instance {name} not found in the frozen database")
    return inst


added_nets = []


def new_net(name):
    net = odb.dbNet_create(block, escaped(name))
    if net is None:
        fail(f"net {name} already exists")
    added_nets.append(net)
    return net


# A netlist holds nets and cells in one name space, so a new cell named
# after the net that it drives takes the prefix eco_cell_ in place of eco_
def add_cell(master_name, name, connections):
    if name.startswith("eco_"):
        name = "eco_cell_" + name[len("eco_"):]
    master = database.findMaster(master_name)
    if master is None:
        fail(f"cell {master_name} not found")
    inst = odb.dbInst_create(block, master, escaped(name))
    if inst is None:
        fail(f"instance {name} already exists")
    for pin, net in connections.items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{master_name} has no pin {pin}")
        iterm.connect(net)
    added_insts.append(inst)
    return inst


def move_loads(iterms, net):
    for iterm in iterms:
        iterm.disconnect()
        iterm.connect(net)


# Registers of the change order take the names that synthesis of the
# patched RTL gives them, so that equivalence pairs them by name.
register_names = {}
register_line = re.compile(r"^\s*DFF\w+\s+\\?(u_registers\.u_threshold\.threshold\[(\d)\]\S*)\s*\(")
with open(environment["ECO_NETLIST"]) as netlist:
    for line in netlist:
        match = register_line.match(line)
        if match:
            register_names[int(match.group(2))] = match.group(1)
if sorted(register_names) != [0, 1, 2, 3]:
    fail(f"threshold registers in the change order's netlist: {sorted(register_names)}")

# The threshold register shares the clock leaf of the response register
# beside it in the ring register unit.
response_register = next((inst for name, inst in plain_insts.items()
                          if name.startswith("u_registers.response_valid")), None)
if response_register is None:
    fail("no response_valid register in u_registers")
clock_net = response_register.findITerm("CLK").getNet()

write = find_net("u_registers.threshold_write")
write_data = [find_net(f"u_registers.threshold_write_data[{bit}]") for bit in range(4)]
reset = find_net("u_registers.threshold_reset")
for net in [write, reset, *write_data]:
    if not [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]:
        fail(f"net {net.getName()} has no driver")

write_n = new_net("eco_threshold_write_n")
reset_n = new_net("eco_threshold_reset_n")
add_cell("INVx1_ASAP7_75t_L", "eco_threshold_write_n", {"A": write, "Y": write_n})
add_cell("INVx1_ASAP7_75t_L", "eco_threshold_reset_n", {"A": reset, "Y": reset_n})

# Threshold register, reset value 3: next = reset ? 3 : write ? data : value
reset_value = 3
threshold = []
threshold_flops = []
for bit in range(4):
    value_n = new_net(f"eco_threshold_n_{bit}")
    value = new_net(f"eco_threshold_{bit}")
    kept = new_net(f"eco_threshold_kept_{bit}")
    next_value = new_net(f"eco_threshold_next_{bit}")
    value_banks = new_net(f"eco_threshold_banks_{bit}")
    threshold_flops.append(add_cell("SDFHx1_ASAP7_75t_L", register_names[bit],
                                    {"CLK": clock_net, "D": next_value, "QN": value_n}))
    add_cell("INVx1_ASAP7_75t_L", f"eco_threshold_value_{bit}", {"A": value_n, "Y": value})
    add_cell("INVx4_ASAP7_75t_L", f"eco_threshold_banks_{bit}", {"A": value_n, "Y": value_banks})
    add_cell("AO22x1_ASAP7_75t_L", f"eco_threshold_kept_{bit}",
             {"A1": write, "A2": write_data[bit], "B1": write_n, "B2": value, "Y": kept})
    if reset_value >> bit & 1:
        add_cell("OR2x2_ASAP7_75t_L", f"eco_threshold_next_{bit}",
                 {"A": reset, "B": kept, "Y": next_value})
    else:
        add_cell("AND2x2_ASAP7_75t_L", f"eco_threshold_next_{bit}",
                 {"A": reset_n, "B": kept, "Y": next_value})
    threshold.append((value, value_banks))

# The register joins the scan chain of the response register just ahead of
# it, so that test can set it like every other core_clk flip-flop, since the
# core reset is held inactive there. Each scan flip-flop inverts, so the four
# keep the chain's parity.
response_in = response_register.findITerm("SI")
response_enable = response_register.findITerm("SE")
if response_in is None or response_in.getNet() is None or response_enable.getNet() is None:
    fail(f"{response_register.getName()} is not on a scan chain")
chain_net = response_in.getNet()
for flop in threshold_flops:
    flop.findITerm("SI").connect(chain_net)
    flop.findITerm("SE").connect(response_enable.getNet())
    chain_net = flop.findITerm("QN").getNet()
response_in.disconnect()
response_in.connect(chain_net)


def chain_index(iterm):
    """Scan chain of a scan input, followed back to its scan_in port."""
    net = iterm.getNet()
    while True:
        for bterm in net.getBTerms():
            match = re.fullmatch(r"scan_in\[(\d)\]", bterm.getName())
            if match:
                return int(match[1])
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            fail(f"scan net {net.getName()} has no driver")
        master_name = driver.getInst().getMaster().getName()
        if master_name.startswith("SDF"):
            net = driver.getInst().findITerm("SI").getNet()
        elif master_name.startswith("BUF"):
            net = driver.getInst().findITerm("A").getNet()
        else:
            fail(f"scan chain passes {driver.getInst().getName()} ({master_name})")


# The chain report of the frozen design, with the four flip-flops added to
# their chain, serves the scan shift simulation of the ECO database
threshold_chain = chain_index(threshold_flops[0].findITerm("SI"))
chain_lines = []
with open(environment["FROZEN_CHAINS"]) as frozen_chains:
    for line in frozen_chains:
        fields = line.split()
        if len(fields) > 4 and fields[0] == str(threshold_chain) and fields[1] == "core_clk":
            line = re.sub(r"^(\d+\s+\S+\s+)(\d+)(\s+)(\d+)",
                          lambda m: f"{m[1]}{int(m[2]) + 4}{m[3]}{int(m[4]) + 4}", line)
        elif line.startswith("scan flops"):
            line = re.sub(r"(\d+)$", lambda m: str(int(m[1]) + 4), line.rstrip()) + "\n"
        chain_lines.append(line)
with open(os.path.join(report_dir, "scan_chains.rpt"), "w") as eco_chains:
    eco_chains.writelines(chain_lines)

# The banks' compares take the register through a strong inverter, since
# the tie loads spread over the die, and the read-back through a small one
for bit in range(4):
    move_loads(signal_loads[("threshold", bit)], threshold[bit][1])
    move_loads(signal_loads[("read", bit)], threshold[bit][0])

# Synthesis fanned the tied threshold out through small inverters and
# buffers that were never timed, and one INVx1 drove 45 fF at 569 ps of slew
# in the trial on the tree database. Each such stage with more than four
# loads now drives them through a strong buffer beside it. The frozen
# flow's detailed placement does the same, and such a stage then has the
# frozen buffer as its one load.
fanout_stages = 0
for bit in range(4):
    for iterm in signal_loads[("threshold", bit)]:
        inst = iterm.getInst()
        if not re.match(r"(INV|BUF)", inst.getMaster().getName()):
            continue
        output = next(other for other in inst.getITerms() if other.isOutputSignal())
        stage_net = output.getNet()
        loads = [other for other in stage_net.getITerms() if not other.isOutputSignal()]
        if len(loads) <= 4:
            continue
        buffered = new_net(f"eco_threshold_fanout_{fanout_stages}")
        move_loads(loads, buffered)
        add_cell("BUFx6f_ASAP7_75t_L", f"eco_threshold_fanout_{fanout_stages}",
                 {"A": stage_net, "Y": buffered})
        fanout_stages += 1

# The register is always writable, and the decode refuses a write of 0
writable = new_net("eco_threshold_writable")
add_cell("TIEHIx1_ASAP7_75t_L", "eco_threshold_writable", {"H": writable})
move_loads(signal_loads[("writable", 0)], writable)

# Each bank's report takes the path of the packet in its write-back stage
for bank in range(8):
    for bit in range(6):
        sample = find_inst(f"g_bank[{bank}].u_bank.sample_path[{bit}]$_DFF_P_")
        path = new_net(f"eco_bank{bank}_hole_path_{bit}")
        add_cell("INVx2_ASAP7_75t_L", f"eco_bank{bank}_hole_path_{bit}",
                 {"A": sample.findITerm("QN").getNet(), "Y": path})
        move_loads(signal_loads[("path", bank, bit)], path)

# The tie cells stay in place, unconnected, so that no frozen cell moves
for inst, net in spare_ties:
    if net.getITerms() and all(iterm.isOutputSignal() for iterm in net.getITerms()):
        odb.dbNet_destroy(net)
    else:
        fail(f"tie net {net.getName()} still has loads")

# ============================================================================
# Placement of the new cells
# ============================================================================
#
# Each new cell starts at the middle of the pins it connects, and the
# legalizer then moves it into the nearest free sites with every other cell
# locked.


def pin_centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


for _ in range(3):
    for inst in added_insts:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net == clock_net:
                continue
            for other in net.getITerms():
                if other.getInst() != inst and other.getInst().isPlaced():
                    points.append(pin_centre(other))
        if points:
            x = sum(point[0] for point in points) // len(points)
            y = sum(point[1] for point in points) // len(points)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")

locked_insts = []
for inst in block.getInsts():
    if inst.getName() in placed_before and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked_insts.append(inst)
tcl("set_placement_padding -global -left 1 -right 1")
tcl("detailed_placement")
for inst in locked_insts:
    inst.setPlacementStatus("PLACED")

# ============================================================================
# Timing of the new nets
# ============================================================================
#
# The resizer cannot buffer a net whose loads it must not touch, and every
# load of a new net is a frozen cell, so the new drivers are sized by hand
# and their paths are reported here. The frozen design's own paths keep the
# extracted parasitics and are left as they are.

tcl("global_connect")
tcl("check_placement -verbose")
tcl("read_extracted_parasitics")
figures_edited = figures()

# The frozen design timed the compares of every bank against tie cells,
# whose constants disable arcs that a register now drives, and the W3 loop
# lost up to 33 ps in the trial. A cell of another threshold voltage has
# the same layout and pins, so setup is repaired by such swaps alone, and
# no frozen cell moves and no routed net changes.
tcl("repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -skip_gate_cloning"
    " -skip_buffering -skip_buffer_removal -skip_size_down -setup_margin 0 -verbose")
tcl("read_extracted_parasitics")
figures_swapped = figures()
swapped_cells = sum(1 for inst in block.getInsts()
                    if inst.getName() in placed_before
                    and inst.getMaster().getName() != placed_before[inst.getName()][0])

# New nets are named without brackets, so that a pattern finds them
new_nets = " ".join(net.getName() for net in added_nets)
timing_report = f"{report_dir}/eco_timing.rpt"
tcl(f"report_checks -path_delay max -scenes ss -through [get_nets [list {new_nets}]] "
    f"-group_path_count 10 -endpoint_path_count 1 -format end > {timing_report}")
tcl(f"report_checks -path_delay min -scenes ff -through [get_nets [list {new_nets}]] "
    f"-group_path_count 10 -endpoint_path_count 1 -format end >> {timing_report}")
tcl(f"report_checks -path_delay max -scenes ss -through [get_nets [list {new_nets}]] "
    f"-fields {{slew cap fanout}} -digits 1 >> {timing_report}")
tcl(f"report_check_types -max_slew -max_capacitance -violators >> {timing_report}")
tcl(f"report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 "
    f"-format end >> {timing_report}")
tcl(f"report_checks -path_delay max -scenes ss -fields {{slew cap fanout}} -digits 1 >> {timing_report}")

# ============================================================================
# Incremental routing
# ============================================================================
#
# A net is routed again when its pins changed or a cell on it was added,
# moved or given another footprint. A threshold voltage swap keeps the
# layout and pins of its cell, so its nets keep their wires.


def footprint(master_name):
    """Cell name without its threshold voltage"""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master_name)


reroute_nets = {}
for net in block.getNets():
    if net.isSpecial():
        continue
    if pins_before.get(net.getName()) != net_pins(net):
        reroute_nets[net.getName()] = net
for inst in block.getInsts():
    before = placed_before.get(inst.getName())
    if (before is None or footprint(before[0]) != footprint(inst.getMaster().getName())
            or before[1] != inst.getLocation()):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                reroute_nets[net.getName()] = net
for net in reroute_nets.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

global_start = time.time()
tcl(f"global_route -end_incremental -congestion_report_file {report_dir}/eco_congestion.rpt")
global_seconds = time.time() - global_start

design.writeDb(environment["OUT_DB"])

# ============================================================================
# Report
# ============================================================================

# Fill cells were removed above and are placed again by the final stage
moved = [name for name, (master, location, status) in placed_before.items()
         if not master.startswith("FILLER")
         and ((inst := block.findInst(name)) is None or inst.getLocation() != location)]
with open(f"{report_dir}/eco.rpt", "w") as report:
    report.write(f"{'figure':<24} {'frozen':>16} {'edited':>16} {'swapped':>16}\n")
    for name, value in figures_before.items():
        report.write(f"{name:<24} {value:>16} {figures_edited[name]:>16} {figures_swapped[name]:>16}\n")
    report.write("\n")
    report.write(f"{'cells_added':<24} {len(added_insts)}\n")
    report.write(f"{'frozen_cells_moved':<24} {len(moved)}\n")
    report.write(f"{'spare_tie_cells':<24} {len(spare_ties)}\n")
    report.write(f"{'tie_loads_on_swapped_pins':<24} {swapped_pins}\n")
    report.write(f"{'tie_loads_of_clones':<24} {cloned_loads}\n")
    report.write(f"{'threshold_fanout_buffers':<24} {fanout_stages}\n")
    report.write(f"{'threshold_scan_chain':<24} {threshold_chain}\n")
    report.write(f"{'frozen_cells_swapped':<24} {swapped_cells}\n")
    report.write(f"{'nets_rerouted':<24} {len(reroute_nets)}\n")
    report.write(f"{'global_route':<24} {global_seconds:.1f} s\n")
    report.write(f"{'eco_stage':<24} {time.time() - start_time:.1f} s\n")
if moved:
    fail(f"{len(moved)} frozen cells moved or removed: {moved[:8]}")
