import argparse
import itertools
import re
import sys

from basis_change import MASK, Netlist, leaf_values, read_liberty

REPLY = re.compile(r"^u_regbank\.ack_rdata\\?\[(\d+)\\?\]")
TOGGLE = re.compile(r"^u_regbank\.ack_toggle\b")
REPLY_BITS = 16
HELD = re.compile(r"^u_search\.register_request\b")
PULSES = (re.compile(r"^u_regbank\.tap_write\b"), re.compile(r"^u_regbank\.slip_commit\b"))


def stop(message):
    print(f"metal change: STOP {message}")
    sys.exit(1)


def truth_table(library, cell, pin):
    """Input pins in order and the output's value for each of their combinations."""
    expression = library[cell]["outputs"].get(pin)
    if expression is None:
        return None, None
    inputs = sorted(library[cell]["inputs"])
    code = compile(expression, cell, "eval")
    table = []
    for values in itertools.product((0, 1), repeat=len(inputs)):
        scope = dict(zip(inputs, values))
        scope["MASK"] = 1
        table.append(eval(code, {}, scope) & 1)
    return inputs, tuple(table)


def sum_of_products(library, cell, pin):
    """The terms of a positive AND-OR function, each a list of pins, or None for any other function."""
    inputs, table = truth_table(library, cell, pin)
    if inputs is None:
        return None
    text = re.sub(r"[()\s]", "", library[cell]["outputs"][pin])
    if not re.fullmatch(r"\w+(&\w+)*(\|\w+(&\w+)*)*", text):
        return None
    terms = [term.split("&") for term in text.split("|")]
    for values, expected in zip(itertools.product((0, 1), repeat=len(inputs)), table):
        scope = dict(zip(inputs, values))
        if int(any(all(scope[name] for name in term) for term in terms)) != expected:
            return None
    return terms


def kind_of(library, cell, pin):
    """buffer, inverter, and2 or nor2 for those functions of one output, else None."""
    inputs, table = truth_table(library, cell, pin)
    if inputs is None:
        return None
    return {
        (1, (0, 1)): "buffer",
        (1, (1, 0)): "inverter",
        (2, (0, 0, 0, 1)): "and2",
        (2, (1, 0, 0, 0)): "nor2",
    }.get((len(inputs), table))


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.library = netlist.library

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pins(self, name):
        return self.netlist.instances[name][1]

    def gate(self, net):
        """The combinational gate that drives a net, with its output pin."""
        driver = self.netlist.driver.get(net)
        if driver is None or self.netlist.is_state(driver[0]):
            return None, None
        return driver

    def kind(self, net):
        name, pin = self.gate(net)
        return None if name is None else kind_of(self.library, self.cell(name), pin)

    def feedback(self, register):
        """Nets that carry a register's output Q, through buffers and inverters."""
        polarity = {}
        for pin, net in self.netlist.output_pins(register).items():
            polarity[net] = 1 if pin == "QN" else 0
        stack = list(polarity)
        while stack:
            net = stack.pop()
            for load, pin in self.netlist.loads.get(net, []):
                if self.netlist.is_state(load):
                    continue
                for output_pin, output in self.netlist.output_pins(load).items():
                    kind = kind_of(self.library, self.cell(load), output_pin)
                    if kind in ("buffer", "inverter") and output not in polarity:
                        polarity[output] = polarity[net] ^ (kind == "inverter")
                        stack.append(output)
        return {net for net, inverted in polarity.items() if not inverted}


