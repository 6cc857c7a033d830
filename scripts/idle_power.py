#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PCT = 15.0
WINDOWS = {"workload": ("window_start_ns", "window_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
POWER = re.compile(r"^cell_power: standard cells (\S+) mW .*parasitics (.*), activity (\S+)$", re.M)


def figures(path):
    return dict(re.findall(r"^FIGURE (\w+) (\S+)$", open(path).read(), re.M))


def passed(log):
    text = open(log).read()
    return "BENCH FAIL" not in text and re.search(r"^BENCH PASS$", text, re.M) is not None


def window(kind, log):
    found = figures(log)
    start, end = WINDOWS[kind]
    if start not in found or end not in found:
        raise ValueError(f"{log} gives no {start} and {end}")
    return int(found[start]), int(found[end])


def cell_power(path):
    matches = POWER.findall(open(path).read())
    if len(matches) != 1:
        raise ValueError(f"{path} holds {len(matches)} cell_power results, expected one")
    return float(matches[0][0]), matches[0][1]


def main():
    parser = argparse.ArgumentParser(description="idle against sustained-workload standard-cell power")
    commands = parser.add_subparsers(dest="command", required=True)
    plusargs = commands.add_parser("window", help="plusargs of a run's power window, from its RTL log")
    plusargs.add_argument("kind", choices=sorted(WINDOWS))
    plusargs.add_argument("log")
    bench = commands.add_parser("bench", help="the netlist run passed, over the window of the RTL run")
    bench.add_argument("kind", choices=sorted(WINDOWS))
    bench.add_argument("rtl_log")
    bench.add_argument("gate_log")
    judge = commands.add_parser("judge", help="ratio of the two powers")
    judge.add_argument("workload", help="cell_power output of the workload window")
    judge.add_argument("idle", help="cell_power output of the idle window")
    judge.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest ratio in percent")
    args = parser.parse_args()

    try:
        if args.command == "window":
            if not passed(args.log):
                print(f"idle_power: FAIL the {args.kind} run on the RTL did not pass ({args.log})", file=sys.stderr)
                return 1
            start, end = window(args.kind, args.log)
            print(f"+from_ns={start} +to_ns={end}")
            return 0

        if args.command == "bench":
            expected = window(args.kind, args.rtl_log)
            seen = window(args.kind, args.gate_log)
            if not passed(args.gate_log):
                print(f"idle_power: FAIL the {args.kind} run on the netlist did not pass ({args.gate_log})")
                return 1
            if seen != expected:
                print(f"idle_power: FAIL the {args.kind} window moved from {expected} ns in RTL to {seen} ns on the netlist")
                return 1
            print(f"idle_power: {args.kind} run passed on the netlist, window {seen[0]} to {seen[1]} ns")
            return 0

        workload, parasitics = cell_power(args.workload)
        idle, idle_parasitics = cell_power(args.idle)
    except (OSError, ValueError) as error:
        print(f"idle_power: FAIL {error}")
        return 2

    if parasitics != idle_parasitics or workload <= 0:
        print(f"idle_power: FAIL the two runs differ in parasitics or the workload shows no power")
        return 2
    ratio = 100.0 * idle / workload
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle_power: idle {idle:.4f} mW, workload {workload:.4f} mW, standard cells only, parasitics {parasitics}")
    print(f"idle_power: {verdict} idle is {ratio:.1f}% of workload power (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
