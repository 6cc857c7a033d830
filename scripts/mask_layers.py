#!/usr/bin/env python3
import argparse
import os
import sys
import time

import klayout.db as db

# the layers below M1, the threshold implants and the cell outline are drawn only inside the cells,
# and the die outline and fences belong to the floorplan: they change only when a cell changes master,
# place or orientation, or the floorplan changes. M1 is a metal mask like the others: the grid draws
# its rails in the top cell. A name may be given with its purpose, as M1.pin.
BASE_LAYERS = ("well,fin,Gate,Dummy,GCut,Active,Nselect,Pselect,LIG,LISD,V0,SDT,SLVT,LVT,SRAMVT,SRAMDRC,"
               "BOUNDARY,P_SUB,DIEAREA,REGIONS")
METAL_LAYERS = {f"{kind}{index}" for kind in "MV" for index in range(1, 10)}
# layers that flow/gds.py's DEF reader writes beside the kit's: the die outline and the placement fences
FLOW_LAYERS = {(235, 0): ("DIEAREA", "drawing"), (31, 0): ("REGIONS", "drawing")}
LAYER_MAP = "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"


def layer_names(path):
    # the kit's layer map has lines "name purpose layer datatype", in the order of the stack
    names = dict(FLOW_LAYERS)
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 4 and words[2].isdigit() and words[3].isdigit():
            names.setdefault((int(words[2]), int(words[3])), (words[0], words[1]))
    if len(names) == len(FLOW_LAYERS):
        raise ValueError(f"{path} names no layer")
    return names


def display(name, purpose):
    return name if purpose == "drawing" else f"{name}.{purpose}"


def read_top(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path} has no cell {top}")
    if not cell.is_top():
        raise ValueError(f"cell {top} of {path} is not a top cell")
    return layout, cell


def drawn_layers(layout, cell):
    # layers with shapes under the top cell, and those with more than texts, which are no mask shapes
    layers, drawn = set(), set()
    cells = [layout.cell(index) for index in cell.called_cells()] + [cell]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not below.shapes(index).is_empty() for below in cells):
            layers.add((info.layer, info.datatype))
        if any(next(below.shapes(index).each(db.Shapes.SAll - db.Shapes.STexts), None) for below in cells):
            drawn.add((info.layer, info.datatype))
    return layers, drawn


def xor_layers(old, new, layers, tile, threads):
    # flat XOR of each layer under the top cell, tile by tile; each tile's result is clipped to the
    # tile, so the areas of the tiles add up
    processor = db.TilingProcessor()
    processor.dbu = min(old[0].dbu, new[0].dbu)
    processor.tile_size(tile, tile)
    processor.threads = threads
    results = {}
    for number, key in enumerate(layers):
        for side, (layout, cell) in (("old", old), ("new", new)):
            index = layout.find_layer(*key)
            if index is None:
                processor.input(f"{side}{number}", db.Region())
            else:
                processor.input(f"{side}{number}", layout, cell.cell_index(), index)
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number}, true)")
    processor.execute("mask layers")
    return results, processor.dbu


def main():
    parser = argparse.ArgumentParser(description="mask layers whose merged shapes differ between two GDS files")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--top", default="ncal", help="top cell, flattened in both files")
    parser.add_argument("--base-layers", nargs="?", const=BASE_LAYERS, metavar="LIST",
                        help="comma list of layer names that must not differ; alone, ASAP7's layers below M1, "
                        "implants and outlines")
    parser.add_argument("--layer-map", help="ASAP7 layer map, by default $PDK_ROOT/" + LAYER_MAP)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    args = parser.parse_args()

    start = time.time()
    try:
        if args.layer_map is None:
            if "PDK_ROOT" not in os.environ:
                raise ValueError("no --layer-map and no PDK_ROOT")
            args.layer_map = os.path.join(os.environ["PDK_ROOT"], LAYER_MAP)
        names = layer_names(args.layer_map)
        old = read_top(args.old, args.top)
        new = read_top(args.new, args.top)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"mask_layers: FAIL {error}")
        return 2

    (old_layers, old_drawn), (new_layers, new_drawn) = drawn_layers(*old), drawn_layers(*new)
    for path, drawn in ((args.old, old_drawn), (args.new, new_drawn)):
        if not drawn:
            print(f"mask_layers: FAIL {path} has no shapes under {args.top}")
            return 2
    layers = old_layers | new_layers
    unnamed = sorted(key for key in layers if key not in names)
    if unnamed:
        unnamed = " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        print(f"mask_layers: FAIL no ASAP7 name for layers {unnamed} in {args.layer_map}")
        return 2
    order = list(names)
    texts = sorted(layers - old_drawn - new_drawn, key=order.index)
    layers = sorted(old_drawn | new_drawn, key=order.index)

    results, dbu = xor_layers(old, new, layers, args.tile, args.threads)
    differ = []
    for key in layers:
        region = results[key]
        if region.is_empty():
            continue
        region.merged_semantics = False
        box = region.bbox()
        name = display(*names[key])
        differ.append(name)
        print(f"mask_layers: {name} {key[0]}/{key[1]} differs, XOR area {region.area() * dbu * dbu:.4f} um2 in "
              f"{region.count()} pieces within ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to "
              f"({box.right * dbu:.3f} {box.top * dbu:.3f})")
    print(f"mask_layers: compared {len(layers)} layers under {args.top} in {time.time() - start:.0f} s "
          f"with {args.threads} threads; layers of texts only, not compared: "
          f"{' '.join(display(*names[key]) for key in texts) or 'none'}")
    print(f"mask_layers: {len(differ)} layers differ" + (": " + " ".join(differ) if differ else ""))
    if args.base_layers is None:
        return 0

    base = set(args.base_layers.replace(",", " ").split())
    failed = [name for name in differ if name in base or name.split(".")[0] in base]
    other = [name for name in differ if name not in failed and name.split(".")[0] not in METAL_LAYERS]
    if failed:
        print(f"mask_layers: FAIL base layers differ: {' '.join(failed)}")
    if other:
        print(f"mask_layers: FAIL layers that are neither base nor metal or via differ: {' '.join(other)}")
    if failed or other:
        return 1
    print("mask_layers: PASS only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
