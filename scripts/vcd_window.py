#!/usr/bin/env python3
import argparse
import sys


# The simulator keeps absolute times, and $dumpoff sets every signal to x at the window's end. Times
# are moved to start at the first dump, and the file ends on the $dumpoff time with nothing after it,
# so that activity is counted over the window alone.
def main():
    parser = argparse.ArgumentParser(description="VCD window rebased to time zero")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    base = None
    last = None
    ended = False
    try:
        with open(args.source) as source, open(args.target, "w") as target:
            for line in source:
                if line.startswith("#") and line[1:].strip().isdigit():
                    time = int(line[1:])
                    if base is None:
                        base = time
                    last = time - base
                    target.write(f"#{last}\n")
                elif line.startswith("$dumpoff"):
                    ended = True
                    break
                else:
                    target.write(line)
    except OSError as error:
        print(f"vcd_window: FAIL {error}")
        return 2
    if base is None or not ended or not last:
        print(f"vcd_window: FAIL {args.source} has no dumped window ending in $dumpoff")
        return 1
    print(f"vcd_window: {last} time units from {base}, in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
