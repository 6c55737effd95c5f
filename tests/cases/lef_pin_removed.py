#!/usr/bin/env python3

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("lef")
parser.add_argument("out")
args = parser.parse_args()

kept = []
removed = 0
inside = False
with open(args.lef) as stream:
    for line in stream:
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
            removed += 1
        if not inside:
            kept.append(line)
        elif words[:2] == ["END", args.pin]:
            inside = False
if not removed:
    sys.exit("no pin %s in %s" % (args.pin, args.lef))
with open(args.out, "w") as stream:
    stream.writelines(kept)
print("pin %s removed from %s" % (args.pin, args.out))
