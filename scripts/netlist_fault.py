#!/usr/bin/env python3
"""Copy of a structural netlist with one pin of one instance tied to a constant.

The fault twin of an equivalence proof: the proof has to find the difference
that the tied pin makes."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True, help="the start of the instance's name, which one instance has")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=["0", "1"], default="0")
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.compile(r"\n\s*\w+\s+\\?%s\S*\s*\(" % re.escape(args.instance))
    found = list(head.finditer(text))
    if len(found) != 1:
        sys.exit("%d instances named %s in %s, where one is needed" % (len(found), args.instance, args.netlist))
    start = found[0].end()
    end = text.index(");", start)
    block = text[start:end]
    pin = re.compile(r"\.%s\s*\([^()]*\)" % re.escape(args.pin))
    if len(pin.findall(block)) != 1:
        sys.exit("pin %s of %s is not connected once" % (args.pin, args.instance))
    block = pin.sub(".%s(1'b%s)" % (args.pin, args.value), block)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print("%s: %s/%s tied to %s" % (args.out, args.instance, args.pin, args.value))


if __name__ == "__main__":
    main()
