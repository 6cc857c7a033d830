import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stamp_of(build, target):
    # by the path below the build folder, since grid/rule and grid/own/rule hold files of one name
    relative = os.path.relpath(target, build)
    return os.path.join(build, "stamps", relative.replace(os.sep, "__") + ".inputs")


def record(build, target, inputs):
    os.makedirs(os.path.join(build, "stamps"), exist_ok=True)
    with open(stamp_of(build, target), "w") as stream:
        for path in sorted(set(inputs)):
            stream.write(f"{digest(path)}  {path}\n")


def unchanged(stamp):
    inputs = []
    with open(stamp) as stream:
        for line in stream:
            recorded, path = line.rstrip("\n").split("  ", 1)
            if not os.path.exists(path) or digest(path) != recorded:
                return None
            inputs.append(path)
    return inputs


def settle(build, targets):
    for target in targets:
        stamp = stamp_of(build, target)
        if not (os.path.exists(target) and os.path.exists(stamp)):
            continue
        inputs = unchanged(stamp)
        if inputs is None:
            continue
        newest = max((os.path.getmtime(path) for path in inputs), default=0.0)
        if os.path.getmtime(target) <= newest:
            os.utime(target)
            print(f"content: {target} kept, its inputs are unchanged", file=sys.stderr)


def main():
    command, build, target, *rest = sys.argv[1:]
    if command == "record":
        record(build, target, rest)
    elif command == "settle":
        settle(build, [target] + rest)
    else:
        sys.exit(f"content: unknown command {command}")


if __name__ == "__main__":
    main()