def find_change(design):
    """The reply's select and the toggle's gate, checked against the expected structure."""
    netlist = design.netlist
    replies = {}
    toggles = []
    for name in netlist.instances:
        match = REPLY.match(name)
        if match and netlist.is_state(name):
            replies[int(match.group(1))] = name
        elif TOGGLE.match(name) and netlist.is_state(name):
            toggles.append(name)
    if sorted(replies) != list(range(REPLY_BITS)):
        stop(f"found reply registers for bits {sorted(replies)}, expected 0 to {REPLY_BITS - 1}")
    if len(toggles) != 1:
        stop(f"found {len(toggles)} acknowledge toggle registers, expected 1")
    toggle = toggles[0]

    # each reply bit holds through one term of its D gate: the select and the bit's own Q
    holds = {}
    selects = set()
    for bit, register in sorted(replies.items()):
        data = design.pins(register).get("D")
        gate, output = design.gate(data)
        if gate is None:
            stop(f"{register}: D is not driven by a gate")
        terms = sum_of_products(design.library, design.cell(gate), output)
        if terms is None:
            stop(f"{register}: D gate {gate} ({design.cell(gate)}) is not an AND-OR gate")
        own = design.feedback(register)
        pins = design.pins(gate)
        found = []
        for term in terms:
            others = [pin for pin in term if pins[pin] not in own]
            if len(others) == 1 and len(term) > 1:
                found.append((term, others[0]))
        if len(found) != 1:
            stop(f"{register}: D gate {gate} ({design.cell(gate)}) has {len(found)} terms of the own Q and one select, expected 1")
        term, select_pin = found[0]
        holds[bit] = (register, gate, select_pin, [pin for pin in term if pin != select_pin])
        selects.add(pins[select_pin])
    if len(selects) != 1:
        stop(f"the reply bits hold through {len(selects)} select nets, expected one shared select")
    select = selects.pop()

    # the select is NOR(update, NOT link), beside AND(update, link)
    select_gate, select_output = design.gate(select)
    if select_gate is None or kind_of(design.library, design.cell(select_gate), select_output) != "nor2":
        stop(f"the select {select} is not driven by a two-input NOR")
    select_inputs = design.netlist.input_pins(select_gate)
    solutions = []
    for (update_pin, update), (reset_pin, not_link) in itertools.permutations(select_inputs.items(), 2):
        if design.kind(not_link) != "inverter":
            continue
        link = design.netlist.input_pins(design.gate(not_link)[0])
        link = next(iter(link.values()))
        for load, _ in design.netlist.loads.get(update, []):
            for pin, output in design.netlist.output_pins(load).items():
                if kind_of(design.library, design.cell(load), pin) == "and2" \
                        and set(design.netlist.input_pins(load).values()) == {update, link}:
                    solutions.append((update, not_link, link, output, load))
    if len(solutions) != 1:
        stop(f"the select {select} ({select_gate}): {len(solutions)} matches of NOR(update, NOT link) beside AND(update, link), expected 1")
    update, not_link, link, gated, gated_gate = solutions[0]

    # every load of the select: one hold term of each reply bit and the toggle's gate
    toggle_data = design.pins(toggle).get("D")
    toggle_gate, toggle_output = design.gate(toggle_data)
    expected = {(gate, pin) for _, gate, pin, _ in holds.values()}
    loads = set(design.netlist.loads.get(select, []))
    strangers = sorted(load for load in loads - expected if load[0] != toggle_gate)
    if strangers:
        stop(f"the select {select} has loads outside the reply and the toggle: {strangers}")
    if expected - loads:
        stop(f"the select {select} misses loads {sorted(expected - loads)}")
    toggle_loads = sorted(pin for gate, pin in loads if gate == toggle_gate)
    if len(toggle_loads) != 1:
        stop(f"the toggle's gate {toggle_gate} takes the select on {len(toggle_loads)} pins, expected 1")

    # the toggle: hold term (own Q, select) and update term (gated update, request seen, request seen)
    terms = sum_of_products(design.library, design.cell(toggle_gate), toggle_output) if toggle_gate else None
    if terms is None or len(terms) != 2:
        stop(f"the toggle's D gate {toggle_gate} is not a two-term AND-OR gate")
    pins = design.pins(toggle_gate)
    own = design.feedback(toggle)
    hold = next(term for term in terms if toggle_loads[0] in term)
    update_term = next(term for term in terms if term is not hold)
    if len(hold) != 2 or pins[next(pin for pin in hold if pin != toggle_loads[0])] not in own:
        stop(f"the toggle's gate {toggle_gate}: the select's term {hold} is not (own Q, select)")
    seen = {pins[pin] for pin in update_term} - {gated}
    if len(update_term) != 3 or gated not in {pins[pin] for pin in update_term} or len(seen) != 1:
        stop(f"the toggle's gate {toggle_gate}: term {update_term} is not (gated update, request seen, request seen)")
    toggle_q = pins[next(pin for pin in hold if pin != toggle_loads[0])]
    request_seen = seen.pop()

    return {
        "replies": holds, "toggle": toggle, "select": select, "select_gate": select_gate, "update": update,
        "not_link": not_link, "link": link, "gated": gated, "gated_gate": gated_gate, "toggle_gate": toggle_gate,
        "toggle_hold": hold, "toggle_update": update_term, "toggle_q": toggle_q, "request_seen": request_seen,
    }


