#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys
import textwrap

from idle_power import LIMIT_PCT, cell_power
from scan_setup import INSTANCE, PIN, chain_lengths

CHAIN = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops,(?:\s+\d+ (?:leaf clusters|clock leaves),)? first (\S+), last (\S+)$")
DESIGN = re.compile(r"^corner (\w+), parasitics (.*), design (\S+)$", re.M)
CLOCK_TREE = re.compile(r"^clock_tree: (PASS|FAIL) (\w+) (skew|insertion) (\S+) ps \(limit (\d+)\)", re.M)
LANE_SKEW = re.compile(r"^lane_skew: (PASS|FAIL) worst lane difference (\S+) ps \(limit (\d+)\)", re.M)
README = """ncal hand-off views
===================

The files below were built by make handoff from the last layout stage,
{last}.odb and the files written beside it.

ncal.gds                  layout
ncal.lef                  abstract: signal pins, obstructions over every
                          layer in use, and the supply pins VDD and VSS on
                          the M9 straps
ncal.v                    scan-inserted netlist, without fill and tap cells
ncal_SS.spef, ncal_FF.spef
                          parasitics of the routed block
ncal_MODE_CORNER.lib      timing abstracts, func and shift at SS and FF, and
                          func at TT for power
ncal_MODE_CORNER.sdc      constraints of each mode at each corner
scan_chains.txt           scan chains with their clocks, lengths, ports and
                          end-to-end inversion
measured.txt              lane skew, clock skew and insertion and the idle
                          power ratio, from the project's checks of this layout

{extraction}

The port budgets count from the mean clock arrival at the block's registers,
and each is tied to the register nearest that mean by -reference_pin. That
register differs between corners, so each corner has its own SDC. The SDC
files source nothing and hold the input drivers of the block's sign-off.

The timing abstracts were written without input drivers, because the top
times its own. They hold the clock trees as clock tree path arcs, so the top
must propagate its clocks into the block. Their delay and clock tree arcs are
not derated, while their setup and hold arcs already hold the block's derates.
They time the ports as the routed block does when the top derates the cell
delays of the ncal instance by 5% early and late, as the block's constraints
do.

The reset ports take a bound of one core period in the block's constraints,
counted without clock latency. An abstract holds them as setup arcs against
the clocks with the latency inside, which the top can't take out, so a top
times the resets looser than the block does.
"""


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


