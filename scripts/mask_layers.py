#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TECHNOLOGY = os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7", "KLayout", "asap7.lyt")


class MaskError(Exception):
    pass


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError("can't read %s: %s" % (path, error))


def layer_names(technology):
    # names of the DEF merge's layer map first, then those of the layer properties
    root = read_xml(technology)
    names = {}
    for element in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    properties = root.findtext("layer-properties_file")
    if properties:
        for entry in read_xml(os.path.join(os.path.dirname(technology), properties)).iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.match(r"\d+\s*/\s*\d+\s+(\S+)\s+(\S+)\s*$", (entry.findtext("name") or "").strip())
            if source and label:
                name = label.group(1) if label.group(2).lower() == "drawing" else "%s.%s" % (label.group(1), label.group(2).upper())
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise MaskError("no layer names in %s" % technology)
    return names


# only the geometry is compared, because the DEF merge writes net names onto the routing as properties
def geometry(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_text():
        return "text " + str(shape.text)
    raise MaskError("a shape of a kind that GDS doesn't hold: %s" % shape)


class Stream:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskError("%s can't be read: %s" % (path, error))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise MaskError("%s has %s" % (path, "no top cell" if not tops else "%d top cells" % len(tops)))
        self.top = tops[0]
        self.layers = {index: (info.layer, info.datatype) for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.totals = {}

    def used_layers(self):
        return {layer for index, layer in self.layers.items()
                if any(not self.layout.cell(cell).shapes(index).is_empty() for cell in self.layout.each_cell_top_down())}

    def shapes(self, cell):
        result = {}
        for index, layer in self.layers.items():
            counter = collections.Counter(geometry(shape) for shape in cell.shapes(index).each())
            if counter:
                result[layer] = counter
        return result

    def instances(self, cell):
        names = {}
        counter = collections.Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            index = array.cell_index
            if index not in names:
                names[index] = self.layout.cell_name(index)
            counter[(names[index], re.sub(r"^#\d+\s*", "", str(array)), array.size())] += 1
        return counter

    def total(self, name):
        # shapes per layer of one placement of a cell, its children expanded
        if name not in self.totals:
            cell = self.layout.cell(name)
            counts = collections.Counter()
            for index, layer in self.layers.items():
                counts[layer] += cell.shapes(index).size()
            for (child, placement, size), count in self.instances(cell).items():
                for layer, number in self.total(child).items():
                    counts[layer] += number * size * count
            self.totals[name] = +counts
        return self.totals[name]


class Comparison:
    def __init__(self, base, change):
        self.base = base
        self.change = change
        self.cells = {}

    def cell(self, old, new):
        key = (old.name, new.name)
        if key in self.cells:
            return self.cells[key]
        changes = collections.defaultdict(lambda: [0, 0])

        # own shapes
        old_shapes = self.base.shapes(old)
        new_shapes = self.change.shapes(new)
        for layer in set(old_shapes) | set(new_shapes):
            before = old_shapes.get(layer, collections.Counter())
            after = new_shapes.get(layer, collections.Counter())
            changes[layer][0] += sum((after - before).values())
            changes[layer][1] += sum((before - after).values())

        # instances added, removed or moved, with their cells expanded
        old_instances = self.base.instances(old)
        new_instances = self.change.instances(new)
        for (name, placement, size), count in (new_instances - old_instances).items():
            for layer, number in self.change.total(name).items():
                changes[layer][0] += number * size * count
        for (name, placement, size), count in (old_instances - new_instances).items():
            for layer, number in self.base.total(name).items():
                changes[layer][1] += number * size * count

        # kept instances of a cell whose contents changed
        kept = collections.Counter()
        for (name, placement, size), count in (old_instances & new_instances).items():
            kept[name] += size * count
        for name, count in kept.items():
            for layer, (added, removed) in self.cell(self.base.layout.cell(name), self.change.layout.cell(name)).items():
                changes[layer][0] += added * count
                changes[layer][1] += removed * count

        result = {layer: counts for layer, counts in changes.items() if counts != [0, 0]}
        self.cells[key] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("change", help="GDS of the metal-only change of it")
    parser.add_argument("--expect", default=None, help="layer names, separated by commas, that may differ")
    parser.add_argument("--technology", default=TECHNOLOGY, help="KLayout technology file with the layer map")
    arguments = parser.parse_args()
    try:
        names = layer_names(arguments.technology)
        expected = None
        if arguments.expect is not None:
            expected = {name.strip() for name in arguments.expect.split(",") if name.strip()}
            known = set(names.values()) | {"%d/%d" % layer for layer in names}
            unknown = sorted(name for name in expected if name not in known and not re.fullmatch(r"\d+/\d+", name))
            if unknown:
                raise MaskError("--expect names layers that the layer map doesn't hold: %s" % " ".join(unknown))
        base = Stream(arguments.base)
        change = Stream(arguments.change)
        if abs(base.layout.dbu - change.layout.dbu) > 1e-12:
            raise MaskError("database units differ (%g and %g um)" % (base.layout.dbu, change.layout.dbu))
        changes = Comparison(base, change).cell(base.top, change.top)
        layers = sorted(base.used_layers() | change.used_layers() | set(changes))
    except MaskError as error:
        print("mask_layers not compared: %s" % error)
        return 1

    print("base %s, top cell %s" % (base.path, base.top.name))
    print("change %s, top cell %s" % (change.path, change.top.name))
    print("%-12s %-8s %-8s %10s %10s" % ("layer", "gds", "shapes", "added", "removed"))
    differing = []
    for layer in layers:
        number = "%d/%d" % layer
        name = names.get(layer, number)
        added, removed = changes.get(layer, (0, 0))
        print("%-12s %-8s %-8s %10d %10d" % (name, number, "differ" if added or removed else "same", added, removed))
        if added or removed:
            differing.append((name, number))
    status = 0
    if expected is not None:
        outside = [name for name, number in differing if name not in expected and number not in expected]
        if outside:
            print("FAIL layers outside %s differ: %s" % (",".join(sorted(expected)), " ".join(outside)))
            status = 1
    print("layers that differ: %s" % (" ".join(name for name, number in differing) or "none"))
    return status


if __name__ == "__main__":
    sys.exit(main())