def rewiring(design, found):
    """(instance, pin, old net, new net) for each pin that moves."""
    moves = []
    select_pins = design.pins(found["select_gate"])
    for pin in sorted(design.netlist.input_pins(found["select_gate"])):
        moves.append((found["select_gate"], pin, select_pins[pin], found["gated"]))

    # The select is now 1 in reset, so the toggle's three-input term takes (own Q, select, link) and keeps
    # its reset, and the two-input term takes (gated update, request seen).
    toggle_pins = design.pins(found["toggle_gate"])
    wide, narrow = found["toggle_update"], found["toggle_hold"]
    for pin, net in zip(sorted(wide), (found["toggle_q"], found["select"], found["link"])):
        moves.append((found["toggle_gate"], pin, toggle_pins[pin], net))
    for pin, net in zip(sorted(narrow), (found["gated"], found["request_seen"])):
        moves.append((found["toggle_gate"], pin, toggle_pins[pin], net))
    return [move for move in moves if move[2] != move[3]]


def prove(design, found, moves, seed):
    """Random values on every leaf: the reply holds where the link is in reset, all else is unchanged."""
    netlist = design.netlist
    value = leaf_values(seed)
    before = netlist.simulate(value)
    for instance, pin, old, new in moves:
        netlist.instances[instance][1][pin] = new
    after = netlist.simulate(value)
    for instance, pin, old, new in moves:
        netlist.instances[instance][1][pin] = old

    link = before[found["link"]]
    changed = {net for net in before if before[net] != after.get(net)}
    allowed = {found["select"]}
    for bit, (register, gate, _, _) in found["replies"].items():
        data = design.pins(register)["D"]
        own = design.feedback(register)
        q = before[next(iter(sorted(own)))]
        if after[data] != (before[data] & link) | (q & ~link & MASK):
            stop(f"bit {bit}: the rewired D of {register} does not hold the reply through the link reset")
        allowed.add(data)
    if changed - allowed:
        stop(f"the rewiring changes nets outside the reply: {sorted(changed - allowed)[:8]}")
    toggle_data = design.pins(found["toggle"])["D"]
    if after[toggle_data] != before[toggle_data]:
        stop("the rewiring changes the acknowledge toggle's next state")
    return len(changed)


def one_register(netlist, pattern, what):
    found = [name for name in netlist.instances if pattern.match(name) and netlist.is_state(name)]
    if len(found) != 1:
        stop(f"found {len(found)} {what} registers, expected 1")
    return found[0]


