#!/usr/bin/env python3
import argparse
import os
import re
import sys

# TopVia2 lands only on TopMetal2, so it counts as a use. Passivation
# openings, pads and polyimide sit above TopMetal2.
FORBIDDEN = ("TopVia2", "TopMetal2", "Passiv", "dfpad", "Polimide")


def kit_layers():
    """GDS layer numbers of the forbidden layers, from the kit's layer table."""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    text = open(path).read()
    numbers = {}
    for name, source in re.findall(r"<name>([^<.]+)\.\w+</name>.*?<source>(\d+)/\d+", text, re.S):
        if name in FORBIDDEN:
            numbers.setdefault(name, int(source))
    missing = [name for name in FORBIDDEN if name not in numbers]
    if missing:
        raise SystemExit(f"topmetal2: layers {missing} not found in {path}")
    return numbers


def lef_vias(lef_paths):
    """Names of the LEF vias that have a shape on a forbidden layer."""
    vias = set()
    for path in lef_paths:
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1", open(path).read(), re.S | re.M | re.I):
            if set(re.findall(r"\bLAYER\s+(\S+)", body)) & set(FORBIDDEN):
                vias.add(name)
    return vias


def check_def(path, vias):
    """Forbidden layers and vias in the routing, pin and via sections."""
    text = open(path).read()
    uses = []
    sections = {}
    for section in ("VIAS", "PINS", "SPECIALNETS", "NETS", "FILLS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
        sections[section] = match.group(1) if match else None
    for section in ("PINS", "NETS"):
        if sections[section] is None:
            raise SystemExit(f"topmetal2: {path} has no {section} section")

    if sections["VIAS"]:
        for statement in sections["VIAS"].split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-" and set(words) & set(FORBIDDEN):
                vias.add(words[1])
    for section, body in sections.items():
        if not body or section == "VIAS":
            continue
        for statement in body.split(";"):
            words = statement.split()
            hits = sorted((set(words) & set(FORBIDDEN)) | (set(words) & vias))
            if hits:
                uses.append(f"{section} {' '.join(words[:2])}: {' '.join(hits)}")
    return uses


def check_gds(path, numbers):
    """Shapes on a forbidden layer in every cell under the top."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"topmetal2: {path} has {len(tops)} top cells")
    top = tops[0]
    cells = [top.cell_index()] + list(top.called_cells())
    by_number = {number: name for name, number in numbers.items()}
    uses = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in by_number:
            continue
        for cell_index in cells:
            count = layout.cell(cell_index).shapes(index).size()
            if count:
                uses.append(f"GDS {layout.cell(cell_index).name} {info.layer}/{info.datatype} "
                            f"({by_number[info.layer]}): {count} shapes")
    print(f"topmetal2: {path} top cell {top.name}, {len(cells)} cells read")
    return uses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--gds")
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()
    if not options.def_path and not options.gds:
        parser.error("give --def, --gds or both")

    uses = []
    if options.def_path:
        uses += check_def(options.def_path, lef_vias(options.lef))
        print(f"topmetal2: {options.def_path} read")
    if options.gds:
        uses += check_gds(options.gds, kit_layers())
    for use in uses[:20]:
        print(f"topmetal2: {use}")
    if uses:
        print(f"TOPMETAL2 FAIL ({len(uses)} uses)")
        return 1
    print("TOPMETAL2 PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
