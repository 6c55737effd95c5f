#!/usr/bin/env python3

import argparse
import re
import sys

FLOP = re.compile(r"^(\s*SDFH\w+\s+)(\\\S+ |\S+)(\s*\()(.*?\);)", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\([^)]*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=500, help="which scan flop, in netlist order")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    flops = list(FLOP.finditer(text))
    if args.flop >= len(flops):
        sys.exit("cut: %s holds only %d scan flops" % (args.netlist, len(flops)))
    flop = flops[args.flop]
    pins, count = SCAN_INPUT.subn(".SI(1'b0)", flop.group(4))
    if count != 1:
        sys.exit("cut: %s has no SI connection" % flop.group(2).strip())
    text = text[:flop.start(4)] + pins + text[flop.end(4):]
    with open(args.output, "w") as output:
        output.write(text)
    print("cut: SI of %s tied low" % flop.group(2).strip())


if __name__ == "__main__":
    main()
