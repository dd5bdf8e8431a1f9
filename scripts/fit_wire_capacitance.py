#!/usr/bin/env python3
"""Capacitance per micron of each routing layer, fitted to an extraction.

Reads the routed wires of a DEF and the total capacitance of each net in a SPEF of the same layout, and fits
the capacitance of every net longer than --min-length as a constant plus a per-micron value on each layer
(least squares). Prints the values in pF per micron, scaled by the SPEF's C_UNIT. The wire estimates of the
top's global-route stage (flow/ppc_top/grade_133_spare.tcl) come from this fit.
"""
import argparse
import collections
import re
import sys

import numpy as np


def wire_lengths(path):
    """Routed length in microns on each layer, by net name."""
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS\s+(\d+)', text).group(1))
    start = text.index('\nNETS ')
    section = text[start:text.index('END NETS', start)]
    lengths = {}
    for block in section.split(';\n'):
        name = re.search(r'^\s*-\s+(\S+)', block, re.M)
        if not name or 'ROUTED' not in block:
            continue
        body = re.sub(r'RECT\s*\([^)]*\)', '', block[block.index('ROUTED') + 6:])
        per_layer = collections.Counter()
        for piece in re.split(r'\bNEW\b', body):
            words = piece.split()
            if not words:
                continue
            previous = None
            for x, y in re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', piece):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                per_layer[words[0]] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
        lengths[name.group(1).replace('\\', '')] = per_layer
    return lengths


def net_capacitances(path):
    """Total capacitance of each net in pF, with the SPEF's C_UNIT applied."""
    names = {}
    capacitances = {}
    scale = None
    section = None
    for line in open(path):
        if line.startswith('*C_UNIT'):
            words = line.split()
            scale = float(words[1]) * {'PF': 1.0, 'FF': 1e-3}[words[2].upper()]
        elif line.startswith('*NAME_MAP'):
            section = 'map'
        elif line.startswith('*D_NET'):
            section = 'nets'
            words = line.split()
            capacitances[words[1]] = float(words[2])
        elif section == 'map' and re.match(r'^\*\d+\s', line):
            key, value = line.split(None, 1)
            names[key] = value.strip().replace('\\', '')
    if scale is None:
        sys.exit(f'fit_wire_capacitance: no C_UNIT in {path}')
    return {names.get(key, key): value * scale for key, value in capacitances.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--min-length', type=float, default=300.0)
    args = parser.parse_args()

    lengths = wire_lengths(args.def_file)
    capacitances = net_capacitances(args.spef)
    layers = sorted({layer for per_layer in lengths.values() for layer in per_layer})
    rows, values = [], []
    for name, capacitance in capacitances.items():
        per_layer = lengths.get(name)
        if per_layer and sum(per_layer.values()) >= args.min_length:
            rows.append([per_layer.get(layer, 0.0) for layer in layers] + [1.0])
            values.append(capacitance)
    if len(rows) <= len(layers):
        sys.exit(f'fit_wire_capacitance: {len(rows)} nets of at least {args.min_length} um, too few to fit')
    fit = np.linalg.lstsq(np.array(rows), np.array(values), rcond=None)[0]
    print(f'{len(rows)} nets of at least {args.min_length:g} um')
    for layer, value in zip(layers, fit):
        print(f'{layer:10s} {value:.3e} pF/um')
    print(f'{"constant":10s} {fit[-1]:.4f} pF')


if __name__ == '__main__':
    main()
