#!/usr/bin/env python3
# Canonical order of the pass-through buffers in a synthesized netlist
#
# Yosys's insbuf numbers these buffers and writes them in an order that follows
# the paths of the checkout and build folders, so two clones of one commit placed
# different tiles. Each buffer drives a net of its own, so sorting by that net and
# handing out the same numbers again gives one netlist wherever it was made.

import argparse
import re
import sys

BUFFER = re.compile(r"  (BUFx2_ASAP7_75t_[LRS]+) (_\d+_) \(\n"
                    r"    \.A\(([^\n]*)\),\n"
                    r"    \.Y\(([^\n]*)\)\n"
                    r"  \);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    buffers = list(BUFFER.finditer(text))
    outputs = [match.group(4) for match in buffers]
    if len(set(outputs)) != len(outputs):
        sys.exit(f"order_buffers: {args.netlist}: two buffers drive one net")

    numbers = sorted((match.group(2) for match in buffers), key=lambda name: int(name.strip("_")))
    ordered = sorted(buffers, key=lambda match: match.group(4))

    pieces = []
    position = 0
    for slot, match in enumerate(buffers):
        cell, _, source, sink = ordered[slot].groups()
        pieces.append(text[position:match.start()])
        pieces.append(f"  {cell} {numbers[slot]} (\n    .A({source}),\n    .Y({sink})\n  );\n")
        position = match.end()
    pieces.append(text[position:])

    with open(args.netlist, "w") as stream:
        stream.write("".join(pieces))
    print(f"order_buffers: {len(buffers)} pass-through buffers in {args.netlist}")


if __name__ == "__main__":
    main()