def find_abandon(design):
    """The trial's abandon term that reads the write pulses, and the held request's Q."""
    netlist = design.netlist
    held = one_register(netlist, HELD, "register_request")
    pulses = [one_register(netlist, pattern, pattern.pattern.split(".")[1].rstrip("\\b")) for pattern in PULSES]

    # the write: an OR of both pulses' Q, one gate
    pulse_q = [design.feedback(register) for register in pulses]
    writes = []
    for net in pulse_q[0]:
        for load, _ in netlist.loads.get(net, []):
            if netlist.is_state(load):
                continue
            inputs = set(netlist.input_pins(load).values())
            if len(inputs) == 2 and inputs & pulse_q[1]:
                for pin, output in netlist.output_pins(load).items():
                    terms = sum_of_products(design.library, design.cell(load), pin)
                    if terms is not None and all(len(term) == 1 for term in terms) and len(terms) == 2:
                        writes.append((output, load))
    if len(writes) != 1:
        stop(f"found {len(writes)} two-input ORs of tap_write and slip_commit, expected 1")
    write, write_gate = writes[0]

    # its loads: the held request's D gate, ORs, and one AND-OR term of the write with other signals
    held_data = design.pins(held).get("D")
    held_gate = design.gate(held_data)[0]
    terms_found = []
    for load, pin in netlist.loads.get(write, []):
        if netlist.is_state(load) or load == held_gate:
            continue
        for output_pin, output in netlist.output_pins(load).items():
            terms = sum_of_products(design.library, design.cell(load), output_pin)
            if terms is None:
                stop(f"the write {write} enters {load} ({design.cell(load)}), which is no AND-OR gate")
            pins = design.pins(load)
            for term in terms:
                if pin in term and len({pins[other] for other in term}) > 1:
                    terms_found.append((load, output, tuple(term)))
    terms_found = sorted(set(terms_found))
    if len(terms_found) != 1:
        stop(f"the write {write} meets other signals in {len(terms_found)} AND terms outside register_request's D, "
             f"expected 1 (the trial's abandon)")
    gate, output, term = terms_found[0]
    pins = design.pins(gate)
    others = [pin for pin in term if pins[pin] != write]
    if len(others) != 1:
        stop(f"the abandon term {term} of {gate} has {len(others)} pins besides the write, expected 1 (trial mode)")
    held_q = sorted(design.feedback(held))
    if not held_q:
        stop(f"no net carries {held}'s Q")
    return {"held": held, "held_q": held_q[0], "write": write, "write_gate": write_gate, "gate": gate,
            "output": output, "term": term, "mode_pin": others[0]}


def abandon_rewiring(design, found):
    """Every pin of the abandon term on the write moves to the held request's Q."""
    pins = design.pins(found["gate"])
    return [(found["gate"], pin, pins[pin], found["held_q"]) for pin in sorted(found["term"])
            if pins[pin] == found["write"]]


def cone(netlist, start):
    """Nets reached from a net through combinational gates, up to the registers."""
    reached = {start}
    stack = [start]
    while stack:
        net = stack.pop()
        for load, _ in netlist.loads.get(net, []):
            if netlist.is_state(load):
                continue
            for output in netlist.output_pins(load).values():
                if output not in reached:
                    reached.add(output)
                    stack.append(output)
    return reached


def prove_abandon(design, found, moves, seed):
    """Random leaves: nothing changes where the held request equals the write, and elsewhere only the
    abandon's fan-out, up to the registers, changes."""
    netlist = design.netlist
    value = leaf_values(seed)
    before = netlist.simulate(value)
    for instance, pin, old, new in moves:
        netlist.instances[instance][1][pin] = new
    left = [pin for pin in found["term"] if design.pins(found["gate"])[pin] == found["write"]]
    after = netlist.simulate(value)
    for instance, pin, old, new in moves:
        netlist.instances[instance][1][pin] = old
    if left or not moves:
        stop(f"the rewiring leaves pins {left} of the abandon term on the write")
    differ = before[found["write"]] ^ before[found["held_q"]]
    if not differ:
        stop("the random leaves never set the write and the held request apart")
    allowed = cone(netlist, found["output"])
    changed = set()
    for net in before:
        delta = before[net] ^ after.get(net, before[net])
        if delta & ~differ & MASK:
            stop(f"{net} changes where the held request equals the write")
        if delta:
            changed.add(net)
    if changed - allowed:
        stop(f"the rewiring changes nets outside the abandon's fan-out: {sorted(changed - allowed)[:8]}")
    if found["output"] not in changed:
        stop(f"the abandon {found['output']} never changes under random leaves")
    return len(changed)


