#!/usr/bin/env python3
"""Copies an abstract with one pin moved to the opposite edge of the block, for the views check to refuse."""

import re
import sys


def main(source, pin, target):
    text = open(source).read()
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    match = re.search(r"^  PIN %s\s*$.*?^  END %s\s*$" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    if not match:
        print("misplace_pin: no pin %s in %s" % (pin, source))
        return 1

    def opposite(rect):
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        if y1 >= height - 0.001:
            y0, y1 = 0.0, y1 - y0
        elif y0 <= 0.001:
            y0, y1 = height - (y1 - y0), height
        elif x0 <= 0.001:
            x0, x1 = width - (x1 - x0), width
        else:
            x0, x1 = 0.0, x1 - x0
        return "RECT  %g %g %g %g" % (x0, y0, x1, y1)

    moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", opposite, match.group(0))
    with open(target, "w") as out:
        out.write(text[:match.start()] + moved + text[match.end():])
    print("misplace_pin: %s moved to the opposite edge in %s" % (pin, target))
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
