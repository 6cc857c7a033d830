#!/usr/bin/env python3
import csv
import sys

LIMITS = (2.0, 3.0)


def cell(row):
    mark = "**" if float(row["larger_pct"]) > LIMITS[0] else ""
    return f"{mark}{float(row['VDD_pct']):.2f}/{float(row['VSS_pct']):.2f}{mark}"


def short(place):
    name, _, where = place.partition(" (")
    name = name.replace("\\", "")
    if name.startswith("FILLER") or name.startswith("TAP"):
        name = "filler"
    return f"{name} ({where}"


def main():
    if len(sys.argv) != 2:
        print("usage: ir_table.py LANDINGS.csv")
        return 2
    rows = list(csv.DictReader(open(sys.argv[1])))
    if not rows:
        print("ir_table: FAIL no landing in the table")
        return 1
    for orient in ("R0", "MX"):
        grid = {(float(r["ox"]), float(r["oy"])): r for r in rows if r["orient"] == orient and "grid" in r["what"].split("; ")}
        if not grid:
            continue
        xs = sorted({k[0] for k in grid})
        ys = sorted({k[1] for k in grid})
        print(f"{orient}, VDD/VSS drop in percent, in bold above {LIMITS[0]}%:\n")
        print(".. list-table::")
        print("   :header-rows: 1\n")
        print("   * - oy \\\\ ox")
        for x in xs:
            print(f"     - {x:g}")
        for y in ys:
            print(f"   * - {y:g}")
            for x in xs:
                print(f"     - {cell(grid[(x, y)]) if (x, y) in grid else ''}")
        print()
    listed = [r for r in rows if "listed" in r["what"].split("; ")]
    if listed:
        print("Listed landings, VDD/VSS drop in percent, in bold above 2.0%:\n")
        print(".. list-table::")
        print("   :header-rows: 1\n")
        print("   * - ox (um)\n     - oy (um)\n     - R0 VDD/VSS (%)\n     - MX VDD/VSS (%)")
        found = {(float(r["ox"]), float(r["oy"]), r["orient"]): r for r in listed}
        for ox, oy in sorted({(k[0], k[1]) for k in found}):
            print(f"   * - {ox:g}\n     - {oy:g}")
            for orient in ("R0", "MX"):
                print(f"     - {cell(found[(ox, oy, orient)]) if (ox, oy, orient) in found else ''}")
        print()
    rows = [r for r in rows if "listed" not in r["what"].split("; ")]
    edges = [r for r in rows if "grid" not in r["what"].split("; ") and r["what"] not in ("present", "rule")]
    if edges:
        print("Landings where a row or column crosses an edge, the worst of each crossing:\n")
        print(".. list-table::")
        print("   :header-rows: 1\n")
        print("   * - Orientation\n     - Crossing\n     - Landings\n     - Worst (ox, oy)\n     - VDD/VSS (%)\n     - Worst place")
        groups = {}
        for r in edges:
            for what in r["what"].split("; "):
                groups.setdefault((r["orient"], what), []).append(r)
        for (orient, what), mine in sorted(groups.items()):
            worst = max(mine, key=lambda r: float(r["larger_pct"]))
            print(f"   * - {orient}\n     - {what}\n     - {len(mine)}\n     - ({float(worst['ox']):g}, {float(worst['oy']):g})"
                  f"\n     - {cell(worst)}\n     - {worst['larger']}: {short(worst[worst['larger'] + '_place'])}")
        print()
    if not [r for r in rows if r["what"] not in ("present", "rule")]:
        return 0
    print("Worst landings by orientation:\n")
    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Orientation\n     - Landings\n     - Above 2.0%\n     - Above 3.0%\n     - Worst (ox, oy)\n     - VDD/VSS (%)"
          "\n     - Worst place")
    for orient in ("R0", "MX"):
        mine = [r for r in rows if r["orient"] == orient and r["what"] not in ("present", "rule")]
        if not mine:
            continue
        worst = max(mine, key=lambda r: float(r["larger_pct"]))
        above = [sum(float(r["larger_pct"]) > limit for r in mine) for limit in LIMITS]
        print(f"   * - {orient}\n     - {len(mine)}\n     - {above[0]}\n     - {above[1]}\n     - ({float(worst['ox']):g}, "
              f"{float(worst['oy']):g})\n     - {cell(worst)}\n     - {worst['larger']}: {short(worst[worst['larger'] + '_place'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
