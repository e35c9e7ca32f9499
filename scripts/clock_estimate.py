#!/usr/bin/env python3
# ============================================================================
# clock_estimate.py : clock net wire values fitted to sign-off extraction
# ============================================================================
"""Usage: clock_estimate.py OUTPUT_DIR SIGNOFF_SPEF

OUTPUT_DIR holds the net tables that clock_estimate.tcl writes.
"""

import collections
import sys

import numpy

KINDS = ["trunk/arm", "last-level-arm", "macro-delay", "macro-branch",
         "gate-to-root", "root-to-leaf", "leaf-to-register"]
UPPER = ["trunk/arm", "last-level-arm"]
LOWER = ["gate-to-root", "root-to-leaf", "leaf-to-register", "macro-branch"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(message):
    sys.exit(f"CLOCK ESTIMATE FAIL: {message}")


def read_nets(path):
    nets = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                routed = {}
                for item in filter(None, row.get("routed", "").split(",")):
                    name, value = item.split("=")
                    routed[name] = float(value)
                row["routed"] = routed
                row["net"] = row["net"].replace("\\", "")
                nets[row["net"]] = row
    except OSError as error:
        fail(str(error))
    if not nets:
        fail(f"{path} lists no clock net")
    return nets


# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
def read_spef(path, wanted):
    names = {}
    scale = None
    totals = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    names[key] = name
            elif line.startswith("*D_NET"):
                section = None
                key, cap = line.split()[1:3]
                net = names.get(key)
                if net is not None:
                    totals[net] = [float(cap) * scale, 0.0]
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    if scale is None:
        fail(f"{path} has no *C_UNIT")
    return totals


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------
def fit(rows, kinds):
    """Ratios of sums over the nets of the kinds: per routed and per estimated micron."""
    chosen = [row for row in rows if row["kind"] in kinds and row["estimate"] > 0]
    if not chosen:
        return None
    estimate = sum(row["estimate"] for row in chosen)
    routed = sum(row["routed"] for row in chosen)
    upper = sum(row["upper"] for row in chosen)
    cuts = sum(row["cuts"] for row in chosen)
    capacitance = sum(row["c"] for row in chosen)
    resistance = sum(row["r"] for row in chosen)
    estimate_c = 1e3 * sum(row["estimate_c"] for row in chosen)
    # Resistance on metal and cuts together, least squares through the origin.
    matrix = numpy.array([[row["routed"], row["cuts"]] for row in chosen])
    ohms, *_ = numpy.linalg.lstsq(matrix, numpy.array([row["r"] for row in chosen]), rcond=None)
    return {
        "nets": len(chosen), "estimate_um": estimate, "routed_um": routed,
        "upper_share": upper / routed if routed else 0.0,
        "cuts_per_100um": 100.0 * cuts / routed if routed else 0.0,
        "detour": routed / estimate,
        "c_routed": capacitance / routed if routed else 0.0,
        "r_routed": resistance / routed if routed else 0.0,
        "r_metal": ohms[0], "r_cut": ohms[1],
        "c_estimate": capacitance / estimate, "r_estimate": resistance / estimate,
        "c_ratio": capacitance / estimate_c,
    }


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip())
    output, spef = sys.argv[1:]
    estimate = read_nets(f"{output}/nets_estimate.tsv")
    signoff = read_nets(f"{output}/nets_signoff.tsv")
    extracted = read_spef(spef, set(signoff))
    missing = [name for name in signoff if name not in extracted]
    if missing:
        fail(f"{len(missing)} clock nets not in {spef}, first {missing[0]}")

    rows = []
    for name, net in signoff.items():
        if name not in estimate:
            fail(f"{name} is routed but not in the estimate")
        routed = net["routed"]
        capacitance, resistance = extracted[name]
        rows.append({
            "net": name, "kind": net["kind"],
            "estimate": float(estimate[name]["estimate_um"]),
            "estimate_c": float(estimate[name]["wire_cap_pf"]),
            "hpwl": float(estimate[name]["hpwl_um"]),
            "routed": sum(routed.get(layer, 0.0) for layer in METALS),
            "upper": routed.get("Metal4", 0.0) + routed.get("Metal5", 0.0),
            "cuts": sum(routed.get(cut, 0.0) for cut in CUTS),
            "layers": routed,
            "c": capacitance * 1e3, "r": resistance,
        })

    # Per kind
    print(f"clock nets {len(rows)}; C in fF, R in ohm, lengths in um")
    print(f"{'kind':<18} {'nets':>5} {'est um':>9} {'routed':>9} {'detour':>6} {'M4-M5':>6}"
          f" {'cut/100':>7} {'fF/um':>6} {'ohm/um':>6} {'ohm/um':>7} {'ohm/cut':>7}"
          f" {'fF/est':>6} {'ohm/est':>7} {'C/est C':>7}")
    print(f"{'':<18} {'':>5} {'':>9} {'':>9} {'':>6} {'share':>6} {'':>7} {'routed':>6}"
          f" {'routed':>6} {'metal':>7} {'':>7} {'um':>6} {'um':>7} {'':>7}")
    groups = [(kind, [kind]) for kind in KINDS] + [("upper (all)", UPPER), ("leaf and branch", LOWER)]
    results = {}
    for label, kinds in groups:
        result = fit(rows, kinds)
        if result is None:
            continue
        results[label] = result
        print(f"{label:<18} {result['nets']:>5} {result['estimate_um']:>9.0f} {result['routed_um']:>9.0f}"
              f" {result['detour']:>6.2f} {result['upper_share']:>6.2f} {result['cuts_per_100um']:>7.2f}"
              f" {result['c_routed']:>6.3f} {result['r_routed']:>6.3f} {result['r_metal']:>7.3f}"
              f" {result['r_cut']:>7.1f} {result['c_estimate']:>6.3f} {result['r_estimate']:>7.3f}"
              f" {result['c_ratio']:>7.2f}")

    # Layers of each kind
    print()
    print(f"{'routed um by layer':<18} " + " ".join(f"{layer:>8}" for layer in METALS[:5]))
    for kind in KINDS:
        totals = collections.Counter()
        for row in rows:
            if row["kind"] == kind:
                totals.update(row["layers"])
        print(f"{kind:<18} " + " ".join(f"{totals.get(layer, 0.0):>8.0f}" for layer in METALS[:5]))

    # Longest nets, where the estimate matters most
    print()
    print(f"{'longest nets':<36} {'kind':<16} {'hpwl':>6} {'est':>6} {'routed':>6} {'C est':>6} {'C so':>6} {'R@0.7':>6} {'R so':>6}")
    for row in sorted(rows, key=lambda row: -row["routed"])[:12]:
        print(f"{row['net']:<36} {row['kind']:<16} {row['hpwl']:>6.0f} {row['estimate']:>6.0f} {row['routed']:>6.0f}"
              f" {1e3 * row['estimate_c']:>6.1f} {row['c']:>6.1f} {0.7 * row['estimate']:>6.0f} {row['r']:>6.0f}")


if __name__ == "__main__":
    main()
