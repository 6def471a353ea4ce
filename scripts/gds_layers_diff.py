"""GDS layers whose shapes differ between two layouts."""

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(text):
    print(f"gds_layers_diff: FAIL  {text}")
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, where one is needed")
    print(f"gds_layers_diff: read {path}, top cell {tops[0].name}, {layout.layers()} layers")
    return layout, tops[0]


def read_names(path):
    """Layer names of a KLayout layer properties file, by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path} cannot be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source", "")
        name = entry.findtext("name", "")
        number = source.split("@")[0]
        if "/" not in number:
            continue
        layer, datatype = number.split("/")
        # The names read "20   / 0     M2 drawing"; keep the words after the numbers
        words = name.split()
        label = " ".join(words[3:]) if len(words) > 3 and words[1] == "/" else name
        names[(int(layer), int(datatype))] = label
    if not names:
        fail(f"{path} names no layer")
    return names


def shapes(layout, top, number):
    index = layout.find_layer(db.LayerInfo(*number))
    if index is None:
        return db.Region(), set()
    polygons = db.Region(top.begin_shapes_rec(index))
    texts = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        text = shape.text.transformed(iterator.trans())
        texts.add((text.string, text.x, text.y))
        iterator.next()
    return polygons, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier layout")
    parser.add_argument("after", help="GDS of the later layout")
    parser.add_argument("--names", help="KLayout layer properties file (.lyp) that names the layers")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    before, before_top = read_layout(args.before)
    after, after_top = read_layout(args.after)
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu} um")
    names = read_names(args.names) if args.names else {}

    # Take every layer of either file
    numbers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                fail(f"layer {info} has no layer and datatype number")
            numbers.add((info.layer, info.datatype))
    if names:
        unnamed = sorted(number for number in numbers if number not in names)
        if unnamed:
            fail(f"{len(unnamed)} layers have no name in {args.names}, such as {unnamed[0][0]}/{unnamed[0][1]}")

    # XOR each layer over the flattened top cell, in tiles on several threads
    start = time.time()
    print(f"{'layer':>8}  {'name':<16} {'shapes before':>13} {'shapes after':>12} {'differences':>11}")
    differing = []
    for number in sorted(numbers):
        old_polygons, old_texts = shapes(before, before_top, number)
        new_polygons, new_texts = shapes(after, after_top, number)
        processor = db.TilingProcessor()
        processor.input("old", old_polygons)
        processor.input("new", new_polygons)
        processor.tile_size(20.0, 20.0)
        processor.dbu = before.dbu
        processor.threads = args.threads
        result = db.Region()
        processor.output("result", result)
        processor.queue("_output(result, old ^ new)")
        processor.execute(f"XOR of {number[0]}/{number[1]}")
        result.merge()
        count = result.count() + len(old_texts ^ new_texts)
        label = f"{number[0]}/{number[1]}"
        print(f"{label:>8}  {names.get(number, ''):<16} {old_polygons.count() + len(old_texts):>13} "
              f"{new_polygons.count() + len(new_texts):>12} {count:>11}")
        if count:
            differing.append(label)

    print(f"gds_layers_diff: {len(differing)} of {len(numbers)} layers differ in {time.time() - start:.0f} s: "
          f"{' '.join(differing) if differing else 'none'}")


if __name__ == "__main__":
    main()
