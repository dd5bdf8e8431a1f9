#!/usr/bin/env python3
"""Fails if the withdrawn 512x64 SRAM appears in any netlist, LEF, DEF or GDS below the given folders."""

import gzip
import os
import sys

NAME = b"RM_IHPSG13_1P_512x64"
VIEWS = (".v", ".vg", ".lef", ".def", ".gds", ".gds2", ".gdsii")
CHUNK = 1 << 22


def is_view(path):
    name = path[:-3] if path.endswith(".gz") else path
    return name.lower().endswith(VIEWS)


def contains(path):
    opener = gzip.open if path.endswith(".gz") else open
    tail = b""
    with opener(path, "rb") as stream:
        while True:
            block = stream.read(CHUNK)
            if not block:
                return False
            if NAME in tail + block:
                return True
            tail = block[-len(NAME):]


def main(folders):
    scanned = 0
    found = []
    for folder in folders:
        if not os.path.isdir(folder):
            continue
        for root, _, files in os.walk(folder):
            for name in sorted(files):
                path = os.path.join(root, name)
                if not is_view(path) or not os.path.isfile(path):
                    continue
                scanned += 1
                if contains(path):
                    found.append(path)
    for path in found:
        print("FAIL: %s names %s" % (path, NAME.decode()))
    if scanned == 0:
        print("FAIL: no netlist, LEF, DEF or GDS found under %s" % ", ".join(folders))
        return 1
    print("check_no_512x64: %d views scanned, %d with the 512x64 macro" % (scanned, len(found)))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:] or ["build"]))
