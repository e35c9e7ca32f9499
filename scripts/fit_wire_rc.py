#!/usr/bin/env python3
# ============================================================================
# fit_wire_rc.py : wire capacitance and resistance fitted to extraction
# ============================================================================
"""Fit per-layer wire capacitance and resistance of routed nets.

Reads the routed DEF and the SPEF extracted from it, and fits each net's
total capacitance and resistance to its routed length on each layer (and
its via count) by least squares. The figures set the layer parasitics that
every flow stage estimates with (flow/scripts/common.tcl).

Usage: fit_wire_rc.py ROUTED.def EXTRACTED.spef
"""

import collections
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SHORTEST_UM = 20.0
LONG_UM = 500.0


def fail(message):
    sys.exit(f"fit_wire_rc: {message}")


# ----------------------------------------------------------------------------
# Routed lengths
# ----------------------------------------------------------------------------
def routed_lengths(path):
    lengths = {}
    vias = {}
    units = None
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif not in_nets:
                continue
            elif text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = collections.Counter()
                vias[net] = 0
            else:
                match = re.match(r"(?:\+ ROUTED|NEW) (\w+) (.*)", text)
                if not match or net is None or "RECT" in match.group(2):
                    continue
                layer, rest = match.groups()
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    lengths[net][layer] += abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                tail = rest.split(")")[-1].split()
                if tail and tail[0] != ";":
                    vias[net] += 1
    if units is None or not lengths:
        fail(f"{path} has no distance units or no routed nets")
    for counter in lengths.values():
        for layer in counter:
            counter[layer] /= units
    return lengths, vias


# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
def extracted(path):
    names = {}
    capacitance = {}
    resistance = {}
    scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                if scale is None:
                    fail(f"{path} has no *C_UNIT before its nets")
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                capacitance[net] = float(total) * scale
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = "net"
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    if not capacitance:
        fail(f"{path} has no nets")
    return capacitance, resistance


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        fail("usage: fit_wire_rc.py ROUTED.def EXTRACTED.spef")
    lengths, vias = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted(sys.argv[2])

    rows, via_counts, caps, ohms = [], [], [], []
    for net, total in capacitance.items():
        if net not in lengths or sum(lengths[net].values()) < SHORTEST_UM:
            continue
        rows.append([lengths[net][layer] for layer in LAYERS])
        via_counts.append(vias[net])
        caps.append(total)
        ohms.append(resistance[net])
    if len(rows) < 100:
        fail(f"only {len(rows)} nets are both routed and extracted")
    length = numpy.array(rows)
    caps = numpy.array(caps)
    ohms = numpy.array(ohms)
    via_counts = numpy.array(via_counts, dtype=float)

    cap_fit = numpy.linalg.lstsq(numpy.hstack([length, numpy.ones((len(caps), 1))]), caps, rcond=None)[0]
    res_fit = numpy.linalg.lstsq(numpy.hstack([length, via_counts[:, None]]), ohms, rcond=None)[0]
    long_nets = length.sum(axis=1) > LONG_UM

    print(f"nets fitted         {len(caps)}")
    print(f"{'layer':<10} {'fF/um':>8} {'ohm/um':>8} {'length um':>12}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:<10} {cap_fit[index]:8.4f} {res_fit[index]:8.4f} {length[:, index].sum():12.0f}")
    print(f"fF a net           {cap_fit[-1]:8.3f}")
    print(f"ohm a via          {res_fit[-1]:8.2f}")
    print(f"all nets           {caps.sum() / length.sum():8.4f} fF/um {ohms.sum() / length.sum():8.4f} ohm/um")
    print(f"nets over {LONG_UM:.0f} um   {caps[long_nets].sum() / length[long_nets].sum():8.4f} fF/um "
          f"{ohms[long_nets].sum() / length[long_nets].sum():8.4f} ohm/um ({long_nets.sum()} nets)")


if __name__ == "__main__":
    main()
