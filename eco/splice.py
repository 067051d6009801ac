import sys

patched_path, scratch_path, plan_path, out_path = sys.argv[1:5]

plans = {}
with open(plan_path) as file:
    for line in file:
        fields = line.split()
        plans[fields[0]] = fields[1]


def net_entries(path):
    entries = {}
    inside = False
    name = None
    with open(path) as file:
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
                entries[name] = []
            entries[name].append(line)
    return entries


# routing of the changed nets from the scratch session
routed = {}
for name, lines in net_entries(scratch_path).items():
    if name not in plans:
        continue
    text = "".join(lines)
    start = text.find("+ ROUTED")
    if start < 0:
        sys.exit(f"splice: {name} has no routing in {scratch_path}")
    routing = text[start:].rstrip().rstrip(";").rstrip()
    routed[name] = routing
missing = set(plans) - set(routed)
if missing:
    sys.exit(f"splice: not routed in {scratch_path}: {' '.join(sorted(missing))}")

# A whole route goes in as the net's routing. A branch is added to the
# net's old routing as further NEW statements.
spliced = 0
with open(patched_path) as source, open(out_path, "w") as out:
    inside = False
    entry = []
    for line in source:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and (line.startswith("    - ") or entry):
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            name = text.split()[1]
            if name in plans:
                body = text.rstrip().rstrip(";").rstrip()
                routing = routed[name]
                if plans[name] == "tap":
                    if "+ ROUTED" not in body:
                        sys.exit(f"splice: tapped net {name} has no routing in {patched_path}")
                    routing = "NEW" + routing[len("+ ROUTED"):]
                elif "+ ROUTED" in body:
                    sys.exit(f"splice: {name} is routed whole but keeps routing in {patched_path}")
                text = f"{body}\n      {routing} ;\n"
                spliced += 1
            out.write(text)
            continue
        out.write(line)
if spliced != len(plans):
    sys.exit(f"splice: {spliced} of {len(plans)} nets spliced")
print(f"splice: {spliced} nets spliced into {out_path}")