def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def rewrite(path, moves, out):
    text = open(path).read()
    for instance, pin, old, new in moves:
        head = re.search(r"\s" + re.escape(verilog_name(instance).rstrip()) + r"\s*\(", text)
        if head is None:
            stop(f"{path}: no instance {instance}")
        end = text.index(";", head.end())
        body = text[head.end():end]
        pattern = r"\.\s*" + pin + r"\s*\(\s*" + re.escape(verilog_name(old).rstrip()) + r"\s*\)"
        body, count = re.subn(pattern, lambda match: f".{pin}({verilog_name(new)})", body)
        if count != 1:
            stop(f"{path}: {instance}.{pin} is not on {old}")
        text = text[:head.end()] + body + text[end:]
    open(out, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", help="the netlist with the rewiring made")
    parser.add_argument("--seed", default="metal")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for macro in args.macro:
        library.setdefault(macro, {"inputs": set(), "outputs": {}})["block"] = True
        library[macro]["outputs"] = {pin: None for pin in library[macro]["outputs"]}
    design = Design(Netlist(args.netlist, library))
    found = find_change(design)
    moves = rewiring(design, found)
    changed = prove(design, found, moves, args.seed)
    trial = find_abandon(design)
    trial_moves = abandon_rewiring(design, trial)
    trial_changed = prove_abandon(design, trial, trial_moves, args.seed)

    print(f"metal change: {args.netlist}")
    print(f"metal change: reply bits hold through {found['select']} ({found['select_gate']}, "
          f"{design.cell(found['select_gate'])}) = NOR({found['update']}, {found['not_link']}), "
          f"{found['not_link']} = NOT {found['link']}")
    print(f"metal change: gated update {found['gated']} ({found['gated_gate']}, {design.cell(found['gated_gate'])}) "
          f"= AND({found['update']}, {found['link']})")
    loads = design.netlist.loads[found["select"]]
    print(f"metal change: loads of the select: {len(loads)}, {REPLY_BITS} reply hold terms and the toggle's gate "
          f"{found['toggle_gate']} ({design.cell(found['toggle_gate'])}) pin "
          f"{next(pin for gate, pin in loads if gate == found['toggle_gate'])}")
    print(f"metal change: toggle {found['toggle']}: own Q {found['toggle_q']}, request seen {found['request_seen']}")
    print(f"metal change: the write {trial['write']} ({trial['write_gate']}) = OR(tap_write, slip_commit) enters the "
          f"trial's abandon term {'&'.join(trial['term'])} of {trial['gate']} ({design.cell(trial['gate'])}) "
          f"beside {design.pins(trial['gate'])[trial['mode_pin']]}; register_request's Q is {trial['held_q']}")
    print(f"metal change: abandon: {len(trial_moves)} pins move, {trial_changed} nets change value under random "
          f"leaves, none where register_request equals the write, none outside the abandon's fan-out")
    moves = moves + trial_moves
    with open(args.edits, "w") as stream:
        stream.write("# generated by flow/metal_change.py: instance, pin, net it leaves, net it joins\n")
        for instance, pin, old, new in moves:
            line = f"{instance} {pin} {old} {new}"
            stream.write(line + "\n")
            print(f"metal change: move {design.cell(instance)} {instance} pin {pin} from {old} to {new}")
    print(f"metal change: reply: {len(moves) - len(trial_moves)} pins move, {changed} nets change value under random "
          f"leaves, the toggle's next state and every other net keep theirs")
    if args.out:
        rewrite(args.netlist, moves, args.out)


if __name__ == "__main__":
    main()
