#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up, against the rail's limit."""

import argparse
import json
import math
import sys


def level_drop(path):
    with open(path) as stream:
        report = json.load(stream)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise ValueError(f"{path} has no ir_drop_pct figure (verdict {report.get('verdict')})")
    return report.get("top", path), float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, for all levels together")
    arguments = parser.parse_args()

    total = 0.0
    for path in arguments.reports:
        name, drop = level_drop(path)
        total += drop
        print(f"{name}: {drop:.3f}%")
    print(f"total: {total:.3f}% of a {arguments.limit:g}% limit")
    if total > arguments.limit:
        print("FAIL: the levels' static drops add up to more than the limit")
        sys.exit(1)
    print("PASS: the levels' static drops add up to less than the limit")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
