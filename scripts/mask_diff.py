#!/usr/bin/env python3
"""Masks that change between two GDS of thp_codec, from a flat XOR layer by layer"""

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

ROUTING_STACK = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
]

# Layers that mark or label cells and are on no mask. A difference on one of them still fails,
# because it means a cell was added, moved or renamed.
MARKER_LAYERS = {"prBoundary", "TEXT", "DigiBnd", "DigiSub", "SRAM", "Recog", "NoRCX", "NoDRC"}

lines = []


def say(line=""):
    print(line, flush=True)
    lines.append(line)


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def kit_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        number, slash, datatype = source.partition("/")
        if not slash or not number.isdigit() or not datatype.isdigit():
            raise RuntimeError("unparsed layer source %r for %s in %s" % (source, name, path))
        names[(int(number), int(datatype))] = name
    if not names:
        raise RuntimeError("no layers in " + path)
    return names


def layer_class(name):
    family = name.split(".")[0]
    if family in ROUTING_STACK:
        return "metal"
    if family in MARKER_LAYERS:
        return "marker"
    return "base"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def read_gds(db, path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError("%s holds no cell %s" % (path, top_name))
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        raise RuntimeError("%s has top cells besides %s: %s" % (path, top_name, " ".join(sorted(others))))
    return layout, top


# Flat count of the shapes on each layer: every cell's own shapes times its placements under top.
def flat_shape_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.size()
    counts = collections.Counter()
    for index, times in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += times * cell.shapes(layer).size()
    return counts


def flat_texts(db, layout, top, layer):
    texts = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


def compare(arguments):
    import klayout.db as db

    started = time.time()
    say("mask list of %s" % arguments.top)
    names = kit_layer_names(arguments.layers)
    say("layer names: %s (%d entries)" % (arguments.layers, len(names)))
    for role, path in (("from", arguments.before), ("to", arguments.after)):
        if not os.path.isfile(path):
            raise RuntimeError("no GDS at " + path)
        say("%-4s %s (%d bytes, sha256 %s)" % (role, path, os.path.getsize(path), file_digest(path)))

    before, before_top = read_gds(db, arguments.before, arguments.top)
    after, after_top = read_gds(db, arguments.after, arguments.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise RuntimeError("database units differ: %g against %g um" % (before.dbu, after.dbu))
    read_seconds = time.time() - started

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    before_layers = {key: before.layer(*key) for key in keys}
    after_layers = {key: after.layer(*key) for key in keys}
    before_counts = flat_shape_counts(before, before_top)
    after_counts = flat_shape_counts(after, after_top)

    # Tiled XOR: every tile takes the whole shapes that touch it and keeps the part of the XOR
    # inside it, so the pieces are merged again after the run.
    xor_started = time.time()
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = before.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    differences = {}
    script = []
    for number, key in enumerate(keys):
        processor.input("a%d" % number, before_top.begin_shapes_rec(before_layers[key]))
        processor.input("b%d" % number, after_top.begin_shapes_rec(after_layers[key]))
        differences[key] = db.Region()
        processor.output("x%d" % number, differences[key])
        script.append("_output(x%d, (a%d ^ b%d) & _tile, false)" % (number, number, number))
    processor.queue(";".join(script))
    processor.execute("mask XOR")
    xor_seconds = time.time() - xor_started

    say("xor: flat, %d threads, %g um tiles, read %.1f s, xor %.1f s"
        % (arguments.threads, arguments.tile, read_seconds, xor_seconds))
    say()
    say("%-8s %-22s %-7s %10s %10s %9s %12s %6s  %s"
        % ("layer", "name", "class", "shapes 1", "shapes 2", "xor polys", "xor um2", "texts", "result"))

    area_unit = before.dbu * before.dbu
    failures = []
    changed_masks = {}
    new_masks = {}
    base_changes = 0
    for key in keys:
        name = names.get(key)
        merged = differences[key].merged()
        polygons = merged.count()
        area = merged.area() * area_unit
        texts_before = flat_texts(db, before, before_top, before_layers[key])
        texts_after = flat_texts(db, after, after_top, after_layers[key])
        text_changes = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        differs = polygons > 0 or text_changes > 0
        label = "%d/%d" % key
        kind = layer_class(name) if name else "-"
        result = "differs" if differs else "same"
        # Shapes that overlap merge on the mask, so their count can change while the mask does not.
        if not differs and before_counts[before_layers[key]] != after_counts[after_layers[key]]:
            result = "same geometry"
        say("%-8s %-22s %-7s %10d %10d %9d %12.3f %6d  %s"
            % (label, name or "(unnamed)", kind, before_counts[before_layers[key]],
               after_counts[after_layers[key]], polygons, area, text_changes, result))
        if name is None:
            failures.append("FAIL layer %s has no name in the kit's layer table" % label)
        elif arguments.new_layout:
            if kind == "base" and differs:
                base_changes += 1
            if kind != "marker" and after_counts[after_layers[key]]:
                new_masks.setdefault(name.split(".")[0], []).append("%s %s %s" % (name, label, result))
        elif differs and kind == "base":
            failures.append("FAIL base layer %s (%s) differs: %d polygons, %.3f um2, %d texts"
                            % (name, label, polygons, area, text_changes))
        elif differs and kind == "marker":
            failures.append("FAIL cell marker layer %s (%s) differs: %d polygons, %.3f um2, %d texts"
                            % (name, label, polygons, area, text_changes))
        elif differs:
            changed_masks.setdefault(name.split(".")[0], []).append("%s %s" % (name, label))

    say()
    if arguments.new_layout:
        return new_layout_verdict(new_masks, base_changes, failures, started)
    masks = sorted(changed_masks, key=ROUTING_STACK.index)
    for mask in masks:
        say("mask %-10s %s" % (mask, ", ".join(changed_masks[mask])))
    say("masks that change: %s" % (" ".join(masks) if masks else "none"))
    say("run time: %.1f s" % (time.time() - started))
    for failure in failures:
        say(failure)
    if failures:
        say("mask list: FAIL %s off the metal stack or without a name" % counted(len(failures), "layer"))
        return 1
    say("mask list: PASS %s change, every other layer is the same" % counted(len(masks), "mask"))
    return 0


# A layout made afresh takes a whole new mask set, so every mask of the later GDS is listed and
# base layers may differ. Identical base layers mean a metal-only change, which the default list
# serves, so that fails here.
def new_layout_verdict(masks, base_changes, failures, started):
    for mask in masks:
        say("mask %-10s %s" % (mask, ", ".join(masks[mask])))
    say("new masks: %s" % " ".join(masks))
    say("run time: %.1f s" % (time.time() - started))
    if not base_changes:
        failures.append("FAIL no base layer differs, so the layout is no new one")
    for failure in failures:
        say(failure)
    if failures:
        say("mask list: FAIL %s" % counted(len(failures), "problem"))
        return 1
    differing = sum(1 for layers in masks.values() if any(layer.endswith(" differs") for layer in layers))
    say("mask list: PASS new layout, all %s new, %d of them differ from the earlier release"
        % (counted(len(masks), "mask"), differing))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="thp_codec")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--layers", help="KLayout layer properties of the kit")
    parser.add_argument("--new-layout", action="store_true", help="list every mask of the later GDS as new")
    arguments = parser.parse_args()
    if arguments.layers is None:
        if "PDK_ROOT" not in os.environ:
            parser.error("PDK_ROOT is not set and --layers is not given")
        arguments.layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                                        "tech", "sg13g2.lyp")

    try:
        status = compare(arguments)
    except Exception as error:
        say("FAIL error: %s: %s" % (type(error).__name__, error))
        say("mask list: FAIL the comparison did not finish")
        status = 1
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
