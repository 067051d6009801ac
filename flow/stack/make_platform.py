#!/usr/bin/env python3
"""Usage: make_platform.py KIT_DIR OUT_DIR

V9 and Pad are removed with M8, M9, V7 and V8, since with M9 gone they would
sit directly on M7.
"""

import re
import shutil
import sys
from pathlib import Path

TOP_METAL = 7
CUT_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def fail(message):
    sys.exit(f"make_platform: {message}")


def cut_tech_lef(path):
    lines = path.read_text().splitlines(keepends=True)
    kept, removed = [], []
    index = 0
    while index < len(lines):
        head = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not head:
            kept.append(lines[index])
            index += 1
            continue
        kind, name = head.groups()
        end = index
        while not re.match(rf"END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
            if end == len(lines):
                fail(f"{path}: no END for {kind} {name}")
        block = lines[index:end + 1]
        used = set(re.findall(r"^\s+LAYER\s+(\S+)\s*;", "".join(block), re.M))
        if name in CUT_LAYERS or used & set(CUT_LAYERS):
            removed.append(f"{kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    path.write_text("".join(kept))
    return removed


def cut_lines(path, pattern):
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    path.write_text("".join(kept))
    return [line.strip() for line in lines if re.search(pattern, line)]


# The rules file is a list of sections, each opened by a line "Metal N ...".
# A section is dropped when it names a metal above the top one. At the new top
# metal the UNDER and DIAGUNDER headers stay with empty width tables and the
# OVERUNDER header goes, as at the kit's own top layer.
def cut_rcx_rules(path):
    text = path.read_text()
    head, _, body = text.partition("\nMetal ")
    body = "Metal " + body
    tail_mark = "END DensityModel"
    body, _, tail = body.partition(tail_mark)
    sections = re.split(r"\n(?=Metal \d)", body.strip("\n"))
    kept, removed = [], 0
    for section in sections:
        title = section.splitlines()[0]
        metals = [int(n) for n in re.findall(r"\d+", title)]
        kind = title.split()[2]
        if max(metals) > TOP_METAL:
            removed += 1
            continue
        if metals == [TOP_METAL] and kind == "OVERUNDER":
            removed += 1
            continue
        if metals == [TOP_METAL] and kind in ("UNDER", "DIAGUNDER"):
            section = f"{title}\nWIDTH Table 0 entries: \n"
        kept.append(section.rstrip("\n") + "\n")
    head, count = re.subn(r"LayerCount\s+\d+", f"LayerCount {TOP_METAL}", head)
    if count != 1:
        fail(f"{path}: no LayerCount line")
    path.write_text(head + "\n" + "\n".join(kept) + tail_mark + tail)
    return removed


# The kit's clock gates carry a when condition on the falling CLK to GCLK
# arc. With ENA or SE held at 1, as in scan shift, OpenSTA takes that
# condition as always true and disables the unconditional rising arc, so no
# register behind a gate is timed. Only the condition of that timing arc is
# removed; the function and the power groups keep theirs.
def ungate_clock_arcs(path):
    lines = path.read_text().splitlines(keepends=True)
    kept, removed = [], 0
    for index, line in enumerate(lines):
        if re.match(r'\s*when : "\(ENA\) \+ \(!ENA \* SE\)";', line) and \
                re.search(r"timing_type : combinational_fall;", lines[index - 1]):
            removed += 1
            continue
        kept.append(line)
    path.write_text("".join(kept))
    return removed


def check_config(path):
    settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(\S+)", path.read_text(), re.M))
    top = settings.get("MAX_ROUTING_LAYER")
    if top != f"M{TOP_METAL}":
        fail(f"{path}: MAX_ROUTING_LAYER is {top}, expected M{TOP_METAL}")
    return top


def main():
    if len(sys.argv) != 3:
        fail("usage: make_platform.py KIT_DIR OUT_DIR")
    kit, out = Path(sys.argv[1]), Path(sys.argv[2])
    if not (kit / TECH_LEF).is_file():
        fail(f"{kit} is not an ASAP7 platform")

    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(kit, out, symlinks=True)

    report = []
    removed = cut_tech_lef(out / TECH_LEF)
    report.append(f"technology LEF: removed {', '.join(removed)}")

    for name in CUT_LAYERS:
        if re.search(rf"^\s*LAYER\s+{name}\s*;", (out / TECH_LEF).read_text(), re.M):
            fail(f"{name} is still referenced in the technology LEF")

    removed = cut_lines(out / "openRoad/make_tracks.tcl", r"^make_tracks\s+(M8|M9|Pad)\b")
    report.append(f"tracks: removed {len(removed)} make_tracks lines ({', '.join(line.split()[1] for line in removed)})")

    removed = cut_lines(out / "setRC.tcl", r"-(layer|via)\s+(M8|M9|V7|V8)\b")
    report.append(f"RC set-up: removed {'; '.join(removed)}")

    removed = cut_rcx_rules(out / "rcx_patterns.rules")
    report.append(f"extraction rules: removed {removed} sections naming metal 8 to 10, LayerCount {TOP_METAL}")

    libraries = sorted((out / "lib/NLDM").glob("asap7sc7p5t_SEQ_*.lib"))
    arcs = sum(ungate_clock_arcs(path) for path in libraries)
    if not arcs:
        fail("no clock gate arc with the scan-enable condition found")
    report.append(f"clock gates: removed the condition of {arcs} CLK to GCLK arcs in {len(libraries)} libraries")

    for script in ["fastroute.tcl", *[str(p.relative_to(out)) for p in (out / "openRoad/pdn").glob("*.tcl")]]:
        if re.search(r"\b(M8|M9|V7|V8)\b", (out / script).read_text()):
            fail(f"{script} still names a layer above M7")
    top = check_config(out / "config.mk")
    report.append(f"routing: layer range ends at {top}, global-route adjustments span MIN_ROUTING_LAYER to {top}")
    report.append("grid scripts: no strap or connection above M7")
    report.append("KLayout technology, DRC and LVS decks: unchanged")

    print("\n".join(report))


if __name__ == "__main__":
    main()
