import argparse
import re
import sys

KINDS = ("logic", "scan", "clock")


def statements(path):
    """DEF statements of the sections read here, as word lists."""
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not buffer and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "END", "UNITS"):
                yield words
                continue
            buffer.extend(words)
            if words[-1] == ";":
                yield buffer[:-1]
                buffer = []


def read_def(path):
    units = None
    places = {}
    nets = {}
    section = None
    for words in statements(path):
        if words[0] == "UNITS":
            units = int(words[3])
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] != "-" or section is None:
            continue
        if section in ("COMPONENTS", "PINS"):
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    key = "PIN " + words[1] if section == "PINS" else words[1]
                    places[key] = (int(words[at + 2]), int(words[at + 3]))
        elif section == "NETS":
            nets[words[1]] = net_of(words)
    if units is None or not nets:
        sys.exit(f"wire_change: {path} holds no units or no nets")
    return units, places, nets


def net_of(words):
    """Pins and routed length (in DEF units) of one net statement."""
    pins = []
    length = 0
    last = None
    index = 2
    routing = False
    while index < len(words):
        word = words[index]
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word in ("ROUTED", "NEW"):
            routing = True
            last = None
        if word == "(":
            close = words.index(")", index)
            inside = words[index + 1:close]
            if not routing:
                pins.append((inside[0], inside[1]))
            else:
                x = last[0] if inside[0] == "*" else int(inside[0])
                y = last[1] if inside[1] == "*" else int(inside[1])
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            index = close + 1
            continue
        index += 1
    return pins, length


def half_perimeter(pins, places):
    points = [places["PIN " + pin if cell == "PIN" else cell] for cell, pin in pins
              if ("PIN " + pin if cell == "PIN" else cell) in places]
    if len(points) < 2:
        return 0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def kind_of(name, pins):
    if any(pin == "SI" for _, pin in pins):
        return "scan"
    if any(pin == "CLK" for _, pin in pins) or "clk" in name.lower():
        return "clock"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout before the change")
    parser.add_argument("changed", help="DEF of the layout after the change")
    arguments = parser.parse_args()
    units, start_places, start = read_def(arguments.start)
    changed_units, changed_places, changed = read_def(arguments.changed)
    if units != changed_units:
        sys.exit("wire_change: the two layouts have other DEF units")

    fates = {}
    kinds = {kind: [0, 0.0, 0.0] for kind in KINDS}
    for name in sorted(set(start) | set(changed)):
        before = start.get(name)
        after = changed.get(name)
        length_before = before[1] / units if before else 0.0
        length_after = after[1] / units if after else 0.0
        span_before = half_perimeter(before[0], start_places) / units if before else 0.0
        span_after = half_perimeter(after[0], changed_places) / units if after else 0.0
        if before and after:
            if sorted(before[0]) != sorted(after[0]):
                fate = "kept, pins changed"
            elif before[1] == after[1]:
                fate = "kept, same wire"
            else:
                fate = "kept, routed again"
        else:
            fate = "removed" if before else "added"
        entry = fates.setdefault(fate, [0, 0.0, 0.0, 0.0, 0.0])
        for position, value in enumerate((1, length_before, length_after, span_before, span_after)):
            entry[position] += value
        if length_before != length_after:
            kind = kind_of(name, (after or before)[0])
            kinds[kind][0] += 1
            kinds[kind][1] += length_before
            kinds[kind][2] += length_after

    print(f"{'nets':24s} {'count':>7s} {'wire before':>12s} {'wire after':>12s} {'change':>9s} "
          f"{'span before':>12s} {'span after':>12s}")
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for fate in ("added", "removed", "kept, pins changed", "kept, routed again", "kept, same wire"):
        entry = fates.get(fate, [0, 0.0, 0.0, 0.0, 0.0])
        total = [sum(pair) for pair in zip(total, entry)]
        print(f"{fate:24s} {entry[0]:7d} {entry[1]:12.0f} {entry[2]:12.0f} {entry[2] - entry[1]:+9.0f} "
              f"{entry[3]:12.0f} {entry[4]:12.0f}")
    print(f"{'total':24s} {total[0]:7d} {total[1]:12.0f} {total[2]:12.0f} {total[2] - total[1]:+9.0f} "
          f"{total[3]:12.0f} {total[4]:12.0f}")
    print()
    print(f"{'changed nets by kind':24s} {'count':>7s} {'wire before':>12s} {'wire after':>12s} {'change':>9s}")
    for kind in KINDS:
        count, before, after = kinds[kind]
        print(f"{kind:24s} {count:7d} {before:12.0f} {after:12.0f} {after - before:+9.0f}")


if __name__ == "__main__":
    main()
