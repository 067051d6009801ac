import os
import sys
import time

import odb

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

patch_dir = os.environ["PATCH_DIR"]
lef_dir = os.environ["ROUTE_LEF_DIR"]
threads = os.environ.get("ROUTE_THREADS", "4")
patched_def = f"{patch_dir}/6_0_patched.def"
started = time.time()


def stop(message):
    print(f"route: STOP, {message}")
    sys.exit(1)


# scratch session
# It starts from the DEF: the router crashed when this was tried on the
# database itself.
tech = Tech()
design = Design(tech)
for name in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]:
    design.evalTclString(f"read_lef {lef_dir}/{name}")
design.evalTclString(f"read_def {patched_def}")
block = design.getBlock()
db_tech = block.getTech()

plans = {}
with open(f"{patch_dir}/changed_nets.txt") as file:
    for line in file:
        fields = line.split()
        plans[fields[0]] = (fields[1], fields[2:])

# held wires
# Every net that is not routed here keeps its wires as special wiring, so
# the router sees them as fixed shapes and leaves them. For the route, a
# tapped net keeps only the pin it is tapped at and its new pins.
patches = eco_wires.def_patches(patched_def)
held_nets = 0
held_shapes = 0
for net in block.getNets():
    name = net.getName()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    kind = plans.get(name, (None, []))[0]
    if kind == "route":
        if net.getWire() is not None:
            stop(f"{name} is to be routed whole but has wires")
        continue
    if kind == "tap":
        # Neither router takes a net that has special wiring of its own, so
        # a tapped net's old wires are held on a special net beside it.
        holder = odb.dbNet_create(block, f"{name}_held")
        holder.setSpecial()
        held_shapes += eco_wires.make_special(net, patches, db_tech, holder)
        keep = set(plans[name][1])
        for iterm in list(net.getITerms()):
            if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in keep:
                iterm.disconnect()
        continue
    if net.getWire() is not None:
        held_shapes += eco_wires.make_special(net, patches, db_tech)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held_nets += 1
print(f"route: {held_nets} nets held with {held_shapes} shapes, {len(plans)} nets to route")

# route
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M4")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -droute_end_iter 64 "
                     f"-output_drc {patch_dir}/route_drc.rpt -verbose 1")
design.evalTclString(f"write_def {patch_dir}/6_0_scratch.def")
print(f"route: {time.time() - started:.0f} s")
