#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)\b")


def model_ports(paths):
    ports = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in header.split(",")]
            if any(port not in directions for port in order):
                raise ValueError(f"{name}: ports without a direction in {path}")
            ports[name] = [(port, directions[port]) for port in order]
    return ports


def main():
    parser = argparse.ArgumentParser(description="LVT and SLVT names mapped onto the kit's RVT cell models")
    parser.add_argument("output", help="wrapper file to write")
    parser.add_argument("filelist", help="file list to write: kit models, then the wrappers")
    parser.add_argument("sources", nargs="+", help="netlists or RTL to scan for cell names")
    args = parser.parse_args()

    model_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    models = [os.path.join(model_dir, name) for name in MODEL_FILES]
    try:
        ports = model_ports(models)
        used = set()
        for source in args.sources:
            used.update(CELL.findall(open(source).read()))
    except (OSError, ValueError) as error:
        print(f"cell_wrappers: FAIL {error}")
        return 2

    missing = sorted(f"{base}_ASAP7_75t_{vt}" for base, vt in used if base not in ports)
    if missing:
        print(f"cell_wrappers: FAIL no kit model for {', '.join(missing)}")
        return 1

    lines = []
    for base, vt in sorted(used):
        if vt == "R":
            continue
        pins = ports[base]
        lines.append(f"module {base}_ASAP7_75t_{vt} ({', '.join(port for port, _ in pins)});")
        for kind in ("input", "output"):
            names = [port for port, direction in pins if direction == kind]
            if names:
                lines.append(f"    {kind} {', '.join(names)};")
        connections = ", ".join(f".{port}({port})" for port, _ in pins)
        lines.append(f"    {base}_ASAP7_75t_R model ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.filelist, "w") as handle:
        handle.write("\n".join(models + [os.path.abspath(args.output)]) + "\n")
    print(f"cell_wrappers: {len(used)} cell types, {len(lines) and sum(1 for line in lines if line.startswith('module'))}"
          f" wrappers in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
