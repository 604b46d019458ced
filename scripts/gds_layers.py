#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_OR_VIA = re.compile(r"(M[1-9]|V[0-8])$")
METAL_PURPOSES = ("drawing", "pin", "label")
SOURCE = re.compile(r"(\d+)/(\d+)(@\d+)?$")
PREFIX = re.compile(r"\d+\s*/\s*\d+\s*")
MAX_BOXES = 20000


class InputError(Exception):
    pass


# LAYER MAP

def read_layer_map(path):
    if not os.path.isfile(path):
        raise InputError(f"no layer properties file {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        if source in ("", "*/*@*"):
            continue
        match = SOURCE.match(source)
        if not match:
            raise InputError(f"{path}: unparsed layer source '{source}'")
        names[(int(match.group(1)), int(match.group(2)))] = PREFIX.sub("", (entry.findtext("name") or "").strip(), count=1)
    if not names:
        raise InputError(f"{path}: no layers")
    return names


def metal_or_via(name):
    words = name.split()
    return len(words) == 2 and bool(METAL_OR_VIA.match(words[0])) and words[1].lower() in METAL_PURPOSES


# GDS

class Side:
    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise InputError(f"no GDS {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise InputError(f"{path}: {error}")
        self.cell = self.layout.cell(top)
        if self.cell is None:
            raise InputError(f"{path} has no cell {top}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def shapes(self, key, area):
        # The whole layer, or only the shapes that touch the area.
        if key not in self.layers:
            return None
        if area is None:
            return self.cell.begin_shapes_rec(self.layers[key])
        return db.RecursiveShapeIterator(self.layout, self.cell, self.layers[key], area, False)

    def region(self, key, area, store):
        shapes = self.shapes(key, area)
        if shapes is None:
            return db.Region()
        return db.Region(shapes, store) if area is None else db.Region(shapes)

    def labels(self, key, area):
        found = collections.Counter()
        shapes = self.shapes(key, area)
        if shapes is None:
            return found
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
        return found

    def subtree_layers(self, cell_index):
        cell = self.layout.cell(cell_index)
        return [key for key, index in self.layers.items() if not cell.bbox(index).empty()]


# HIERARCHICAL DIFFERENCE

class Candidates:
    # Layers that can differ once flattened. A difference inside a cell below the top marks its layer as
    # whole, since every placement of that cell changes; a difference in the top adds a box to search.
    def __init__(self, old, new):
        self.old, self.new = old, new
        self.boxes = collections.defaultdict(list)
        self.whole = set()
        self.errors = []
        self.in_top = True
        self.layer = None

    def begin_cell(self, old_cell, new_cell):
        self.in_top = (old_cell or new_cell).name == self.old.cell.name

    def instance(self, side, instances):
        for key in side.subtree_layers(instances.cell_index):
            self.mark(key, instances.bbox_per_layer(side.layout, side.layers[key]))

    def mark(self, key, box):
        # A label has an empty box, which a region drops, so every box grows by one database unit.
        if self.in_top and len(self.boxes[key]) < MAX_BOXES:
            self.boxes[key].append(box.enlarged(1, 1))
        else:
            self.whole.add(key)

    def safely(self, method, *arguments):
        # LayoutDiff turns an exception in an event into a warning, so it is kept and raised afterwards.
        try:
            method(*arguments)
        except Exception as error:
            self.errors.append(repr(error))

    def find(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell(lambda old_cell, new_cell: self.safely(self.begin_cell, old_cell, new_cell))
        diff.on_begin_layer(lambda info, old_index, new_index: setattr(self, "layer", (info.layer, info.datatype)))
        for kind in ("polygon", "box", "path", "text"):
            for side in ("a", "b"):
                getattr(diff, f"on_{kind}_in_{side}_only")(
                    lambda shape, properties: self.safely(self.mark, self.layer, shape.bbox()))
        diff.on_instance_in_a_only(lambda instances, properties: self.safely(self.instance, self.old, instances))
        diff.on_instance_in_b_only(lambda instances, properties: self.safely(self.instance, self.new, instances))
        diff.on_layer_in_a_only(lambda info: self.whole.add((info.layer, info.datatype)))
        diff.on_layer_in_b_only(lambda info: self.whole.add((info.layer, info.datatype)))
        flags = db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
        if diff.compare(self.old.cell, self.new.cell, flags | db.LayoutDiff.Silent):
            return []
        diff.compare(self.old.cell, self.new.cell, flags | db.LayoutDiff.Verbose)
        if self.errors:
            raise InputError(f"the hierarchical comparison stopped: {self.errors[0]}")
        keys = sorted(set(self.boxes) | self.whole)
        if not keys:
            raise InputError("the hierarchies differ, but no layer was found that differs")
        return keys


def compare(old_path, new_path, top, threads):
    old, new = Side(old_path, top), Side(new_path, top)
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise InputError(f"database units differ: {old.layout.dbu} um against {new.layout.dbu} um")
    candidates = Candidates(old, new)
    keys = candidates.find()
    store = db.DeepShapeStore()
    store.threads = threads
    differing = []
    for key in keys:
        area = None if key in candidates.whole else db.Region(candidates.boxes[key])
        shapes = old.region(key, area, store) ^ new.region(key, area, store)
        old_labels, new_labels = old.labels(key, area), new.labels(key, area)
        label_changes = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
        if not shapes.is_empty() or label_changes:
            differing.append((key, shapes.area() * old.layout.dbu ** 2, label_changes))
    return len(keys), len(set(old.layers) | set(new.layers)), differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the base release")
    parser.add_argument("new", help="GDS of the changed release")
    parser.add_argument("--top", default="orxeq")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_map(os.path.join(options.platform, "KLayout", "asap7.lyp"))
        searched, total, differing = compare(options.old, options.new, options.top, options.threads)
    except InputError as error:
        print(f"GDS layers: FAIL, {error}")
        return 1

    # One line per differing layer
    print(f"GDS layers of {options.top}: {options.old} against {options.new}, "
          f"{searched} of {total} layers changed in the hierarchy")
    failures = 0
    for (layer, datatype), area, label_changes in differing:
        name = names.get((layer, datatype))
        allowed = bool(name) and metal_or_via(name)
        failures += not allowed
        shown = "not in the layer map" if name is None else name or "unnamed in the layer map"
        print(f"{'ok  ' if allowed else 'FAIL'} {layer}/{datatype} {shown}: {area:.4f} um2 of difference, "
              f"{label_changes} labels differ")
    elapsed = time.time() - start
    if failures:
        print(f"GDS layers: FAIL, {failures} of {len(differing)} differing layers are not metal or via ({elapsed:.1f} s)")
        return 1
    print(f"GDS layers: PASS, {len(differing)} differing layers, all metal or via ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