# Follows each chain from scan_in through buffers, inverters and flops to the scan_out port,
# and counts the inversions on the way. Every scan flop shifts through its inverting output.
# Hold repair puts up to a dozen inverters between two flops, and synthesis may drive a flop's
# functional loads through a clock inverter (CKINVDC) that the chain then passes.
def trace_chains(netlist, chains):
    loads = {}
    for match in INSTANCE.finditer(open(netlist).read()):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name.lstrip("\\"), pin, pins))

    def forward(front):
        return [(pins["Y"], inversions + master.startswith(("INV", "CKINV"))) for net, inversions in front
                for master, name, pin, pins in loads.get(net, [])
                if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A"]

    def next_flop(net):
        front = [(net, 0)]
        for _ in range(32):
            for current, inversions in front:
                for master, name, pin, pins in loads.get(current, []):
                    if pin == "SI":
                        return name, pins["QN"], inversions + 1
            front = forward(front)
        return None, None, 0

    def port_inversions(net, port):
        front = [(net, 0)]
        for _ in range(32):
            for current, inversions in front:
                if current == port:
                    return inversions
            front = forward(front)
        return None

    traced = {}
    for chain in chains:
        flops = []
        inverted = 0
        net = f"scan_in[{chain}]"
        while len(flops) <= 100000:
            name, output, inversions = next_flop(net)
            if name is None:
                break
            flops.append(name)
            inverted += inversions
            net = output
        last = port_inversions(net, f"scan_out[{chain}]")
        if not flops or last is None:
            raise ValueError(f"chain {chain} does not end on scan_out[{chain}] after {len(flops)} flops")
        traced[chain] = flops, (inverted + last) % 2 == 1
    return traced


def chains_table(args):
    rows = {}
    for line in open(args.chains):
        match = CHAIN.match(line.strip())
        if not match:
            raise ValueError(f"unparsed line in {args.chains}: {line.strip()}")
        chain, clock, length, first, last = match.groups()
        rows[int(chain)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    # chains numbered from 0 without gaps
    chain_lengths(args.chains)
    traced = trace_chains(args.netlist, rows)

    lines = [f"{'chain':5s}  {'clock':9s}  {'length':6s}  {'scan_in':11s}  {'scan_out':12s}  {'inverts':7s}  "
             "first flop / last flop"]
    for chain, (clock, length, first, last) in sorted(rows.items()):
        flops, inverted = traced[chain]
        if len(flops) != length or flops[0] != first or flops[-1] != last:
            raise ValueError(f"chain {chain} in the netlist has {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                             f"the chain report {length} from {first} to {last}")
        lines.append(f"{chain:5d}  {clock:9s}  {length:6d}  {f'scan_in[{chain}]':11s}  {f'scan_out[{chain}]':12s}  "
                     f"{'yes' if inverted else 'no':7s}  {first} / {last}")
    return lines


def checked_log(path, design):
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing: run make check-{os.path.basename(path).split('.')[0]}")
    text = open(path).read()
    match = DESIGN.search(text)
    if not match or not same_file(match.group(3), design):
        raise ValueError(f"{path} measured {match.group(3) if match else 'no design'}, not {design}")
    return text


def measured_table(args):
    rows = []
    for corner in ("SS", "FF"):
        text = checked_log(os.path.join(args.checks, f"lane-skew.{corner}.log"), args.design)
        found = LANE_SKEW.findall(text)
        if len(found) != 1:
            raise ValueError(f"lane-skew.{corner}.log gives {len(found)} verdict lines")
        verdict, value, limit = found[0]
        rows.append(("lane skew, worst lane against its clock", corner, value, limit, verdict, f"lane-skew.{corner}.log"))

        text = checked_log(os.path.join(args.checks, f"clock-tree.{corner}.log"), args.design)
        found = {(clock, kind): (verdict, value, limit) for verdict, clock, kind, value, limit in CLOCK_TREE.findall(text)}
        for clock, kind in (("core_clk", "skew"), ("core_clk", "insertion"),
                            ("stg1_fclk", "insertion"), ("stg2_fclk", "insertion")):
            if (clock, kind) not in found:
                raise ValueError(f"clock-tree.{corner}.log gives no {clock} {kind}")
            verdict, value, limit = found[(clock, kind)]
            rows.append((f"{clock} {kind}", corner, value, limit, verdict, f"clock-tree.{corner}.log"))

    powers = {}
    for kind in ("workload", "idle"):
        path = os.path.join(args.checks, "power", f"{kind}.power")
        if not os.path.exists(path):
            raise ValueError(f"{path} is missing: run make check-idle-power")
        power, parasitics = cell_power(path)
        if not parasitics.startswith("extracted (") or not same_file(parasitics[11:-1], args.spef):
            raise ValueError(f"{path} was measured with parasitics {parasitics}, not {args.spef}")
        powers[kind] = power
    ratio = 100.0 * powers["idle"] / powers["workload"]
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    rows.append((f"idle power, % of workload ({powers['idle']:.3f} / {powers['workload']:.3f} mW)", "TT",
                 f"{ratio:.1f}", f"{LIMIT_PCT:.0f}", verdict, "power/idle.power, power/workload.power"))

    lines = [f"{'figure':52s}  {'corner':6s}  {'value':>7s}  {'limit':>5s}  verdict  log under checks/"]
    for name, corner, value, limit, verdict, log in rows:
        lines.append(f"{name:52s}  {corner:6s}  {value:>7s}  {limit:>5s}  {verdict:7s}  {log}")
    lines.append("Times are in ps. Clock figures are late rising arrivals at the register clock pins.")
    return lines


def readme(args):
    same = os.path.realpath(args.spef_ss) == os.path.realpath(args.spef_ff) or filecmp.cmp(args.spef_ss, args.spef_ff, False)
    extraction = ("ncal_SS.spef and ncal_FF.spef hold the same extraction, because the kit's extraction rules have one "
                  "corner." if same else "ncal_SS.spef and ncal_FF.spef come from extractions of their own corners.")
    return README.format(last=args.last, extraction=textwrap.fill(extraction, 78)).splitlines()


def main():
    parser = argparse.ArgumentParser(description="tables of the hand-off folder")
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains", help="scan chain table, checked against the netlist")
    chains.add_argument("netlist")
    chains.add_argument("chains", help="chain report of the layout flow")
    measured = commands.add_parser("measured", help="figures from the project's checks of the last layout")
    measured.add_argument("checks", help="folder of the checks' logs")
    measured.add_argument("design", help="DEF that the timing checks must have read")
    measured.add_argument("spef", help="parasitics that the power check must have read")
    notes = commands.add_parser("readme", help="notes on the folder")
    notes.add_argument("last", help="files of the last layout stage, without their suffix")
    notes.add_argument("spef_ss")
    notes.add_argument("spef_ff")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    try:
        lines = {"chains": chains_table, "measured": measured_table, "readme": readme}[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff_tables: FAIL {error}")
        return 2
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
