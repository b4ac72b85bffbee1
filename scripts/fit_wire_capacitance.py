#!/usr/bin/env python3
# ============================================================================
# fit_wire_capacitance.py : wire capacitance by layer from a routed block
# ============================================================================
"""Fits capacitance per micron of each routing layer to an extraction.

Reads the routed DEF and the nominal SPEF that the finish stage writes, and
solves total net capacitance = sum over layers of capacitance per um times
routed length, by least squares over every net with more than 20 um of wire.
Coupling capacitance counts in full, as the SPEF's net totals hold it.

usage: fit_wire_capacitance.py 6_final.def 6_final.spef
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MINIMUM_LENGTH = 20.0


def routed_lengths(path):
    lengths = {}
    units = None
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = np.zeros(len(LAYERS))
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)", text)
            if not match or net is None or match.group(1) not in LAYERS:
                continue
            layer = LAYERS.index(match.group(1))
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                lengths[net][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
    if units is None or not in_nets:
        sys.exit(f"fit_wire_capacitance: no units or no NETS section in {path}")
    return lengths


def net_capacitances(path):
    names = {}
    capacitances = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                sys.exit(f"fit_wire_capacitance: {path} is not in pF")
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if fields:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                capacitances[names.get(fields[1], fields[1])] = float(fields[2])
    if not capacitances:
        sys.exit(f"fit_wire_capacitance: no *D_NET in {path}")
    return capacitances


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    capacitances = net_capacitances(sys.argv[2])

    rows = []
    totals = []
    for net, length in lengths.items():
        if net in capacitances and length.sum() > MINIMUM_LENGTH:
            rows.append(length)
            totals.append(capacitances[net])
    if len(rows) < 1000:
        sys.exit(f"fit_wire_capacitance: only {len(rows)} nets matched between DEF and SPEF")
    rows = np.array(rows)
    totals = np.array(totals)
    fitted, residual, rank, singular = np.linalg.lstsq(rows, totals, rcond=None)
    if rank < len(LAYERS):
        sys.exit("fit_wire_capacitance: a layer carries no wire")

    error = totals - rows @ fitted
    print(f"nets {len(rows)}, wire {rows.sum():.0f} um, "
          f"residual {100 * np.sqrt(np.mean(error ** 2)) / np.mean(totals):.1f}% of the mean net")
    for layer, length, value in zip(LAYERS, rows.sum(axis=0), fitted):
        print(f"{layer:8s} {length:10.0f} um  {value:.3e} pF/um")
    print("LAYER_CAPACITANCE = " + " ".join(f"{layer}:{value:.2e}" for layer, value in zip(LAYERS, fitted)))


if __name__ == "__main__":
    main()
