import argparse
import re
import sys

POINT = re.compile(r"^\s*((?:-?[\d.]+\s+){2,3}-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\(\S+\))?\s*$")


def read_report(path):
    """Points of the path report and the cell and net lines of one path_compare log."""
    points = []
    cells = set()
    nets = set()
    summary = []
    part = "launch and data"
    with open(path) as handle:
        for line in handle:
            if "data arrival time" in line and not line.strip().startswith("-"):
                part = "capture"
            words = line.split()
            if not words:
                continue
            if words[0] in ("latency", "slack"):
                summary.append(line.rstrip())
                continue
            if words[0] == "cell" and len(words) == 8:
                cells.add(words[2])
                continue
            if words[0] == "net" and len(words) >= 13 and words[3] == "loads":
                nets.add(words[2])
                continue
            match = POINT.match(line)
            if match:
                values = [float(value) for value in match.group(1).split()]
                cap = values[0] if len(values) == 4 else None
                points.append(((part, match.group(2)), cap, values[-2]))
    if not points:
        sys.exit(f"path_nets: {path} holds no path report")
    return points, cells, nets, summary


def plain(name):
    return name.replace("\\", "")


def def_statements(path, sections):
    """Statements of the named DEF sections, as (section, word list)."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not buffer and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "END"):
                section = words[0] if words[0] in sections else None
                continue
            if section is None:
                continue
            buffer.extend(words)
            if words[-1] == ";":
                yield section, buffer[:-1]
                buffer = []


def routing_of(words):
    """Pins, routed length in DEF units, via count and the set of wire and via pieces of a net."""
    pins = set()
    pieces = set()
    length = 0
    vias = 0
    index = 2
    while index < len(words) and words[index] != "+":
        close = words.index(")", index)
        pins.add(plain(words[index + 1]) + "/" + words[index + 2])
        index = close + 1
    current = None
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            if current:
                pieces.add(" ".join(current))
            layer = words[index + 1]
            current = [layer]
            last = None
            index += 2
            continue
        if current is None:
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            inside = words[index + 1:close]
            x = last[0] if inside[0] == "*" else int(inside[0])
            y = last[1] if inside[1] == "*" else int(inside[1])
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            current.append(f"({x} {y})")
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index + 1)
            current.append(" ".join(words[index:close + 1]))
            index = close + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE", "SHAPE", "+"):
            current.append(" ".join(words[index:index + 2]))
            index += 2
            continue
        if word == "TAPER":
            current.append(word)
            index += 1
            continue
        vias += 1
        current.append(word)
        index += 1
    if current:
        pieces.add(" ".join(current))
    return pins, length, vias, pieces


def read_def(path, cell_names, net_names):
    units = 1000
    cells = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    for section, words in def_statements(path, ("COMPONENTS", "NETS")):
        if words[0] != "-":
            continue
        name = plain(words[1])
        if section == "COMPONENTS" and name in cell_names:
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (status, int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
            cells[name] = (words[2], place)
        elif section == "NETS" and name in net_names:
            pins, length, vias, pieces = routing_of(words)
            nets[name] = (pins, length / units, vias, pieces)
    return cells, nets


def read_spef(path, net_names):
    """Ground and coupling capacitance in fF of the named nets, with the coupling by other net or pin."""
    scale = {"PF": 1000.0, "FF": 1.0}
    unit = 1000.0
    names = {}
    result = {}
    net = None
    key = None
    own_pins = set()
    in_map = False
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                in_map = False
                continue
            if words[0] == "*C_UNIT":
                unit = float(words[1]) * scale[words[2].upper()]
                continue
            if words[0] == "*NAME_MAP":
                in_map = True
                continue
            if in_map and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = plain(words[1])
                continue
            in_map = False
            if words[0] == "*D_NET":
                key = words[1]
                net = names.get(key, plain(key))
                if net in net_names:
                    result[net] = [0.0, 0.0, {}]
                    own_pins = set()
                else:
                    net = None
                section = None
                continue
            if net is None:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                net = None
                continue
            if section == "*CONN" and words[0] in ("*I", "*P"):
                own_pins.add(words[1])
            elif section == "*CAP" and len(words) == 3:
                result[net][0] += float(words[2]) * unit
            elif section == "*CAP" and len(words) == 4:
                value = float(words[3]) * unit
                first, second = words[1], words[2]
                own = first in own_pins or first.split(":")[0] == key
                other = second if own else first
                prefix, _, suffix = other.partition(":")
                label = names.get(prefix, plain(prefix))
                if suffix and not suffix.isdigit():
                    label += "/" + suffix
                result[net][1] += value
                result[net][2][label] = result[net][2].get(label, 0.0) + value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_log", help="path_compare log of the earlier layout")
    parser.add_argument("new_log", help="path_compare log of the later layout")
    parser.add_argument("old_def")
    parser.add_argument("new_def")
    parser.add_argument("--spef", nargs=2, metavar=("OLD", "NEW"), help="parasitics of both layouts")
    arguments = parser.parse_args()

    old_points, old_cells, old_nets, old_summary = read_report(arguments.old_log)
    new_points, new_cells, new_nets, new_summary = read_report(arguments.new_log)

    print("path summary, earlier then later")
    for line in old_summary + new_summary:
        print("  " + line)

    print("\npoints in ps and fF (an output pin's delay is the cell's, an input pin's the wire's; * marks a change)")
    print(f"{'part':16s} {'point':64s} {'delay':>8s} {'later':>8s} {'change':>8s} {'cap':>7s} {'later':>7s}")
    later = {key: (cap, delay) for key, cap, delay in new_points}
    totals = {}
    for key, cap, delay in old_points:
        if key not in later:
            print(f"{key[0]:16s} {key[1]:64s} {delay:8.2f} {'gone':>8s}")
            continue
        new_cap, new_delay = later.pop(key)
        change = new_delay - delay
        totals[key[0]] = totals.get(key[0], 0.0) + change
        both = cap is not None and new_cap is not None
        caps = f"{cap:7.2f} {new_cap:7.2f}" if both else ""
        mark = " *" if abs(change) >= 0.05 or (both and abs(new_cap - cap) >= 0.01) else ""
        print(f"{key[0]:16s} {key[1]:64s} {delay:8.2f} {new_delay:8.2f} {change:+8.2f} {caps}{mark}")
    for key, (cap, delay) in later.items():
        print(f"{key[0]:16s} {key[1]:64s} {'new':>8s} {delay:8.2f}")
    for part, change in totals.items():
        print(f"sum of changes, {part}: {change:+.2f} ps")

    cell_names = old_cells | new_cells
    net_names = old_nets | new_nets
    old_def_cells, old_def_nets = read_def(arguments.old_def, cell_names, net_names)
    new_def_cells, new_def_nets = read_def(arguments.new_def, cell_names, net_names)

    print("\ncells (master, status, x, y in um, orientation)")
    for name in sorted(cell_names):
        before = old_def_cells.get(name)
        after = new_def_cells.get(name)
        verdict = "same" if before == after else "changed"
        print(f"  {verdict:8s} {name}")
        if verdict != "same":
            print(f"           earlier {before}")
            print(f"           later   {after}")

    old_spef = new_spef = {}
    if arguments.spef:
        old_spef = read_spef(arguments.spef[0], net_names)
        new_spef = read_spef(arguments.spef[1], net_names)

    print("\nnets (pins, routed length in um, vias; ground and coupling capacitance in fF)")
    for name in sorted(net_names):
        before = old_def_nets.get(name)
        after = new_def_nets.get(name)
        if before is None or after is None:
            print(f"  {'added' if before is None else 'removed':8s} {name}")
            continue
        if before[0] != after[0]:
            verdict = "pins"
        elif before[3] != after[3]:
            verdict = "rerouted"
        else:
            verdict = "same"
        print(f"  {verdict:8s} {name}: {len(before[0])} pins, {before[1]:.3f} um, {before[2]} vias"
              f" -> {len(after[0])} pins, {after[1]:.3f} um, {after[2]} vias")
        for pin in sorted(before[0] - after[0]):
            print(f"           pin removed {pin}")
        for pin in sorted(after[0] - before[0]):
            print(f"           pin added   {pin}")
        if verdict != "same":
            print(f"           wire pieces kept {len(before[3] & after[3])}, removed {len(before[3] - after[3])},"
                  f" added {len(after[3] - before[3])}")
        if name in old_spef and name in new_spef:
            ground, coupled, others = old_spef[name]
            new_ground, new_coupled, new_others = new_spef[name]
            print(f"           ground {ground:.3f} -> {new_ground:.3f}, coupled {coupled:.3f} -> {new_coupled:.3f}")
            for other in sorted(set(others) | set(new_others)):
                value = others.get(other, 0.0)
                new_value = new_others.get(other, 0.0)
                if abs(new_value - value) >= 0.001:
                    print(f"           coupling to {other}: {value:.3f} -> {new_value:.3f}")


if __name__ == "__main__":
    main()
