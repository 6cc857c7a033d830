#!/usr/bin/env python3
"""Checks that a sign-off configuration feeds each rail at the points of the worst landing of a rule.

The table is the one that scripts/ir_sweep.py --rule writes (landings.csv). For each rail the landing
with the largest drop on that rail is taken, and the configuration's power.sources for the rail must
be exactly its points, on M9, in any order.
"""
import csv
import sys
import tomllib

RAILS = ("VDD", "VSS")


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sources.py RULE_LANDINGS.csv CONFIG.toml")
        return 2
    table, config = sys.argv[1:]
    try:
        rows = [r for r in csv.DictReader(open(table)) if "rule" in r["what"].split("; ")]
        sources = tomllib.load(open(config, "rb"))["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ir_sources: FAIL cannot read the rule's table or the configuration's sources: {error!r}")
        return 1
    if not rows:
        print(f"ir_sources: FAIL {table} holds no landing of the rule")
        return 1
    status = 0
    for rail in RAILS:
        worst = max(rows, key=lambda r: float(r[rail + "_pct"]))
        wanted = sorted((round(float(x), 3), round(float(y), 3))
                        for x, y in (p.split(",") for p in worst[rail + "_sources"].split()))
        given = sources.get(rail)
        if given is None or any(len(p) != 3 or p[0] != "M9" for p in given):
            print(f"ir_sources: FAIL {config} gives no M9 points for {rail}")
            status = 1
            continue
        have = sorted((round(float(p[1]), 3), round(float(p[2]), 3)) for p in given)
        where = f"{worst['orient']} ({worst['ox']}, {worst['oy']}), {float(worst[rail + '_pct']):.3f}%"
        if have == wanted:
            print(f"ir_sources: {rail} fed at the worst landing of the rule, {where}, {len(have)} points")
        else:
            print(f"ir_sources: FAIL {rail} of {config} is not fed at the worst landing of the rule, {where}: "
                  f"wanted {wanted}, given {have}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
