# Per-layer comparison of two GDS files of one block, for the masks that a metal revision changes.
# Usage: $PYTHON_EXE scripts/compare_masks.py BASE.gds REVISION.gds
# Prints one line per GDS layer with the area of the XOR in um2 and exits 1 if a file can't be read.
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_masks.py BASE.gds REVISION.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"{path}: no top cell")
        layouts.append(layout)

    # Hierarchical regions, so that the cells that both files share cancel without flattening
    store = db.DeepShapeStore()
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = 0
    for layer, datatype in layers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        if area > 0:
            changed += 1
        print(f"layer {layer}/{datatype}: {'changed' if area > 0 else 'same'}, xor {area:.4f} um2, "
              f"{difference.count()} polygons")
    print(f"{changed} of {len(layers)} layers changed")


if __name__ == "__main__":
    main()
