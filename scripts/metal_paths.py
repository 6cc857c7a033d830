import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^metal_paths: (\w+) (\w+) (\S+) setup (\S+) hold (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="logs of scripts/metal_paths.tcl named RELEASE.MODE.CORNER.log")
    args = parser.parse_args()

    slacks = {}
    points = []
    for release in ("1.0", "1.4"):
        for log in sorted(Path(args.folder).glob(f"{release}.*.log")):
            lines = [LINE.match(line.strip()) for line in open(log) if line.startswith("metal_paths:")]
            if not lines or not all(lines):
                sys.exit(f"metal_paths: FAIL {log} holds no result or a line that cannot be read")
            for match in lines:
                mode, corner, point, setup, hold = match.groups()
                slacks[(release, mode, corner, point)] = (setup, hold)
                if point not in points:
                    points.append(point)
    cases = sorted({key[1:3] for key in slacks})
    if not cases:
        sys.exit(f"metal_paths: FAIL no logs in {args.folder}")
    print(f"{'mode':6s} {'corner':6s} {'through':20s} {'setup 1.0':>10s} {'setup 1.4':>10s} {'hold 1.0':>10s} {'hold 1.4':>10s}")
    for mode, corner in cases:
        for point in points:
            before = slacks.get(("1.0", mode, corner, point))
            after = slacks.get(("1.4", mode, corner, point))
            if before is None or after is None:
                sys.exit(f"metal_paths: FAIL {point} is missing in {mode} {corner}")
            print(f"{mode:6s} {corner:6s} {point:20s} {before[0]:>10s} {after[0]:>10s} {before[1]:>10s} {after[1]:>10s}")


if __name__ == "__main__":
    main()
