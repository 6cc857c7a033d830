import collections
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")


def cell_areas():
    areas = {}
    for name in os.listdir(LIB_DIR):
        if "_SS_" not in name and not name.startswith("fakeregfile_64x64"):
            continue
        path = os.path.join(LIB_DIR, name)
        text = (gzip.open if name.endswith(".gz") else open)(path, "rt").read()
        for cell, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?area\s*:\s*([\d.]+)", text, re.S):
            areas.setdefault(cell, float(area))
    return areas


def main(netlist):
    areas = cell_areas()
    count, area = collections.Counter(), collections.Counter()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for cell, name in instance.findall(open(netlist).read()):
        if cell not in areas:
            continue
        name = name.lstrip("\\")
        unit = re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else "ncal (top)"
        count[unit] += 1
        area[unit] += areas[cell]
    print(f"{'unit':<28} {'cells':>7} {'area um2':>10}")
    for unit, cells in count.most_common():
        print(f"{unit:<28} {cells:>7} {area[unit]:>10.1f}")
    print(f"{'total':<28} {sum(count.values()):>7} {sum(area.values()):>10.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
