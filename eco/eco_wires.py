import re

import odb


def paths(net):
    wire = net.getWire()
    if wire is None:
        return
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        shapes = []
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append(("via", via, *box.getViaXY()))
            else:
                shapes.append(("segment", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        yield path.layer, shapes


def top_level(net):
    level = 0
    for layer, shapes in paths(net):
        level = max(level, layer.getRoutingLevel())
        for shape in shapes:
            if shape[0] == "via":
                level = max(level, shape[1].getTopLayer().getRoutingLevel())
    return level


# The path iterator gives no shape for a patch (RECT) of a regular wire, so
# patches are read from the DEF that the database came from.
def def_patches(def_path):
    patches = {}
    name = None
    inside = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
            if "RECT" in line:
                found = re.search(r"(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
                if not found:
                    raise ValueError(f"unread patch of {name}: {line.strip()}")
                layer, x, y, x1, y1, x2, y2 = found.groups()
                x, y = int(x), int(y)
                patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return patches


def make_special(net, patches, tech, holder=None):
    special = odb.dbSWire_create(holder or net, "ROUTED")
    count = 0
    for layer, shapes in paths(net):
        for shape in shapes:
            if shape[0] == "via":
                odb.dbSBox_create(special, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(special, shape[1], *shape[2:], "NONE")
            count += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(special, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
        count += 1
    odb.dbWire_destroy(net.getWire())
    return count
