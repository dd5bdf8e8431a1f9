#!/usr/bin/env python3
"""Fails on the withdrawn 512x64 SRAM in any netlist, LEF, DEF or GDS below the folders, and on a missing view."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", default=["build"])
    parser.add_argument("--expect", nargs="+", default=[], metavar="FILE",
                        help="file names that must stand, not empty, in the one folder given")
    args = parser.parse_args()
    if args.expect and len(args.folders) != 1:
        print("FAIL: --expect needs exactly one folder, got %s" % ", ".join(args.folders))
        return 1

    # Expected views
    missing = []
    for name in args.expect:
        path = os.path.join(args.folders[0], name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
    for path in missing:
        print("FAIL: %s is missing or empty" % path)

    # Views naming the macro
    scanned = 0
    found = []
    for folder in args.folders:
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
        print("FAIL: no netlist, LEF, DEF or GDS found under %s" % ", ".join(args.folders))
        return 1
    if args.expect:
        print("check_no_512x64: %d of %d expected files present" % (len(args.expect) - len(missing), len(args.expect)))
    print("check_no_512x64: %d views scanned, %d with the 512x64 macro" % (scanned, len(found)))
    return 1 if found or missing else 0


if __name__ == "__main__":
    sys.exit(main())
