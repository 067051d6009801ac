import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

patch_dir = os.environ["PATCH_DIR"]
start_odb = os.environ["PATCH_ODB"]
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def stop(message):
    print(f"patch: STOP, {message}")
    sys.exit(1)


# base layout
# The change is made on the taped-out layout alone, so the start database
# must carry release 1.1's digests before anything is touched.
with open(os.environ["PATCH_DIGESTS"]) as file:
    expected = file.read().split()
digest_run = subprocess.run(
    ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(project, "flow/layout_digest.tcl")],
    env={**os.environ, "DIGEST_ODBS": start_odb, "DIGEST_FILLER": "FILLERxp5_ASAP7_75t_L"},
    capture_output=True, text=True)
found = re.search(r"(\d+) instances\s+(\S+)\s+order (\S+)\s+free \S+\s+routes (\S+)", digest_run.stdout)
if not found:
    stop(f"no digest line from flow/layout_digest.tcl on {start_odb}")
if list(found.groups()) != expected:
    stop(f"{start_odb} has digests {' '.join(found.groups())}, release 1.1 has {' '.join(expected)}")
print(f"patch: start database digests equal release 1.1's: {' '.join(expected)}")

tech = Tech()
design = Design(tech)
design.readDb(start_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(insts):
    points = [center(inst) for inst in insts]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def um(point):
    return f"({point[0] / dbu:.2f}, {point[1] / dbu:.2f}) um"


def matching(pattern):
    expression = re.compile(pattern)
    return [inst for inst in block.getInsts() if expression.match(inst.getName())]


def only(pattern):
    insts = matching(pattern)
    if len(insts) != 1:
        stop(f"{len(insts)} instances match {pattern}")
    return insts[0]


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        stop(f"{inst.getName()}/{pin} is not connected")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_nets(inst):
    return {iterm.getNet().getName() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None}


# spare islands, by the number in their names
islands = {}
for inst in block.getInsts():
    found = re.match(r"spare_(\d+)_", inst.getName())
    if found:
        islands.setdefault(int(found.group(1)), []).append(inst)


def unused(inst):
    tie = f"spare_{inst.getName().split('_')[1]}_tie_low"
    return all(iterm.getNet() is None or iterm.getNet().getName() == tie
               for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.getMTerm().getSigType() == "CLOCK")


def nearest_island(point):
    return min(islands, key=lambda number: distance(centroid(islands[number]), point))


def take(island, kind):
    for inst in sorted(islands[island], key=lambda inst: inst.getName()):
        if inst.getMaster().getName() == kind and unused(inst) and inst not in taken:
            inst.setDoNotTouch(False)
            taken.append(inst)
            return inst
    stop(f"island {island} has no free {kind}")


taken = []

# changes, kept for the route and the record
gained = {}
lost = {}
created = []


def connect(inst, pin, net):
    net.setDoNotTouch(False)
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        old.setDoNotTouch(False)
        lost.setdefault(old.getName(), []).append(f"{inst.getName()}/{pin}")
        iterm.disconnect()
    iterm.connect(net)
    gained.setdefault(net.getName(), []).append(f"{inst.getName()}/{pin}")


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    created.append(name)
    return net


# register
# The new bit is the spare scan flip-flop nearest the EXCESS_ENABLE bits,
# on the leaf clock net of the nearest of them.
excess_bits = matching(r"u_regs\.cfg_excess_enable\\\[\d\\\]")
if len(excess_bits) != 8:
    stop(f"{len(excess_bits)} EXCESS_ENABLE registers found, 8 expected")
bits_center = centroid(excess_bits)
spare_flops = [inst for inst in block.getInsts()
               if re.match(r"spare_\d+_sdfhx1_\d+$", inst.getName()) and unused(inst)]
mark = min(spare_flops, key=lambda inst: distance(center(inst), bits_center))
taken.append(mark)
nearest_bit = min(excess_bits, key=lambda inst: distance(center(inst), center(mark)))
leaf = pin_net(nearest_bit, "CLK")

# existing nets the change reads
write_enable = set.intersection(*[input_nets(driver(pin_net(bit, "D")).getInst()) for bit in excess_bits])
if len(write_enable) != 1:
    stop(f"the EXCESS_ENABLE bits' next-state gates share {len(write_enable)} inputs, one expected")
write_enable = block.findNet(write_enable.pop())


def reset_source(net):
    while True:
        source = driver(net)
        if source is None:
            return None
        if not source.getInst().getMaster().getName().startswith("BUF"):
            return source
        net = pin_net(source.getInst(), "A")


core_reset = only(r"u_reset_core\.sync_stage\\\[2\\\]")
not_reset = None
for name in sorted(input_nets(driver(pin_net(nearest_bit, "D")).getInst())):
    source = reset_source(block.findNet(name))
    if source is not None and source.getInst() == core_reset and source.getMTerm().getName() == "QN":
        not_reset = block.findNet(name)
if not_reset is None:
    stop(f"no input of {nearest_bit.getName()}'s next-state gate is the inverted core reset")

data_bit = pin_net(only(r"u_regs\.access_data\\\[8\\\]"), "QN")
recirculated = pin_net(only(r"u_output\.ms_recirc\$"), "D")
not_conforming = pin_net(only(r"u_arbiter\.grant_conforming\$"), "QN")
mark_excess_bit = only(r"u_output\.ms_desc\\\[64\\\]")
front_panel_term = pin_net(mark_excess_bit, "D")

register_island = nearest_island(bits_center)
output_island = nearest_island(center(mark_excess_bit))

# Next state of the bit, from the inverted outputs of its own and of the
# written data register:
#   D = !rst & (write ? data[8] : mark) = !(rst | (write ? !data[8] : !mark))
not_mark = new_net("r12_mark_excess_n")
not_write = new_net("r12_excess_write_n")
reset_copy = new_net("r12_core_reset")
keep_n = new_net("r12_mark_excess_next_n")
mark_next = new_net("r12_mark_excess_next")

write_inverter = take(register_island, "INVx2_ASAP7_75t_L")
connect(write_inverter, "A", write_enable)
connect(write_inverter, "Y", not_write)
reset_inverter = take(register_island, "INVx2_ASAP7_75t_L")
connect(reset_inverter, "A", not_reset)
connect(reset_inverter, "Y", reset_copy)
select = take(register_island, "AO22x1_ASAP7_75t_L")
connect(select, "A1", write_enable)
connect(select, "A2", data_bit)
connect(select, "B1", not_write)
connect(select, "B2", not_mark)
connect(select, "Y", keep_n)
next_gate = take(register_island, "NOR2x1_ASAP7_75t_L")
connect(next_gate, "A", reset_copy)
connect(next_gate, "B", keep_n)
connect(next_gate, "Y", mark_next)

connect(mark, "CLK", leaf)
connect(mark, "D", mark_next)
connect(mark, "QN", not_mark)

# Output term, inside the ready reset because the D net of ms_recirc is:
#   D(ms_desc[64]) = front-panel term | (D(ms_recirc) & !grant_conforming & mark)
#                  = !(!front-panel term & (!(D(ms_recirc) & !grant_conforming) | !mark))
excess_n = new_net("r12_excess_grant_n")
front_panel_n = new_net("r12_front_panel_bit_n")
mark_d = new_net("r12_ms_desc_64_next")

excess_gate = take(output_island, "NAND2x1_ASAP7_75t_L")
connect(excess_gate, "A", recirculated)
connect(excess_gate, "B", not_conforming)
connect(excess_gate, "Y", excess_n)
front_panel_inverter = take(output_island, "INVx2_ASAP7_75t_L")
connect(front_panel_inverter, "A", front_panel_term)
connect(front_panel_inverter, "Y", front_panel_n)
output_gate = take(output_island, "OAI21x1_ASAP7_75t_L")
connect(output_gate, "A1", excess_n)
connect(output_gate, "A2", not_mark)
connect(output_gate, "B", front_panel_n)
connect(output_gate, "Y", mark_d)
connect(mark_excess_bit, "D", mark_d)

# scan
# The bit joins the shortest clk chain that holds registers on its leaf,
# between two of them, so the chain keeps its clock-arrival order. The link
# it breaks must lie on M1 to M4 alone, since that net is routed again.
chains = {}
with open(os.environ["PATCH_CHAINS"]) as file:
    for line in file:
        found = re.match(r"set scan_chain\((\d+)\) \{clock (\S+) length (\d+) inverting (\d) registers \{(.*)\}\}$", line.strip())
        if not found:
            stop(f"unread chain record line: {line[:80]}")
        number, clock, length, inverting, names = found.groups()
        registers = re.findall(r"\{([^{}]*)\}", names)
        chains[int(number)] = {"clock": clock, "length": int(length), "inverting": int(inverting), "registers": registers}
shortest = min(chain["length"] for chain in chains.values() if chain["clock"] == "clk")
candidates = []
for number, chain in chains.items():
    if chain["clock"] != "clk" or chain["length"] != shortest:
        continue
    insts = [block.findInst(name) for name in chain["registers"]]
    for position in range(len(insts) - 1):
        first, second = insts[position], insts[position + 1]
        if pin_net(first, "CLK") != leaf or pin_net(second, "CLK") != leaf:
            continue
        link = pin_net(second, "SI")
        if eco_wires.top_level(link) > 4:
            continue
        candidates.append((distance(center(first), center(mark)) + distance(center(second), center(mark)),
                           number, position, link))
if not candidates:
    stop(f"no link of a {shortest}-register clk chain between two registers on {leaf.getName()} lies on M1 to M4")
_, chain_number, position, link = min(candidates, key=lambda entry: entry[:3])
joined = chains[chain_number]
before = block.findInst(joined["registers"][position])
after = block.findInst(joined["registers"][position + 1])
connect(mark, "SI", link)
connect(mark, "SE", pin_net(before, "SE"))
connect(after, "SI", not_mark)
joined["registers"].insert(position + 1, mark.getName())
joined["length"] += 1
joined["inverting"] = joined["length"] % 2

# nets to route
# A net that only gains pins keeps its wiring and gets a branch to its
# existing pin nearest the new ones. A net that loses a pin is routed again
# whole, and must lie on M1 to M4.
plans = []
for name in sorted(set(gained) | set(lost)):
    net = block.findNet(name)
    net.setDoNotTouch(False)
    if name in created or net.getWire() is None:
        plans.append((name, "route", ""))
        continue
    if name in lost:
        if eco_wires.top_level(net) > 4:
            stop(f"{name} loses a pin but has wiring above M4")
        odb.dbWire_destroy(net.getWire())
        plans.append((name, "route", ""))
        continue
    new_pins = [block.findInst(pin.split("/")[0]).findITerm(pin.split("/")[1]) for pin in gained[name]]
    new_center = centroid([pin.getInst() for pin in new_pins])
    old_pins = [iterm for iterm in net.getITerms()
                if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in gained[name]]
    tap = min(old_pins, key=lambda iterm: distance(center(iterm.getInst()), new_center))
    plans.append((name, "tap", " ".join([f"{tap.getInst().getName()}/{tap.getMTerm().getName()}"] + gained[name])))

# results
os.makedirs(patch_dir, exist_ok=True)
design.evalTclString(f"write_db {patch_dir}/6_0_patched.odb")
design.evalTclString(f"write_def {patch_dir}/6_0_patched.def")
with open(f"{patch_dir}/changed_nets.txt", "w") as file:
    for name, kind, tap in plans:
        file.write(f"{name} {kind} {tap}\n".rstrip() + "\n")
with open(f"{patch_dir}/scan_chains.tcl", "w") as file:
    for number in sorted(chains):
        chain = chains[number]
        registers = " ".join("{" + name + "}" for name in chain["registers"])
        file.write(f"set scan_chain({number}) {{clock {chain['clock']} length {chain['length']} "
                   f"inverting {chain['inverting']} registers {{{registers}}}}}\n")
with open(f"{patch_dir}/patch_report.txt", "w") as file:
    file.write(f"register {mark.getName()} at {um(center(mark))}, clock {leaf.getName()}\n")
    file.write(f"chain {chain_number}: after {before.getName()}, before {after.getName()}, "
               f"{joined['length']} registers, inverting {joined['inverting']}\n")
    file.write(f"register island {register_island}, output island {output_island}\n")
    for inst in taken:
        file.write(f"spare {inst.getName()} {inst.getMaster().getName()} at {um(center(inst))}\n")
    for name, kind, tap in plans:
        file.write(f"net {name} {kind} {tap} gains {' '.join(gained.get(name, []))} loses {' '.join(lost.get(name, []))}\n")
print(open(f"{patch_dir}/patch_report.txt").read(), end="")
print(f"patch: {len(taken)} spare cells used, {len(plans)} nets to route")
