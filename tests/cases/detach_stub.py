#!/usr/bin/env python3
"""Copies an abstract with the last shape of one pin moved 1 um away from the rest, for the views check to
refuse as a piece of wire that no longer touches its pin."""

import re
import sys


def main(source, pin, target):
    text = open(source).read()
    match = re.search(r"^  PIN %s\s*$.*?^  END %s\s*$" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    rects = list(re.finditer(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", match.group(0))) if match else []
    if len(rects) < 2:
        print("detach_stub: pin %s in %s has no joined piece" % (pin, source))
        return 1
    first = rects[0]
    x0, y0, x1, y1 = (float(v) for v in first.groups())
    moved = "RECT  %g %g %g %g" % (x0 - 1.0 - (x1 - x0), y0, x0 - 1.0, y1)
    block = match.group(0)
    block = block[:first.start()] + moved + block[first.end():]
    with open(target, "w") as out:
        out.write(text[:match.start()] + block + text[match.end():])
    print("detach_stub: a piece of %s moved 1 um away from the pin in %s" % (pin, target))
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
