"""Holds a GDS to the kit's layers, and can write a copy without the others.

gds_kit_layers.py LAYERMAP GDS [--allow LAYER/DATATYPE..] [--outline FROM:TO] [--out GDS]
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db


def read_layermap(path):
    layers = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
            layers.add((int(words[2]), int(words[3])))
    return layers


def shapes_by_layer(layout):
    """Shape count of every layer, in all cells."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layermap")
    parser.add_argument("gds")
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("--outline", help="FROM:TO, moves the top cell's die outline to another layer")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    kit = read_layermap(arguments.layermap)
    if not kit:
        print(f"FAIL no layers in {arguments.layermap}")
        sys.exit(1)
    allowed = kit | {tuple(int(number) for number in text.split("/")) for text in arguments.allow}
    layout = db.Layout()
    layout.read(arguments.gds)

    if arguments.outline:
        if not arguments.out:
            sys.exit("gds_kit_layers: --outline needs --out")
        source, target = (tuple(int(number) for number in text.split("/")) for text in arguments.outline.split(":"))
        top = layout.top_cell()
        source_index = layout.find_layer(*source)
        if source_index is None or top.shapes(source_index).is_empty():
            print(f"FAIL {arguments.gds} has no outline on {source[0]}/{source[1]}")
            sys.exit(1)
        top.shapes(layout.layer(*target)).insert(top.shapes(source_index))
        top.shapes(source_index).clear()

    if arguments.out:
        for index in list(layout.layer_indexes()):
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in allowed:
                count = sum(cell.shapes(index).size() for cell in layout.each_cell())
                print(f"dropped layer {info.layer}/{info.datatype}, {count} shapes")
                layout.delete_layer(index)
        layout.write(arguments.out)
        layout = db.Layout()
        layout.read(arguments.out)

    foreign = {key: count for key, count in shapes_by_layer(layout).items() if count and key not in allowed}
    name = arguments.out or arguments.gds
    for (layer, datatype), count in sorted(foreign.items()):
        print(f"FAIL layer {layer}/{datatype} of {name} ({count} shapes) is not in the kit's layer map")
    if foreign:
        sys.exit(1)
    print(f"{name}: every layer with shapes is in the kit's layer map"
          + (f" or allowed ({' '.join(arguments.allow)})" if arguments.allow else ""))


if __name__ == "__main__":
    main()
