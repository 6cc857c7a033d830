#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

LIMIT_PCT = 35.0

# physical cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise ValueError(f"COMPONENTS states {match.group(1)} components, {len(masters)} were read")
    return masters


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or DEF")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
        is_def = re.search(r"^DESIGN\s", text, re.M) is not None
        masters = def_masters(text) if is_def else verilog_masters(text)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL cannot read {args.design}: {error}")
        return 2

    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    others = {}
    for master in masters:
        if master in keywords or PHYSICAL.match(master):
            continue
        match = CELL.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL no standard cells found in {args.design}")
        return 2
    share = 100.0 * counts["SL"] / total
    macros = ", ".join(f"{count} {name}" for name, count in sorted(others.items())) or "none"
    print(f"slvt_share: {total} standard cells, LVT {counts['L']}, RVT {counts['R']}, "
          f"SLVT {counts['SL']}, other instances: {macros}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict} SLVT {share:.1f}% of standard cells (limit {args.limit:.0f}%) in {args.design}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
