import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from basis_change import Netlist, read_liberty  # noqa: E402

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def verilog_name(name, ports):
    if name in ports or PLAIN.fullmatch(name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def connection(pins, ports):
    """Pin connections in the netlist's form, bus pins as concatenations from the top bit."""
    buses = {}
    scalars = []
    for pin, net in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            scalars.append((pin, net))
    parts = [f".{pin}({verilog_name(net, ports)})" for pin, net in scalars]
    for pin, bits in buses.items():
        if sorted(bits) != list(range(len(bits))):
            sys.exit(f"basis_synth: bus pin {pin} has gaps")
        nets = ", ".join(verilog_name(bits[bit], ports) for bit in sorted(bits, reverse=True))
        parts.append(f".{pin}({{ {nets} }})")
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.0's synthesis")
    parser.add_argument("--edits", required=True, help="edits of basis_change.py --synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--old-unit", default=None,
                        help="for the failure check: this unit's registers keep release 1.0's fan-in, and no register goes")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for macro in args.macro:
        library.setdefault(macro, {"inputs": set(), "outputs": {}})["block"] = True
    netlist = Netlist(args.start, library)
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}
    ports = netlist.ports
    text = open(args.start).read()
    head = text[:text.index("\n  wire ")]
    wires = set(re.findall(r"^  wire (\S+|\\\S+ );", text, flags=re.M))
    wires = {net.rstrip() for net in wires}
    wires = {net[1:].replace("[", "\\[").replace("]", "\\]") if net.startswith("\\") else net for net in wires}
    known = set(wires) | set(ports)

    # the edits
    order = list(instances)
    assigns = {}
    counts = {"cell": 0, "flop": 0, "connect": 0, "remove": 0, "port": 0}
    for number, line in enumerate(open(args.edits), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("cell", "flop"):
            if fields[1] in instances:
                sys.exit(f"basis_synth: line {number}: {fields[1]} exists")
            instances[fields[1]] = (fields[2], {})
            order.append(fields[1])
        elif kind == "net":
            known.add(fields[1])
            wires.add(fields[1])
        elif kind == "connect":
            name, pin, net = fields[1:4]
            if name not in instances or net not in known:
                sys.exit(f"basis_synth: line {number}: no instance {name} or net {net}")
            if args.old_unit and name.startswith(args.old_unit + ".") and name in netlist.instances:
                continue
            instances[name][1][pin] = net
        elif kind == "remove":
            if args.old_unit:
                continue
            if instances.pop(fields[1], None) is None:
                sys.exit(f"basis_synth: line {number}: no instance {fields[1]}")
        elif kind == "port":
            port, net = fields[1:3]
            if ports.get(port) != "output" or net not in known:
                sys.exit(f"basis_synth: line {number}: no output port {port} or net {net}")
            if net == port:
                continue
            # the old logic keeps its internal loads on a net of its own
            held = "basis_held_" + port
            wires.add(held)
            known.add(held)
            for cell, pins in instances.values():
                for pin, other in pins.items():
                    if other == port:
                        pins[pin] = held
            # an assign drives the port because a synthesis has no port buffer to take the new net
            assigns[port] = net
        elif kind in ("near", "clock", "clock_class"):
            sys.exit(f"basis_synth: line {number}: '{kind}' belongs to edits for a layout, not a synthesis")
        else:
            sys.exit(f"basis_synth: line {number}: unknown edit '{kind}'")
        if kind in counts:
            counts[kind] += 1

    # dead logic, swept as the import stage sweeps it
    def outputs_of(cell):
        return library.get(cell, {}).get("outputs", {})

    def is_kept(cell):
        return library.get(cell, {}).get("block", False) or re.match(r"(DFF|SDF)", cell) is not None

    loads = {}
    for name, (cell, pins) in instances.items():
        outputs = outputs_of(cell)
        for pin, net in pins.items():
            if re.sub(r"\[\d+\]$", "", pin) not in outputs:
                loads[net] = loads.get(net, 0) + 1
    for port, direction in ports.items():
        if direction == "output" and port not in assigns:
            loads[port] = loads.get(port, 0) + 1
    for net in assigns.values():
        loads[net] = loads.get(net, 0) + 1

    def is_dead(name):
        cell, pins = instances[name]
        if is_kept(cell) or not outputs_of(cell):
            return False
        return all(loads.get(pins.get(pin), 0) == 0 for pin in outputs_of(cell))

    driver = {}
    for name, (cell, pins) in instances.items():
        outputs = outputs_of(cell)
        for pin, net in pins.items():
            if re.sub(r"\[\d+\]$", "", pin) in outputs:
                driver[net] = name

    swept = 0
    queue = list(instances)
    while queue:
        following = []
        for name in queue:
            if name not in instances or not is_dead(name):
                continue
            cell, pins = instances.pop(name)
            swept += 1
            outputs = outputs_of(cell)
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs:
                    continue
                loads[net] -= 1
                if net in driver:
                    following.append(driver[net])
        queue = following
    used = set()
    for cell, pins in instances.values():
        used.update(pins.values())
    used.update(assigns.values())

    with open(args.out, "w") as stream:
        stream.write(f"/* generated by flow/basis_synth.py from {args.start} and {args.edits} */\n")
        stream.write(head.split("\n", 1)[1] if head.startswith("/*") else head)
        stream.write("\n")
        for net in sorted(wires & used):
            stream.write(f"  wire {verilog_name(net, ports)};\n")
        for port, net in sorted(assigns.items()):
            stream.write(f"  assign {verilog_name(port, ports)} = {verilog_name(net, ports)};\n")
        for name in order:
            if name not in instances:
                continue
            cell, pins = instances[name]
            stream.write(f"  {cell} {verilog_name(name, ports)} (\n    ")
            stream.write(",\n    ".join(connection(pins, ports)))
            stream.write("\n  );\n")
        stream.write("endmodule\n")

    print(f"basis_synth: {counts['cell']} gates and {counts['flop']} registers added, {counts['remove']} "
          f"registers removed, {counts['connect']} pins connected, {counts['port']} output ports reassigned, "
          f"{swept} dead cells swept, {len(instances)} cells written")


if __name__ == "__main__":
    main()
