#!/usr/bin/env python3
import argparse
import re
import sys


def figures(path, prefix):
    pattern = re.compile(rf"^{prefix}: (.*\S)\s+(-?\d+\.\d+)$")
    found = {}
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            key = " ".join(match.group(1).split())
            if key in found:
                raise ValueError(f"{path} gives {key} twice")
            found[key] = float(match.group(2))
    if not found:
        raise ValueError(f"{path} holds no slack figures")
    return found


def main():
    parser = argparse.ArgumentParser(description="slack figures of two timing runs, side by side")
    parser.add_argument("reference", help="log of the run held as right")
    parser.add_argument("other", help="log of the run compared with it")
    parser.add_argument("--prefix", required=True, help="word before the colon on each figure line")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--label", default="slack_compare", help="name that the verdict line starts with")
    parser.add_argument("--skip", action="append", default=[], metavar="NAME",
                        help="first word of figures that are printed but not held to the tolerance")
    args = parser.parse_args()

    try:
        reference = figures(args.reference, args.prefix)
        other = figures(args.other, args.prefix)
    except (OSError, ValueError) as error:
        print(f"{args.label}: FAIL {error}")
        return 2

    missing = sorted(set(reference) ^ set(other))
    for key in missing:
        where = args.other if key in reference else args.reference
        print(f"{args.label}: FAIL {key} is missing from {where}")

    worst = (0.0, "")
    failed = bool(missing)
    for key in sorted(set(reference) & set(other)):
        difference = other[key] - reference[key]
        skipped = key.split()[0] in args.skip
        over = abs(difference) > args.tolerance
        if over and not skipped:
            failed = True
        if not skipped and abs(difference) >= abs(worst[0]):
            worst = (difference, key)
        verdict = "not held" if skipped else ("over" if over else "ok")
        print(f"{key:32s} {reference[key]:10.3f} {other[key]:10.3f} {difference:+9.3f}  {verdict}")

    verdict = "FAIL" if failed else "PASS"
    print(f"{args.label}: {verdict} worst difference {worst[0]:+.3f} ps at {worst[1] or 'none'} "
          f"(tolerance {args.tolerance:g} ps, {len(reference)} figures)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
