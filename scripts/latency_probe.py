#!/usr/bin/env python3
import argparse
import re
import sys

WIDTH = 16
STAGES = (1, 2)
FLOP = re.compile(r"^\s*(\w+)\s+\\(u_stg([12])_fifo\.rdata\[(\d+)\]\S*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# A flop with only QN (every kit flop but a few) is read inverted, which is exact because synthesis keeps
# each register in its own polarity.
def read_terms(text):
    terms = {stage: {} for stage in STAGES}
    for match in FLOP.finditer(text):
        master, name, stage, bit, body = match.groups()
        stage = int(stage)
        bit = int(bit)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if bit >= WIDTH:
            raise ValueError(f"{name} is outside the {WIDTH}-bit read register")
        if bit in terms[stage]:
            raise ValueError(f"two flops for bit {bit} of stage {stage}: {terms[stage][bit][1]} and {name}")
        if pins.get("Q"):
            terms[stage][bit] = (f"dut.\\{name} .Q", name)
        elif pins.get("QN"):
            terms[stage][bit] = (f"~dut.\\{name} .QN", name)
        else:
            raise ValueError(f"{name} ({master}) has neither Q nor QN connected")
    for stage in STAGES:
        missing = [bit for bit in range(WIDTH) if bit not in terms[stage]]
        if missing:
            raise ValueError(f"no flop for bits {missing} of u_stg{stage}_fifo.rdata")
    return terms


def main():
    parser = argparse.ArgumentParser(description="defines that read the FIFO read registers of a flat netlist")
    parser.add_argument("netlist", help="flat netlist of the block")
    parser.add_argument("output", help="file of defines to compile ahead of tests/latency/latency_tb.sv")
    args = parser.parse_args()

    try:
        terms = read_terms(open(args.netlist).read())
    except (OSError, ValueError) as error:
        print(f"latency_probe: FAIL {error}")
        return 2

    lines = []
    for stage in STAGES:
        bits = [terms[stage][bit][0] for bit in reversed(range(WIDTH))]
        lines.append(f"`define STG{stage}_READ_WORD {{ \\")
        lines += [f"    {term}{',' if index < WIDTH - 1 else ''} \\" for index, term in enumerate(bits)]
        lines.append("  }")
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    inverted = sum(term.startswith("~") for stage in STAGES for term, _ in terms[stage].values())
    print(f"latency_probe: {len(STAGES) * WIDTH} read flops, {inverted} read through QN, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
