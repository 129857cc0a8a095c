#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_fit.py  Per-layer wire RC fitted to an extracted SPEF
# ----------------------------------------------------------------------------
"""Fits capacitance and resistance per um of each routing layer, and
resistance per via, to the extracted parasitics of a routed run, by least
squares over its signal nets, and prints them beside the flow's settings."""

import argparse
import re
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from rc_correlation import LAYERS, def_nets  # noqa: E402

SETTINGS = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net"""
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    current = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            cap_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
        elif line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            _, name, cap = line.split()[:3]
            current = names.get(name, name).replace("\\", "")
            nets[current] = [float(cap) * cap_scale, 0.0]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
            section = None
        elif section == "names" and line.startswith("*") and len(line.split()) >= 2:
            key, name = line.split()[:2]
            names[key] = name
        elif section == "res" and current:
            fields = line.split()
            if len(fields) >= 4:
                nets[current][1] += float(fields[3]) * res_scale
    if not nets:
        sys.exit(f"rc_fit: no net in {path}")
    return nets


def read_settings(path):
    """The flow's per-layer settings, in ohm/um, fF/um and ohm per via"""
    layers = {}
    for line in open(path):
        match = SETTINGS.search(line)
        if match:
            kind, name, resistance, capacitance = match.groups()
            layers[name] = (float(resistance) * 1e3, float(capacitance) if capacitance else None)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    spef = read_spef(args.spef)
    _, lengths = def_nets(args.def_file)
    rows = []
    caps = []
    resistances = []
    for name, (cap, resistance) in spef.items():
        routed = lengths.get(name)
        if routed is None:
            continue
        total = sum(routed[layer] for layer in LAYERS)
        if total < args.min_length:
            continue
        rows.append([routed[layer] for layer in LAYERS[1:]] + [routed["vias"]])
        caps.append(cap)
        resistances.append(resistance)
    if len(rows) < 100:
        sys.exit(f"rc_fit: only {len(rows)} nets of {args.min_length} um or more matched")
    matrix = numpy.array(rows)
    cap_fit, *_ = numpy.linalg.lstsq(matrix[:, :-1], numpy.array(caps), rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)
    settings = read_settings(args.settings)

    print(f"rc_fit: {len(rows)} nets of {args.min_length} um or more")
    print(f"{'layer':6} {'um':>10} {'fit fF/um':>10} {'flow fF/um':>11} {'ratio':>6} {'fit ohm/um':>11} {'flow ohm/um':>12} {'ratio':>6}")
    for index, layer in enumerate(LAYERS[1:]):
        flow_res, flow_cap = settings.get(layer, (float("nan"), float("nan")))
        print(f"{layer:6} {matrix[:, index].sum():10.0f} {cap_fit[index]:10.4f} {flow_cap:11.4f} "
              f"{cap_fit[index] / flow_cap:6.2f} {res_fit[index]:11.2f} {flow_res:12.2f} {res_fit[index] / flow_res:6.2f}")
    print(f"via    {matrix[:, -1].sum():10.0f} {'':10} {'':11} {'':6} {res_fit[-1]:11.2f} per via")
    predicted = matrix[:, :-1] @ cap_fit
    error = numpy.abs(predicted - numpy.array(caps)) / numpy.array(caps)
    print(f"capacitance fit: median error {numpy.median(error) * 100:.1f}%, 90th percentile {numpy.percentile(error, 90) * 100:.1f}%")


if __name__ == "__main__":
    main()
