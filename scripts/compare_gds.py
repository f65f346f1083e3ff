#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

# A metal revision may change these layers, in every datatype.
CHANGEABLE = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")
SHOWN = 5


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


class Unreadable(Exception):
    pass


# KIT LAYER TABLES
def changeable_layers(tech):
    path = os.path.join(tech, "sg13g2.map")
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the layer map: {error}")
    numbers = defaultdict(set)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise Unreadable(f"{path} line {number} is not read by this check: {line.strip()}")
        numbers[words[0]].add(int(words[2]))
    missing = [name for name in CHANGEABLE if name not in numbers]
    if missing:
        raise Unreadable(f"{path} has no layer {', '.join(missing)}")
    split = [name for name in CHANGEABLE if len(numbers[name]) != 1]
    if split:
        raise Unreadable(f"{path} gives more than one layer number to {', '.join(split)}")
    return {numbers[name].pop(): name for name in CHANGEABLE}


def layer_names(tech):
    path = os.path.join(tech, "sg13g2.lyp")
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the layer table: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Unreadable(f"{path} names no layer")
    return names


# LAYOUT READING
class Side:
    def __init__(self, label, path, top_name):
        self.label = label
        if not os.path.isfile(path):
            raise Unreadable(f"{label} {path} does not exist")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"cannot read {label} {path}: {error}")
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise Unreadable(f"{label} {path} has no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise Unreadable(f"{label} {path} has {len(tops)} top cells, name one with --top")
            self.top = tops[0]
        if self.top.is_empty():
            raise Unreadable(f"{label} {path}: top cell {self.top.name} is empty")

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        reachable = set(self.top.called_cells()) | {self.top.cell_index()}
        self.cells = {self.names[index]: index for index in reachable}

        # Layers of each cell with its children, bottom up
        self.content = {}
        self.own = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in reachable:
                continue
            cell = self.layout.cell(index)
            own = {key for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()}
            self.own[index] = own
            below = set(own)
            for child in cell.each_child_cell():
                below |= self.content[child]
            self.content[index] = frozenset(below)

    def shapes(self, index, key):
        if key not in self.layers:
            return db.Region(), Counter()
        shapes = self.layout.cell(index).shapes(self.layers[key])
        region = db.Region(shapes)
        texts = Counter(f"{text.string} {text.trans} {text.size}" for text in db.Texts(shapes).each())
        if region.count() + sum(texts.values()) != shapes.size():
            name = self.names[index]
            raise Unreadable(f"{self.label} cell {name} has shapes on {key[0]}/{key[1]} "
                             "that are neither polygons, boxes, paths nor texts")
        return region, texts

    def instances(self, index):
        keys = Counter()
        for inst in self.layout.cell(index).each_inst():
            keys[self.instance_key(inst)] += 1
        return keys

    def instance_key(self, inst):
        trans = str(inst.cplx_trans) if inst.is_complex() else str(inst.trans)
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else ()
        return (self.names[inst.cell_index], trans) + array


# COMPARISON
class Differences:
    def __init__(self, dbu):
        self.dbu = dbu
        self.count = Counter()
        self.samples = defaultdict(list)

    def add(self, key, text, box):
        self.count[key] += 1
        if len(self.samples[key]) < SHOWN:
            where = f" at {box.to_dtype(self.dbu)}" if box is not None and not box.empty() else ""
            self.samples[key].append(text + where)


def compare_cell(reference, revision, name, differences):
    first = reference.cells[name]
    second = revision.cells[name]

    # Own shapes and texts
    for key in sorted(reference.own[first] | revision.own[second]):
        region_first, texts_first = reference.shapes(first, key)
        region_second, texts_second = revision.shapes(second, key)
        for polygon in (region_first ^ region_second).each():
            differences.add(key, f"shapes of {name} differ", polygon.bbox())
        for text in (texts_first - texts_second).elements():
            differences.add(key, f"text {text} of {name} only in the reference", None)
        for text in (texts_second - texts_first).elements():
            differences.add(key, f"text {text} of {name} only in the revision", None)

    # Instances and their transforms
    instances_first = reference.instances(first)
    instances_second = revision.instances(second)
    for side, index, extra, label in ((reference, first, instances_first - instances_second, "reference"),
                                      (revision, second, instances_second - instances_first, "revision")):
        if not extra:
            continue
        for inst in side.layout.cell(index).each_inst():
            instance = side.instance_key(inst)
            if extra[instance] == 0:
                continue
            extra[instance] -= 1
            text = f"instance of {instance[0]} at {instance[1]} in {name} only in the {label}"
            for key in side.content[inst.cell_index]:
                differences.add(key, text, inst.bbox(side.layers[key]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--top")
    options = parser.parse_args()
    start = time.time()

    try:
        if "PDK_ROOT" not in os.environ:
            raise Unreadable("PDK_ROOT is not set")
        tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
        changeable = changeable_layers(tech)
        names = layer_names(tech)
        reference = Side("reference", options.reference, options.top)
        revision = Side("revision", options.revision, options.top)
        if reference.layout.dbu != revision.layout.dbu:
            raise Unreadable(f"database units differ ({reference.layout.dbu} and {revision.layout.dbu} um)")
        for side, path in ((reference, options.reference), (revision, options.revision)):
            print(f"gds: {side.label} {path}: top {side.top.name}, {len(side.cells)} cells, "
                  f"{side.top.child_instances()} instances in the top, {len(side.layers)} layers")

        differences = Differences(reference.layout.dbu)
        failures = []
        if reference.top.name != revision.top.name:
            failures.append(f"top cell is {revision.top.name}, reference {reference.top.name}")
        revision.cells[reference.top.name] = revision.cells.pop(revision.top.name)
        for name in sorted(set(reference.cells) | set(revision.cells)):
            if name in reference.cells and name in revision.cells:
                compare_cell(reference, revision, name, differences)
            else:
                # Its instances in a common parent differ as well, so the layers are reported there.
                label = "reference" if name in reference.cells else "revision"
                print(f"gds: cell {name} only in the {label}")
    except Unreadable as error:
        print(f"gds: {error}")
        print("GDS FAIL (cannot run)")
        return 2

    def title(key):
        return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"

    keys = set(reference.layers) | set(revision.layers)
    base = sorted(key for key in keys if key[0] not in changeable)
    metal = sorted(key for key in keys if key[0] in changeable)
    print(f"gds: base layers ({len(base)})")
    for key in base:
        count = differences.count[key]
        print(f"gds:   {title(key)}: " + (plural(count, "difference") if count else "equal"))
        for sample in differences.samples[key]:
            print(f"gds:     {sample}")
    print(f"gds: changeable layers ({len(metal)}), for information")
    for key in metal:
        count = differences.count[key]
        print(f"gds:   {title(key)}: " + (f"differs, {plural(count, 'difference')}" if count else "equal"))
    for failure in failures:
        print(f"gds: {failure}")

    failed = [key for key in base if differences.count[key]]
    changed = [title(key) for key in metal if differences.count[key]]
    print(f"gds: changeable layers that differ: {', '.join(changed) if changed else 'none'}")
    print(f"gds: {time.time() - start:.1f} s")
    if failed or failures:
        total = sum(differences.count[key] for key in failed) + len(failures)
        print(f"GDS FAIL ({plural(total, 'difference')} on {plural(len(failed), 'base layer')})")
        return 1
    print(f"GDS PASS ({len(base)} base layers equal)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
