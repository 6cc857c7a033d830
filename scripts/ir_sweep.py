#!/usr/bin/env python3
import argparse
import csv
import hashlib
import math
import os
import re
import subprocess
import sys
import tempfile

PITCH = 50.0
SHIFT = {"VDD": 0.0, "VSS": 25.0}
EPS = 0.01
SOURCE_HALF = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]


class Fail(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Fail(f"{path} has no UNITS or DIEAREA")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    if (x0, y0) != (0, 0):
        raise Fail(f"{path}: the die does not start at the origin")
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise Fail(f"{path} has no SPECIALNETS")
    straps = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0]
        if name not in SHIFT:
            continue
        found = []
        for width, x_a, y_a, x_b, y_b in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x_b = x_a if x_b == "*" else x_b
            y_b = y_a if y_b == "*" else y_b
            if x_a != x_b:
                continue
            low, high = sorted((int(y_a), int(y_b)))
            found.append((int(x_a) / dbu, low / dbu, high / dbu))
        straps[name] = found
    components = set(re.findall(r"^\s*- (\S+) \S+ ", text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")], re.M))
    macros = set(re.findall(r"^\s*- (\S+) fakeregfile_64x64 ", text, re.M))
    for rail in SHIFT:
        if not straps.get(rail):
            raise Fail(f"{path}: rail {rail} has no upright M9 strap")
    return {"dbu": dbu, "width": x1 / dbu, "height": y1 / dbu, "straps": straps,
            "components": {c.replace("\\", "") for c in components}, "macros": {m.replace("\\", "") for m in macros}}


def kit_ohms(setrc, tech_lef):
    """Ohms a square for each metal and ohms a cut for each via."""
    try:
        rc = open(setrc).read()
        lef = open(tech_lef).read()
    except OSError as error:
        raise Fail(f"cannot read the kit's resistances: {error}")
    per_um = {m.group(1): float(m.group(2)) * 1e3
              for m in re.finditer(r"set_layer_rc -layer (\S+) -resistance (\S+)", rc)}
    per_cut = {m.group(1): float(m.group(2)) * 1e3
               for m in re.finditer(r"set_layer_rc -via (\S+) -resistance (\S+)", rc)}
    width = {}
    for m in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef, re.M | re.S):
        found = re.search(r"^\s*WIDTH ([\d.]+) ;", m.group(2), re.M)
        if found:
            width[m.group(1)] = float(found.group(1))
    ohms = {"V0": 0.0}

    # layers that the RC file leaves out take the value of the highest layer it gives, as the sign-off
    # check does
    last = None
    for layer in LAYERS:
        if layer in per_um:
            if layer not in width:
                raise Fail(f"the technology LEF gives no width for {layer}")
            last = per_um[layer] * width[layer]
        if last is None:
            raise Fail(f"the platform's RC file gives no resistance for {layer} or below")
        ohms[layer] = round(last, 3)
    last = None
    for via in VIAS:
        if via in per_cut:
            last = per_cut[via]
        if last is None:
            raise Fail(f"the platform's RC file gives no resistance for {via} or below")
        ohms[via] = round(last, 3)
    ohms["Pad"] = ohms["M9"]
    return ohms


def read_power(path, design, macro_w):
    watts = {}
    try:
        with open(path) as table:
            rows = csv.reader(table, delimiter="\t")
            header = next(rows, None)
            if header != ["instance", "cell", "total_w"]:
                raise Fail(f"{path}: unexpected header {header}")
            for row in rows:
                if len(row) != 3:
                    raise Fail(f"{path}: unparsed line {row}")
                watts[row[0]] = (row[1], float(row[2]))
    except OSError as error:
        raise Fail(f"cannot read {path}: {error}")
    missing = design["components"] - set(watts)
    if missing:
        raise Fail(f"{path} has no power for {len(missing)} instances of the layout, such as {sorted(missing)[0]}")
    extra = set(watts) - design["components"]
    if extra:
        raise Fail(f"{path} names {len(extra)} instances that the layout lacks, such as {sorted(extra)[0]}")
    for macro in design["macros"]:
        cell, power = watts[macro]
        watts[macro] = (cell, power + macro_w)
    return watts


def snap(x, centres):
    return min(centres, key=lambda c: (abs(c - x), c))


# a landing (ox, oy) is the offset of the VDD bump grid from the copy's lower left corner, modulo the
# pitch. an MX copy sees the rows mirrored about the die height.
def rail_points(design, rail, orient, ox, oy):
    straps = design["straps"][rail]
    centres = sorted({s[0] for s in straps})
    low = max(s[1] for s in straps)
    high = min(s[2] for s in straps)
    a = ox + SHIFT[rail]
    b = oy + SHIFT[rail]
    columns = [a + PITCH * i for i in range(-3, 8)]
    columns = [x for x in columns if -1e-9 <= x <= design["width"] + 1e-9]
    rows = [b + PITCH * j for j in range(-3, 6)]
    if orient == "MX":
        rows = [design["height"] - y for y in rows]
    rows = [y for y in rows if low - 1e-9 <= y <= high + 1e-9]
    return tuple(sorted({(round(snap(x, centres), 3), round(y, 3)) for x in columns for y in rows}))


def grid(step):
    count = int(round(PITCH / step))
    if abs(count * step - PITCH) > 1e-9:
        raise Fail(f"a step of {step} um does not divide {PITCH} um")
    return [round(i * step, 3) for i in range(count)]


def norm(value):
    value = round(value % PITCH, 3)
    return 0.0 if value >= PITCH else value


def edge_landings(design, orient, step):
    """Landings at which a row or column of either rail crosses an edge of the straps or the die."""
    found = []
    values = grid(step)
    for rail in SHIFT:
        straps = design["straps"][rail]
        low = max(s[1] for s in straps)
        high = min(s[2] for s in straps)
        for edge, outward, what in ((0.0, -1, "west die edge"), (design["width"], 1, "east die edge")):
            for side, at in (("on", edge), ("off", edge + outward * EPS)):
                ox = norm(at - SHIFT[rail])
                for oy in values:
                    found.append((orient, ox, oy, f"{rail} column {side} the {what} (x = {at:.3f})"))
        for edge, outward, what in ((low, -1, "south strap end"), (high, 1, "north strap end")):
            for side, at in (("on", edge), ("off", edge + outward * EPS)):
                if orient == "R0":
                    oy = norm(at - SHIFT[rail])
                else:
                    oy = norm(design["height"] - at - SHIFT[rail])
                for ox in values:
                    found.append((orient, ox, oy, f"{rail} row {side} the {what} (y = {at:.3f})"))
    return found


def rule_landings(design, offsets, tolerance, rows):
    """Landings within the placement step of the stated offset of each orientation: one for each distinct
    point set in x, against ROWS values of y across the band."""
    if rows < 2:
        raise Fail(f"--rows {rows}: the band needs at least its two ends")
    tx, ty = tolerance
    found = []
    for orient in ("R0", "MX"):
        ox0, oy0 = offsets[orient]
        xs = [ox0 - tx + 2 * tx * i / 36 for i in range(37)]
        # Rows are not moved onto straps, so the drop changes with every y: ROWS - 1 steps across the band.
        ys = [oy0 - ty + 2 * ty * i / (rows - 1) for i in range(rows)]
        seen = set()
        for ox in xs:
            for oy in ys:
                key = tuple(rail_points(design, rail, orient, ox, oy) for rail in SHIFT)
                if key in seen:
                    continue
                seen.add(key)
                found.append((orient, round(ox, 4), round(oy, 4), "rule"))
    return found


def present_landing(design):
    """The offset at which the points of the release configurations lie (VDD points at 25 + 50k um)."""
    return ("R0", 25.0, 25.0, "present")


def solve(jobs, design, args, ohms, power_path):
    """jobs: {key: (rail, points)}; returns {key: (drop_v, instance, terminal, x, y, total_w)}."""
    keys = sorted(jobs)
    workers = max(1, min(args.workers, len(keys)))
    folder = tempfile.mkdtemp(prefix="ir_sweep.", dir=args.out)
    processes = []
    dbu = design["dbu"]
    for worker in range(workers):
        mine = keys[worker::workers]
        job_path = os.path.join(folder, f"jobs.{worker}")
        with open(job_path, "w") as job_file:
            for key in mine:
                rail, points = jobs[key]
                boxes = []
                for x, y in points:
                    boxes += ["M9", round((x - SOURCE_HALF) * dbu), round((y - SOURCE_HALF) * dbu),
                              round((x + SOURCE_HALF) * dbu), round((y + SOURCE_HALF) * dbu)]
                job_file.write(" ".join(str(v) for v in [key, rail] + boxes) + "\n")
        env = dict(os.environ, IR_DEF=os.path.abspath(args.defn), IR_POWER=os.path.abspath(power_path),
                   IR_OHMS=" ".join(f"{k} {v}" for k, v in ohms.items()), IR_VOLTS=str(args.volts),
                   IR_JOBS=os.path.abspath(job_path), IR_RESULTS=os.path.abspath(job_path + ".results"))
        log = open(job_path + ".log", "w")
        processes.append((subprocess.Popen(args.engine.split() + [os.path.abspath(args.tcl)], cwd=folder, env=env,
                                           stdout=log, stderr=subprocess.STDOUT), job_path, log))
    results = {}
    failed = []
    for process, job_path, log in processes:
        process.wait()
        log.close()
        if process.returncode != 0 or "ir_landing: DONE" not in open(job_path + ".log").read():
            failed.append(job_path + ".log")
            continue
        for line in open(job_path + ".results"):
            parts = line.split()
            if len(parts) != 9 or parts[0] != "RESULT":
                raise Fail(f"{job_path}.results: unparsed line {line.strip()}")
            results[parts[1]] = (float(parts[3]), parts[4], parts[5], float(parts[6]), float(parts[7]), float(parts[8]))
    if failed:
        tails = "; ".join(open(f).read().strip().splitlines()[-1] if open(f).read().strip() else f for f in failed)
        raise Fail(f"{len(failed)} analysis sessions failed: {tails}")
    missing = set(keys) - set(results)
    if missing:
        raise Fail(f"{len(missing)} analyses gave no result")
    return results


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the block over the landings of the bump grid.")
    parser.add_argument("--def", dest="defn", required=True, help="routed DEF of the block")
    parser.add_argument("--power", required=True, help="instance power table (scripts/cell_power.tcl)")
    parser.add_argument("--setrc", required=True, help="the platform's RC file")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--macro-mw", type=float, default=2.5, help="added to each macro, mW")
    parser.add_argument("--volts", type=float, default=0.70, help="typical supply")
    parser.add_argument("--step", type=float, default=5.0, help="sweep step, um")
    parser.add_argument("--rule", type=float, nargs=2, metavar=("OX", "OY"), help="landing rule's offset, um")
    parser.add_argument("--tolerance", type=float, nargs=2, default=(0.054, 0.27), metavar=("TX", "TY"),
                        help="the chip's placement step, um")
    parser.add_argument("--rule-mx", type=float, nargs=2, metavar=("OX", "OY"),
                        help="the rule's offset for MX copies, if it differs from R0's")
    parser.add_argument("--limit", type=float, help="fail if a landing of the rule reads above this share, %%")
    parser.add_argument("--rows", type=int, default=11, help="values of y across the rule's band")
    parser.add_argument("--landing", nargs=3, action="append", default=[], metavar=("ORIENT", "OX", "OY"),
                        help="a further landing to judge, R0 or MX")
    parser.add_argument("--no-sweep", action="store_true", help="only the present landing and the rule")
    parser.add_argument("--ohms", nargs="*", default=[], metavar="LAYER=OHMS",
                        help="replaces the kit's resistance of a layer or via, for a split of the drop by layer group")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--engine", default="openroad -no_splash -no_init -threads 1 -exit")
    parser.add_argument("--tcl", default="scripts/ir_landing.tcl")
    parser.add_argument("--out", required=True, help="folder of the tables")
    if "--convert" in sys.argv:
        return convert(*sys.argv[sys.argv.index("--convert") + 1:][:2])
    args = parser.parse_args()
    try:
        os.makedirs(args.out, exist_ok=True)
        design = read_def(args.defn)
        ohms = kit_ohms(args.setrc, args.tech_lef)
        for item in args.ohms:
            layer, _, value = item.partition("=")
            if layer not in ohms or not value:
                raise Fail(f"--ohms {item}: no such layer, or no value")
            ohms[layer] = float(value)
        if args.ohms:
            print(f"ir_sweep: resistances replaced: {' '.join(args.ohms)}")
        watts = read_power(args.power, design, args.macro_mw * 1e-3)
        power_path = os.path.join(args.out, "instances.tsv")
        with open(power_path, "w") as table:
            table.write("instance\tcell\ttotal_w\n")
            for name in sorted(watts):
                table.write(f"{name}\t{watts[name][0]}\t{watts[name][1]!r}\n")
        total_w = sum(w for _, w in watts.values())

        landings = [present_landing(design)]
        if not args.no_sweep:
            for orient in ("R0", "MX"):
                landings += [(orient, ox, oy, "grid") for ox in grid(args.step) for oy in grid(args.step)]
                landings += edge_landings(design, orient, args.step)
        if args.rule:
            offsets = {"R0": tuple(args.rule), "MX": tuple(args.rule_mx or args.rule)}
            landings += rule_landings(design, offsets, args.tolerance, args.rows)
        for orient, ox, oy in args.landing:
            if orient not in ("R0", "MX"):
                raise Fail(f"--landing {orient} {ox} {oy}: the orientation is R0 or MX")
            landings.append((orient, round(float(ox), 4), round(float(oy), 4), "listed"))
        unique = {}
        for orient, ox, oy, what in landings:
            key = (orient, ox, oy)
            unique.setdefault(key, []).append(what)
        jobs = {}
        table = []
        for (orient, ox, oy), what in unique.items():
            row = {"orient": orient, "ox": ox, "oy": oy, "what": "; ".join(sorted(set(what)))}
            for rail in SHIFT:
                points = rail_points(design, rail, orient, ox, oy)
                if not points:
                    raise Fail(f"{orient} ({ox}, {oy}): rail {rail} has no point")
                key = f"{rail}_{hashlib.sha1(repr(points).encode()).hexdigest()[:12]}_{len(points)}"
                jobs[key] = (rail, points)
                row[rail] = key
                row[rail + "_points"] = len(points)
            table.append(row)
        print(f"ir_sweep: {len(unique)} landings, {len(jobs)} analyses, {args.workers} sessions, "
              f"{total_w * 1e3:.2f} mW with {args.macro_mw} mW a macro", flush=True)
        results = solve(jobs, design, args, ohms, power_path)
        for key, result in results.items():
            if abs(result[5] - total_w) > 1e-6 * max(total_w, 1e-9) + 1e-9:
                raise Fail(f"analysis {key} took {result[5] * 1e3:.4f} mW, the table gives {total_w * 1e3:.4f}")

        out_rows = []
        for row in table:
            line = {k: row[k] for k in ("orient", "ox", "oy", "what")}
            for rail in SHIFT:
                drop, inst, term, x, y, _ = results[row[rail]]
                line[rail + "_points"] = row[rail + "_points"]
                line[rail + "_mv"] = round(drop * 1e3, 3)
                line[rail + "_pct"] = round(drop / args.volts * 100, 3)
                line[rail + "_place"] = f"{inst} ({x:.2f}, {y:.2f})"
                line[rail + "_sources"] = " ".join(f"{px:.3f},{py:.3f}" for px, py in jobs[row[rail]][1])
            larger = max(SHIFT, key=lambda r: line[r + "_pct"])
            line["larger"] = larger
            line["larger_pct"] = line[larger + "_pct"]
            out_rows.append(line)
        fields = ["orient", "ox", "oy", "what", "VDD_points", "VDD_mv", "VDD_pct", "VDD_place", "VSS_points", "VSS_mv",
                  "VSS_pct", "VSS_place", "larger", "larger_pct", "VDD_sources", "VSS_sources"]
        out_rows.sort(key=lambda r: (r["orient"], r["ox"], r["oy"]))
        with open(os.path.join(args.out, "landings.csv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields)
            writer.writeheader()
            writer.writerows(out_rows)
        summary(out_rows, args)
        if args.limit is not None:
            rule = [r for r in out_rows if "rule" in r["what"].split("; ")]
            if not rule:
                raise Fail("--limit needs the landings of a rule")
            for rail in SHIFT:
                worst = max(rule, key=lambda r: r[rail + "_pct"])
                if worst[rail + "_pct"] > args.limit:
                    raise Fail(f"rule: {rail} reads {worst[rail + '_pct']:.3f}% at {worst['orient']} "
                               f"({worst['ox']}, {worst['oy']}), above the share of {args.limit}%")
            print(f"ir_sweep: rule: both rails at most {args.limit}% at every landing of the rule")
    except Fail as error:
        print(f"ir_sweep: FAIL {error}")
        return 1
    return 0


def convert(source=None, target=None):
    """The sign-off power check's instance table (instance, cell, internal, switching, leakage, total in
    watts) as the sweep's table (instance, cell, total_w)."""
    if not source or not target:
        print("ir_sweep: FAIL --convert needs the sign-off table and the output path")
        return 1
    try:
        with open(source) as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        print(f"ir_sweep: FAIL cannot read {source}: {error}")
        return 1
    if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        print(f"ir_sweep: FAIL {source}: unexpected header {rows[0] if rows else None}")
        return 1
    with open(target, "w") as out:
        out.write("instance\tcell\ttotal_w\n")
        for row in rows[1:]:
            if len(row) != 6:
                print(f"ir_sweep: FAIL {source}: unparsed line {row}")
                return 1
            out.write(f"{row[0]}\t{row[1]}\t{row[5]}\n")
    print(f"ir_sweep: {len(rows) - 1} instances converted, {sum(float(r[5]) for r in rows[1:]) * 1e3:.2f} mW")
    return 0


def summary(rows, args):
    present = [r for r in rows if "present" in r["what"]]
    for r in present:
        print(f"ir_sweep: present landing R0 ({r['ox']}, {r['oy']}): VDD {r['VDD_pct']:.3f}% ({r['VDD_mv']:.2f} mV), "
              f"VSS {r['VSS_pct']:.3f}% ({r['VSS_mv']:.2f} mV)")
    swept = [r for r in rows if set(r["what"].split("; ")) - {"rule", "present", "listed"}]
    for orient in ("R0", "MX"):
        mine = [r for r in swept if r["orient"] == orient]
        if not mine:
            continue
        worst = max(mine, key=lambda r: r["larger_pct"])
        above2 = sum(r["larger_pct"] > 2.0 for r in mine)
        above3 = sum(r["larger_pct"] > 3.0 for r in mine)
        print(f"ir_sweep: {orient}: {len(mine)} landings, {above2} above 2.0%, {above3} above 3.0%, worst "
              f"({worst['ox']}, {worst['oy']}) {worst['larger']} {worst['larger_pct']:.3f}% at {worst[worst['larger'] + '_place']}")
    for r in rows:
        if "listed" in r["what"].split("; "):
            print(f"ir_sweep: listed {r['orient']} ({r['ox']}, {r['oy']}): VDD {r['VDD_pct']:.3f}%, VSS {r['VSS_pct']:.3f}%")
    rule = [r for r in rows if "rule" in r["what"]]
    if rule:
        for rail in SHIFT:
            worst = max(rule, key=lambda r: r[rail + "_pct"])
            mx = f", MX ({args.rule_mx[0]}, {args.rule_mx[1]})" if args.rule_mx else ""
            print(f"ir_sweep: rule ({args.rule[0]}, {args.rule[1]}){mx} +- ({args.tolerance[0]}, {args.tolerance[1]}): "
                  f"{len(rule)} landings, worst {rail} {worst[rail + '_pct']:.3f}% ({worst[rail + '_mv']:.2f} mV) at "
                  f"{worst['orient']} ({worst['ox']}, {worst['oy']}), points {worst[rail + '_sources']}")


if __name__ == "__main__":
    sys.exit(main())
