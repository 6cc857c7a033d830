import argparse
import gzip
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
# A net with fewer ones or zeros than this is too rare under random values to be matched.
LEAST_COUNT = 16
SCAN_TWINS = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}
PREFIX = "basis_"


def read_liberty(paths):
    """Pin directions, and each output's function as a Python expression, by cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        pattern = r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)|\bdirection\s*:\s*(\w+)|\bfunction\s*:\s*"([^"]*)"'
        for match in re.finditer(pattern, text):
            kind, name, direction, function = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {"inputs": set(), "outputs": {}})
                pin = None
            elif kind:
                pin = name
            elif cell is None or pin is None:
                continue
            elif direction == "output":
                cell["outputs"].setdefault(pin, None)
            elif direction == "input":
                cell["inputs"].add(pin)
            elif function is not None and pin in cell["outputs"]:
                cell["outputs"][pin] = function
    for cell in cells.values():
        for pin, function in cell["outputs"].items():
            if function is None or "IQ" in function or "CLK" in function:
                cell["outputs"][pin] = None
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            cell["outputs"][pin] = expression
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bh][0-9a-fA-F]+|\d+)|(\S)")


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped.replace("[", "\\[").replace("]", "\\]"))
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    """A flat gate netlist: instances with their pin connections, and the ports."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.ports = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            self.read_statement(list(tokens_of(statement)))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = library.get(cell, {}).get("outputs", {})
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read_statement(self, tokens):
        tokens = self.join_bits(tokens)
        if not tokens or tokens[0][0] != "name":
            return
        head = tokens[0][1]
        if head in ("module", "endmodule", "wire", "assign"):
            return
        if head in ("input", "output", "inout"):
            rest = tokens[1:]
            bits = [None]
            if len(rest) > 4 and rest[0] == ("mark", "["):
                high, low = int(rest[1][1]), int(rest[3][1])
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[5:]
            for kind, name in rest:
                if kind != "name":
                    continue
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = head
            return
        if len(tokens) < 3 or tokens[1][0] != "name" or tokens[2] != ("mark", "("):
            return
        cell, name = head, tokens[1][1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ("mark", "."):
                position += 1
                continue
            pin = tokens[position + 1][1]
            depth = 0
            nets = []
            position += 2
            while position < len(tokens):
                kind, value = tokens[position]
                if value == "(" and kind == "mark":
                    depth += 1
                elif value == ")" and kind == "mark":
                    depth -= 1
                    if depth == 0:
                        break
                elif kind == "name":
                    nets.append(value)
                position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            position += 1
        self.instances[name] = (cell, pins)

    @staticmethod
    def join_bits(tokens):
        """Joins a plain name and its bit select (a[3]) into one name; escaped names are already whole."""
        joined = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if (token[0] == "name" and position + 3 < len(tokens) and tokens[position + 1] == ("mark", "[")
                    and tokens[position + 2][0] == "number" and tokens[position + 3] == ("mark", "]")
                    and (not joined or joined[-1] != ("mark", "."))):
                joined.append(("name", f"{token[1]}[{tokens[position + 2][1]}]"))
                position += 4
                continue
            joined.append(token)
            position += 1
        return joined

    def is_state(self, name):
        cell = self.instances[name][0]
        return re.match(r"(DFF|SDF|ICG|DHL|DLL)", cell) is not None or self.library.get(cell, {}).get("block", False)

    def input_pins(self, name):
        cell, pins = self.instances[name]
        outputs = self.library.get(cell, {}).get("outputs", {})
        return {pin: net for pin, net in pins.items() if re.sub(r"\[\d+\]$", "", pin) not in outputs}

    def output_pins(self, name):
        cell, pins = self.instances[name]
        outputs = self.library.get(cell, {}).get("outputs", {})
        return {pin: net for pin, net in pins.items() if re.sub(r"\[\d+\]$", "", pin) in outputs}

    def simulate(self, leaf_value):
        """Values of every net, from the leaves' values by name."""
        values = {}
        functions = {}
        for net, direction in self.ports.items():
            if direction == "input":
                values[net] = leaf_value(f"port:{net}")
        for name, (cell, pins) in self.instances.items():
            outputs = self.library.get(cell, {}).get("outputs", {})
            for pin, net in self.output_pins(name).items():
                if self.is_state(name) or outputs.get(pin) is None:
                    values[net] = leaf_value(f"state:{name}:{pin}")
        for name, (cell, pins) in self.instances.items():
            if self.is_state(name):
                continue
            for pin, expression in self.library.get(cell, {}).get("outputs", {}).items():
                if expression is not None and pin in pins:
                    functions[pins[pin]] = (name, compile(expression, cell, "eval"))
        for start in list(functions):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net not in functions:
                    values[net] = 0
                    stack.pop()
                    continue
                name, code = functions[net]
                inputs = self.input_pins(name)
                missing = [other for other in inputs.values() if other not in values and other in functions]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {pin: values.get(other, 0) for pin, other in inputs.items()}
                scope["MASK"] = MASK
                values[net] = eval(code, {}, scope) & MASK
                stack.pop()
        return values


def leaf_values(seed):
    def value(name):
        digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
        return random.Random(digest).getrandbits(WIDTH)
    return value


def telling(value):
    ones = bin(value).count("1")
    return LEAST_COUNT <= ones <= WIDTH - LEAST_COUNT


def unit_of(name):
    """The unit of a cell from synthesis, ncal for the top's own gates, None for the flow's cells."""
    if "." in name:
        return name.split(".")[0]
    if re.fullmatch(r"_\d+_", name) or "$_" in name:
        return "ncal"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="the resynthesized netlist")
    parser.add_argument("--layout", required=True, help="the netlist written from the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--seed", default="basis")
    parser.add_argument("--units", nargs="+", required=True, help="units whose RTL changed, ncal for the top")
    parser.add_argument("--synthesis", action="store_true",
                        help="the second netlist is release 1.0's synthesis: no scan twins, clock leaves or port buffers")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for macro in args.macro:
        library.setdefault(macro, {"inputs": set(), "outputs": {}})["block"] = True
        library[macro]["outputs"] = {pin: None for pin in library[macro]["outputs"]}
    # only registers keep their names through a fresh synthesis, even in units whose RTL is the same.
    # gates and nets are matched by their values under the same random leaves instead.
    value = leaf_values(args.seed)
    new = Netlist(args.new, library)
    layout = Netlist(args.layout, library)
    new_values = new.simulate(value)
    layout_values = layout.simulate(value)

    clock_pins = {"CLK", "rclk", "wclk"}
    scan_pins = {"SE", "SI"}
    units = set(args.units)

    # the unit that drives a net of the layout, looked up through the flow's buffers
    def source_unit(net):
        for _ in range(64):
            driver = layout.driver.get(net)
            if driver is None:
                return "port" if net in layout.ports else None
            name = driver[0]
            if layout.is_state(name):
                return "state"
            unit = unit_of(name)
            if unit is not None:
                return unit
            inputs = list(layout.input_pins(name).values())
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    # nets of the layout by value, the driving gate's own net first, hold and port buffers last
    def rank(net):
        driver = layout.driver.get(net)
        if net in layout.ports:
            return 3
        name = driver[0]
        if re.match(r"(hold|input|output)\d", name):
            return 2
        if unit_of(name) is None:
            return 1
        return 0

    by_value = {}
    for net in sorted(layout_values, key=lambda net: (rank(net), net)):
        if net not in layout.driver and net not in layout.ports:
            continue
        if source_unit(net) in (None, *units):
            continue
        by_value.setdefault(layout_values[net], net)

    # The gate of the layout with the same values, changed unit or not, shows where a new gate belongs.
    place_of = {}
    for net in sorted(layout_values, key=lambda net: (rank(net), net)):
        driver = layout.driver.get(net)
        if driver is not None and not layout.is_state(driver[0]) and telling(layout_values[net]):
            place_of.setdefault(layout_values[net], driver[0])

    # whether the fan-in of a net of the layout runs through logic of a changed unit
    reaches = {}

    def reaches_changed(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in reaches:
                stack.pop()
                continue
            driver = layout.driver.get(net)
            if driver is None or layout.is_state(driver[0]):
                reaches[net] = False
                stack.pop()
                continue
            if unit_of(driver[0]) in units:
                reaches[net] = True
                stack.pop()
                continue
            inputs = list(layout.input_pins(driver[0]).values())
            pending = [other for other in inputs if other not in reaches]
            if pending:
                stack.extend(pending)
                continue
            reaches[net] = any(reaches[other] for other in inputs)
            stack.pop()
        return reaches[net]

    # Registers, clock gates and macros of the changed units take their whole fan-in from the new
    # netlist. Elsewhere a data pin is rebuilt when its values differ or its fan-in in the layout runs
    # through a changed unit.
    changed = []
    added = []
    differing = 0
    for name in new.instances:
        if not new.is_state(name):
            continue
        if name not in layout.instances:
            added.append(name)
            continue
        for pin, net in new.input_pins(name).items():
            if pin in clock_pins or pin in scan_pins:
                continue
            old_net = layout.instances[name][1].get(pin)
            differs = layout_values.get(old_net) != new_values.get(net)
            # random values cannot prove a rare difference absent. the changed units are rebuilt whole for
            # that reason, and the result must still pass the equivalence check.
            if unit_of(name) in units or differs or reaches_changed(old_net):
                changed.append((name, pin, net))
                if differs and unit_of(name) not in units:
                    differing += 1
                    print(f"basis_change: {name}/{pin} differs in value, outside the changed units")
    removed = [name for name in layout.instances if layout.is_state(name) and name not in new.instances]
    for name in removed:
        if unit_of(name) not in units:
            sys.exit(f"basis_change: {name} is gone from the new netlist, but its unit is not a changed one")

    outputs_changed = []
    for port, direction in new.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        if layout_values.get(port) != new_values.get(port) or reaches_changed(port):
            outputs_changed.append(port)

    # the edits, as commands for the import script
    lines = []
    created = {}
    nets = {}

    def build(net):
        if net in nets:
            return nets[net]
        if net in new.ports and new.ports[net] == "input":
            found = by_value.get(new_values[net])
            if found is None:
                sys.exit(f"basis_change: input port {net} has no net in the layout")
            nets[net] = found
            return found
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"basis_change: net {net} of the new netlist has no driver")
        name, pin = driver
        if new.is_state(name):
            if name in layout.instances:
                found = layout.instances[name][1].get(pin)
                if found is None:
                    found = PREFIX + net
                    lines.append(f"net {found}")
                    lines.append(f"connect {name} {pin} {found}")
            else:
                found = PREFIX + net
            nets[net] = found
            return found
        result = new_values.get(net)
        if unit_of(name) not in units and result is not None and telling(result) and result in by_value:
            nets[net] = by_value[result]
            return nets[net]
        cell, pins = new.instances[name]
        outputs = library[cell]["outputs"]
        for output, output_net in pins.items():
            if output in outputs:
                nets[output_net] = PREFIX + output_net
        created[name] = cell
        lines.append(f"cell {PREFIX + name} {cell}")
        for output, output_net in pins.items():
            if args.synthesis:
                break
            if output in outputs and new_values.get(output_net) in place_of:
                lines.append(f"near {PREFIX + name} {place_of[new_values[output_net]]}")
                break
        for output, output_net in pins.items():
            if output in outputs:
                lines.append(f"net {PREFIX + output_net}")
                lines.append(f"connect {PREFIX + name} {output} {PREFIX + output_net}")
        for input_pin, input_net in new.input_pins(name).items():
            lines.append(f"connect {PREFIX + name} {input_pin} {build(input_net)}")
        return nets[net]

    sys.setrecursionlimit(100000)
    for name in added:
        cell, pins = new.instances[name]
        if cell not in SCAN_TWINS:
            sys.exit(f"basis_change: new state element {name} is a {cell}, which has no scan twin")
        lines.append(f"flop {name} {cell if args.synthesis else SCAN_TWINS[cell]}")
        output_net = pins["QN"]
        nets[output_net] = PREFIX + output_net
        lines.append(f"net {PREFIX + output_net}")
        lines.append(f"connect {name} QN {PREFIX + output_net}")
    for name in added:
        lines.append(f"connect {name} D {build(new.instances[name][1]['D'])}")
        if args.synthesis:
            lines.append(f"connect {name} CLK {build(new.instances[name][1]['CLK'])}")
            continue
        clock = new_values[new.instances[name][1]["CLK"]]
        lines.append(f"clock {name} {clock_class(clock, layout, layout_values)}")
    for name, pin, net in changed:
        lines.append(f"connect {name} {pin} {build(net)}")
    for port in outputs_changed:
        if args.synthesis:
            lines.append(f"port {port} {build(port)}")
            continue
        driver = layout.driver.get(port)
        if driver is None or not re.match(r"BUF", layout.instances[driver[0]][0]):
            sys.exit(f"basis_change: output port {port} has no port buffer in the layout")
        lines.append(f"connect {driver[0]} A {build(port)}")
    for name in removed:
        lines.append(f"remove {name}")

    with open(args.edits, "w") as stream:
        for name, members in sorted(CLASSES.items()):
            stream.write(f"clock_class {name} " + " ".join(members) + "\n")
        stream.write("\n".join(lines) + "\n")

    counts = defaultdict(lambda: [0, 0, 0, 0])
    for name in added:
        counts[unit_of(name)][0] += 1
    for name in {name for name, _, _ in changed}:
        counts[unit_of(name)][1] += 1
    for name in removed:
        counts[unit_of(name)][2] += 1
    for name in created:
        counts[unit_of(name)][3] += 1
    print(f"{'unit':24s} {'new regs':>8s} {'changed':>8s} {'removed':>8s} {'gates':>8s}")
    for unit, figures in sorted(counts.items()):
        print(f"{unit:24s} {figures[0]:8d} {figures[1]:8d} {figures[2]:8d} {figures[3]:8d}")
    print(f"basis_change: {differing} data pins outside the changed units differ in value")
    print(f"basis_change: {len(added)} registers added, {len({n for n, _, _ in changed})} changed, "
          f"{len(removed)} removed, {len(outputs_changed)} output ports changed, {len(created)} gates to place")


CLASSES = {}


def clock_class(value, layout, layout_values):
    """The class of the layout's flops whose clock pin sees the same clock as a new register."""
    for name, members in CLASSES.items():
        if members and layout_values.get(layout.instances[members[0]][1].get("CLK")) == value:
            return name
    members = sorted(name for name, (cell, pins) in layout.instances.items()
                     if cell.startswith("SDF") and layout_values.get(pins.get("CLK")) == value)
    if not members:
        sys.exit("basis_change: a new register has a clock that no flop of the layout has")
    name = f"class{len(CLASSES)}"
    CLASSES[name] = members
    return name


if __name__ == "__main__":
    main()
