#!/usr/bin/env python3
import csv
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")


def copy(config, source, out):
    """CONFIG's text with its supply points taken from SOURCE, for a run that must fail the goal."""
    text = open(config).read()
    points = [line for line in open(source).read().splitlines() if re.match(r"sources\.(VDD|VSS) = ", line)]
    if len(points) != 2 or len(re.findall(r"^sources\.(VDD|VSS) = .*$", text, re.M)) != 2:
        print(f"ir_sources: FAIL {config} or {source} does not give both rails' points on one line each")
        return 1
    for line in points:
        rail = line.split(".")[1].split()[0]
        text = re.sub(rf"^sources\.{rail} = .*$", lambda _: line, text, flags=re.M)
    with open(out, "w") as stream:
        stream.write(f"# written by scripts/ir_sources.py: {config} with the supply points of {source}\n" + text)
    print(f"ir_sources: {out} feeds the points of {source}")
    return 0


def goal(report):
    """The goal on ir_drop_pct must have failed in the run's report."""
    try:
        items = json.load(open(report))["checks"]["goals"]["items"]
    except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
        print(f"ir_sources: FAIL no goals check in {report}: {error!r}")
        return 1
    found = [item for item in items if item.get("name") == "ir_drop_pct"]
    if len(found) != 1 or found[0].get("status") != "fail":
        print(f"ir_sources: FAIL the goal on ir_drop_pct did not fail: {found}")
        return 1
    print(f"ir_sources: the goal on ir_drop_pct fails as it must: {found[0].get('text')}")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--copy":
        return copy(*sys.argv[2:])
    if len(sys.argv) == 3 and sys.argv[1] == "--goal":
        return goal(sys.argv[2])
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
