#!/usr/bin/env python3
# ============================================================================
# views_ports.py : timing models against the block's own port timing
# ============================================================================
import argparse
import os
import re
import sys

CORNERS = ["slow", "fast"]
KINDS = {"setup": "setup_rising", "hold": "hold_rising",
         "clock_max": "rising_edge", "clock_min": "rising_edge"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty arcs
# ----------------------------------------------------------------------------
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise CheckError("unbalanced braces")


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def interpolate(axis, values, load):
    if len(values) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if axis[index] <= load <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)
    raise CheckError("load outside the table")


def model_arcs(path, port):
    text = open(path).read()
    if not re.search(r"^\s*library\s*\(", text) or text.rstrip()[-1:] != "}":
        raise CheckError(f"{path} is not a whole Liberty library")
    match = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{', text)
    if match is None:
        raise CheckError(f"{os.path.basename(path)} has no pin {port}")
    pin = group_body(text, match.end() - 1)
    capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", pin, re.M)
    arcs = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0}
    for timing in re.finditer(r"timing\(\)\s*\{", pin):
        body = group_body(pin, timing.end() - 1)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
        clock = re.search(r'related_pin\s*:\s*"(\w+)"', body).group(1)
        tables = {}
        for name, table in re.findall(r"(\w+)\(\w+\)\s*\{([^}]*)\}", body):
            axis = re.search(r"index_1\(([^)]*)\)", table)
            values = numbers(re.search(r"values\(([^)]*)\)", table).group(1))
            tables[name] = (numbers(axis.group(1)) if axis else [0.0], values)
        arcs[kind] = (clock, tables)
    return arcs


def model_figure(arcs, kind, load):
    timing_type = KINDS[kind]
    if timing_type not in arcs:
        raise CheckError(f"no {timing_type} arc")
    clock, tables = arcs[timing_type]
    if kind in ("setup", "hold"):
        values = [tables[name][1][0] for name in ("rise_constraint", "fall_constraint") if name in tables]
        return clock, max(values)
    # The model's output pin carries its own net's capacitance, which the
    # timer adds to the chip's load before it looks up the table.
    total = load + arcs["capacitance"]
    values = [interpolate(*tables[name], total) for name in ("cell_rise", "cell_fall") if name in tables]
    return clock, max(values) if kind == "clock_max" else min(values)


# ----------------------------------------------------------------------------
# Block figures
# ----------------------------------------------------------------------------
def block_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    figures = {}
    for line in open(path).read().splitlines()[1:]:
        port, kind, clock, derated, plain, load = line.split()
        figures[(port, kind)] = (clock, float(derated), float(plain), float(load))
    if not figures:
        raise CheckError(f"{path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    try:
        for corner in CORNERS:
            library = os.path.join(args.views, f"eq_bank_{corner}.lib")
            if not os.path.isfile(library):
                raise CheckError(f"{library} is missing")
            modelled = block_figures(os.path.join(args.figures, f"ports_{corner}_model.txt"))
            signed = block_figures(os.path.join(args.figures, f"ports_{corner}_signoff.txt"))
            for (port, kind), (clock, _, plain, load) in modelled.items():
                if (port, kind) not in signed:
                    raise CheckError(f"{port} {kind} has no sign-off figure at {corner}")
                arcs = model_arcs(library, port)
                model_clock, model = model_figure(arcs, kind, load)
                if model_clock != clock:
                    raise CheckError(f"{port}: model arc on {model_clock}, block path on {clock}")
                derated = signed[(port, kind)][1]
                rows.append((corner, port, kind, clock, model, plain, derated))
    except (CheckError, OSError) as error:
        print(f"views_ports: {error}")
        print("views_ports: FAIL")
        return 1

    lines = [
        "Port timing of the timing models against the routed block",
        "",
        "model    : the Liberty arc (setup, hold, or clock to output at the SDC's load",
        "           plus the pin's own capacitance, as a timer reads it)",
        "block    : the same figure on the routed database, without input drivers or derates",
        "sign-off : the same figure with the func SDC's drivers and 5 % derates",
        "All figures in ns, counted from the clock pin, without clock uncertainty.",
        "",
        f"{'Corner':<6} {'Port':<18} {'Figure':<10} {'Clock':<9} {'Model':>8} {'Block':>8} "
        f"{'Sign-off':>9} {'M-B':>7} {'M-S':>7}",
    ]
    worst = 0.0
    for corner, port, kind, clock, model, plain, derated in rows:
        worst = max(worst, abs(model - plain))
        lines.append(f"{corner:<6} {port:<18} {kind:<10} {clock:<9} {model:8.3f} {plain:8.3f} "
                     f"{derated:9.3f} {model - plain:7.3f} {model - derated:7.3f}")
    lines += ["", f"Largest difference between model and block: {worst:.3f} ns"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("views_ports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
