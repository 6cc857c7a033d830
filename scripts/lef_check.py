#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]


def lef_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value) * 1000) for value in words[1:5])))
        pins[name] = shapes
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins


def def_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    if units != 1000:
        raise ValueError(f"{path} has {units} units a micron, expected 1000")
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        words = entry.split()
        if not words:
            continue
        name = words[1]
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        if not place or place.group(3) != "N":
            raise ValueError(f"pin {name} in {path} is not placed in orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = {(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in
                      re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)}
    return (die[2] - die[0], die[3] - die[1]), pins


def read_layout(path, tech_lef):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    layers = {info.name: index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}

    def region(name):
        if name not in layers:
            return db.Region()
        return db.Region(layout.top_cell().begin_shapes_rec(layers[name]))
    return region


def main():
    parser = argparse.ArgumentParser(description="abstract LEF against the final DEF")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("def_file", metavar="def", help="final DEF of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for wire widths and vias")
    args = parser.parse_args()

    failed = 0
    try:
        lef_size, lef = lef_pins(args.lef)
        def_size, routed = def_pins(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"lef_check: FAIL {error}")
        return 2

    if lef_size != def_size:
        print(f"lef_check: FAIL size {lef_size} in the LEF, die {def_size} in the DEF (nm)")
        failed += 1
    for name in sorted(set(lef) | set(routed)):
        if lef.get(name) != routed.get(name):
            print(f"lef_check: FAIL pin {name}: LEF {sorted(lef.get(name, []))} "
                  f"against DEF {sorted(routed.get(name, []))}")
            failed += 1
    shapes = sum(len(value) for value in routed.values())
    print(f"lef_check: {len(routed)} pins with {shapes} shapes in the DEF, {len(lef)} in the LEF")

    # Every wire and via shape of the DEF on a signal layer must lie under an obstruction or a pin.
    layout = read_layout(args.def_file, args.tech_lef)
    abstract = read_layout(args.lef, args.tech_lef)
    for layer in SIGNAL_LAYERS:
        wires = layout(layer)
        obstructions = abstract(f"{layer}.OBS")
        outside = (wires - obstructions - abstract(f"{layer}.PIN")).merged()
        line = f"{layer}: {wires.count():8d} routed shapes, {obstructions.count():6d} obstruction shapes"
        if wires.is_empty():
            print(f"lef_check: FAIL {line}, nothing routed to check")
            failed += 1
        elif not outside.is_empty():
            box = next(iter(outside.each())).bbox()
            print(f"lef_check: FAIL {line}, {outside.count()} areas outside, first at "
                  f"({box.left / 1000:.3f} {box.bottom / 1000:.3f}) to ({box.right / 1000:.3f} {box.top / 1000:.3f})")
            failed += 1
        else:
            print(f"lef_check: {line}, none outside")

    verdict = "FAIL" if failed else "PASS"
    print(f"lef_check: {verdict} {failed} faults, pins and obstructions of {args.lef} against {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
