#!/usr/bin/env python3
# ============================================================================
# gds_xor.py  Layout XOR of two GDS files, layer by layer
# ============================================================================

import argparse
import sys

import klayout.db as db


def flat_region(layout, cell, layer_index):
    region = db.Region(cell.begin_shapes_rec(layer_index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL gds_xor: {path}: {error}")
            return 1
        if len(layout.top_cells()) != 1:
            print(f"FAIL gds_xor: {path} has {len(layout.top_cells())} top cells")
            return 1
        layouts.append(layout)

    first, second = layouts
    if first.dbu != second.dbu:
        print(f"FAIL gds_xor: database units {first.dbu} and {second.dbu}")
        return 1

    layers = {}
    for number, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[number] = index

    top_first = first.top_cells()[0]
    top_second = second.top_cells()[0]
    if top_first.name != top_second.name:
        print(f"FAIL gds_xor: top cells {top_first.name} and {top_second.name}")
        return 1

    differing = 0
    compared = 0
    for (layer, datatype), (index_first, index_second) in sorted(layers.items()):
        empty = db.Region()
        region_first = flat_region(first, top_first, index_first) if index_first is not None else empty
        region_second = flat_region(second, top_second, index_second) if index_second is not None else empty
        xor = region_first ^ region_second
        compared += 1
        if not xor.is_empty():
            differing += 1
            print(f"DIFFER layer {layer}/{datatype}: {xor.count()} polygons, {xor.area() * first.dbu ** 2:.4f} um2")
    if compared == 0:
        print("FAIL gds_xor: no layer to compare")
        return 1
    if differing:
        print(f"FAIL gds_xor: {differing} of {compared} layers differ")
        return 1
    print(f"PASS gds_xor: {compared} layers of {top_first.name} equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
