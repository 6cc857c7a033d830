#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# coordinates are kept as integers of 0.1 nm, fine enough for any LEF database unit up to 10000
SCALE = 10000


def number(word):
    return round(float(word) * SCALE)


def shapes(body):
    # (layer, kind, coordinates) of every RECT and POLYGON under a PIN's PORT or in OBS, and (via, VIA,
    # place) of every VIA
    found = set()
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        # a statement may follow PORT or END on its line
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"], ["VIA"]):
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if words[0] == "VIA":
                found.add((values[-1], "VIA", tuple(number(value) for value in values[:-1])))
            else:
                found.add((layer, words[0], tuple(number(value) for value in values)))
    return found


def plain(word):
    try:
        return str(number(word) / SCALE)
    except ValueError:
        return word


def statements(body):
    # statements of the macro outside its pins and obstructions (CLASS, SIZE, SITE, SYMMETRY and others),
    # by keyword, with their numbers written alike
    found = {}
    for statement in body.split(";"):
        words = statement.split()
        if words:
            found.setdefault(words[0], []).append(" ".join(plain(word) for word in words[1:]))
    return {key: sorted(value) for key, value in found.items()}


def read_lef(path):
    text = re.sub(r"#.*", "", open(path).read())
    macros = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            pins[pin] = {"shapes": shapes(pin_body),
                         "DIRECTION": re.findall(r"^\s*DIRECTION\s+(\S+)", pin_body, re.M),
                         "USE": re.findall(r"^\s*USE\s+(\S+)", pin_body, re.M)}
        body = re.sub(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", "", body, flags=re.M | re.S)
        obstructions = set()
        for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
            obstructions |= shapes(block)
        body = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$", "", body, flags=re.M | re.S)
        macros[name] = {"header": statements(body), "pins": pins, "obstructions": obstructions}
    if not macros:
        raise ValueError(f"{path} has no MACRO")
    return macros


def microns(shape):
    layer, kind, values = shape
    return f"{layer} {kind} " + " ".join(str(value / SCALE) for value in values)


def region(found):
    result = db.Region()
    for _, kind, values in found:
        if kind == "RECT":
            result.insert(db.Box(min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3])))
        elif kind == "POLYGON":
            result.insert(db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]))
    return result


def compare_pins(old, new):
    faults = []
    for pin in sorted(set(old) | set(new)):
        if pin not in new or pin not in old:
            faults.append(f"pin {pin} only in the {'old' if pin in old else 'new'} LEF")
            continue
        for key in ("DIRECTION", "USE"):
            if old[pin][key] != new[pin][key]:
                faults.append(f"pin {pin} {key} {' '.join(old[pin][key])} -> {' '.join(new[pin][key])}")
        removed = sorted(old[pin]["shapes"] - new[pin]["shapes"])
        added = sorted(new[pin]["shapes"] - old[pin]["shapes"])
        if removed or added:
            moved = "moved" if len(removed) == len(added) else "changed"
            faults.append(f"pin {pin} {moved}: {'; '.join(map(microns, removed)) or 'nothing'} -> "
                          f"{'; '.join(map(microns, added)) or 'nothing'}")
    return faults


def compare_obstructions(old, new):
    # area of each layer's obstructions in both files and of their XOR, for the layers whose merged
    # obstructions differ
    changes = []
    for layer in sorted({shape[0] for shape in old | new}):
        before = {shape for shape in old if shape[0] == layer}
        after = {shape for shape in new if shape[0] == layer}
        if before == after:
            continue
        old_region, new_region = region(before), region(after)
        difference = old_region ^ new_region
        if difference.is_empty() and {shape[1] for shape in before | after} <= {"RECT", "POLYGON"}:
            continue
        old_area, new_area, xor_area = (value.area() / SCALE / SCALE for value in
                                        (old_region, new_region, difference))
        changes.append((layer, f"obstruction {layer}: {len(before)} shapes of {old_area:.3f} um2 -> "
                        f"{len(after)} shapes of {new_area:.3f} um2, XOR {xor_area:.3f} um2"))
    return changes


def main():
    parser = argparse.ArgumentParser(description="compare two hand-off abstracts: outline, pins and obstructions")
    parser.add_argument("old", help="abstract of the earlier release")
    parser.add_argument("new", help="abstract of the later release")
    parser.add_argument("--allow-obstructions", nargs="?", const="M1,M2,M3,M4,M5,M6,M7,M8,M9", metavar="LIST",
                        help="comma list of layers whose obstructions may differ; alone, M1 to M9")
    args = parser.parse_args()

    try:
        old = read_lef(args.old)
        new = read_lef(args.new)
    except (OSError, ValueError) as error:
        print(f"lef_compare: FAIL {error}")
        return 2

    allowed = set((args.allow_obstructions or "").replace(",", " ").split())
    faults = []
    allowed_layers = []
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            faults.append(f"macro {name} only in the {'old' if name in old else 'new'} LEF")
            continue
        for key in sorted(set(old[name]["header"]) | set(new[name]["header"])):
            before, after = old[name]["header"].get(key, []), new[name]["header"].get(key, [])
            if before != after:
                faults.append(f"macro {name} {key} {' | '.join(before) or 'absent'} -> "
                              f"{' | '.join(after) or 'absent'}")
        faults += compare_pins(old[name]["pins"], new[name]["pins"])
        for layer, line in compare_obstructions(old[name]["obstructions"], new[name]["obstructions"]):
            if layer in allowed:
                print(f"lef_compare: {line}, allowed")
                allowed_layers.append(layer)
            else:
                faults.append(line)

    for fault in faults:
        print(f"lef_compare: FAIL {fault}")
    pins = sum(len(macro["pins"]) for macro in new.values())
    obstructions = sum(len(macro["obstructions"]) for macro in new.values())
    print(f"lef_compare: {len(new)} macros, {pins} pins, {obstructions} obstruction shapes in {args.new}")
    if faults:
        print(f"lef_compare: FAIL {len(faults)} differences between {args.old} and {args.new}")
        return 1
    if allowed_layers:
        print(f"lef_compare: PASS same outline and pins, obstructions differ on {' '.join(allowed_layers)} (allowed)")
    else:
        print("lef_compare: PASS same outline, pins and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
