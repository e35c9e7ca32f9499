#!/usr/bin/env python3
# ============================================================================
# views_check.py : abstract and GDS read-back against the judged layout
# ============================================================================
import argparse
import os
import re
import sys

TOP = "eq_bank"
MACROS = {"RM_IHPSG13_1P_2048x64_c2_bm_bist": 6, "RM_IHPSG13_1P_256x64_c2_bm_bist": 2}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
VIEW_FILES = ["eq_bank.gds", "eq_bank.lef", "eq_bank.v", "eq_bank_physical.v",
              "eq_bank_slow.lib", "eq_bank_fast.lib", "eq_bank.slow.spef",
              "eq_bank.fast.spef", "eq_bank_func.sdc", "eq_bank_shift.sdc"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF pins and outline
# ----------------------------------------------------------------------------
def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        in_pins = False
        text = ""
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if re.match(r"\s*PINS \d+", line):
                in_pins = True
                continue
            if in_pins:
                if line.startswith("END PINS"):
                    break
                text += line
    if units is None or die is None or not text:
        raise CheckError(f"{path}: no units, die area or pins")

    for entry in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:]:
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if placed is None or placed.group(3) != "N":
                    raise CheckError(f"pin {name} is not placed with orientation N")
                x, y = int(placed.group(1)), int(placed.group(2))
                shapes.append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    return units, die, pins


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def read_lef(path, units):
    text = open(path).read()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.S | re.M)
    if macro is None:
        raise CheckError(f"{path}: no complete MACRO {TOP}")
    body = macro.group(1)
    if not re.search(r"CLASS BLOCK ;", body):
        raise CheckError(f"{path}: {TOP} is not CLASS BLOCK")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if size is None:
        raise CheckError(f"{path}: {TOP} has no SIZE")

    def dbu(value):
        return round(float(value) * units)

    def shapes_of(block):
        found = []
        layer = None
        for line in block.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                found.append((layer, tuple(dbu(value) for value in match.groups())))
        return found

    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None,
                      "shapes": shapes_of(block)}
    declared = re.findall(r"^\s*PIN (\S+)\s*$", body, re.M)
    if len(declared) != len(pins):
        raise CheckError(f"{path}: {len(declared) - len(pins)} pins are not closed")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = shapes_of(obstruction.group(1)) if obstruction else []
    return (dbu(size.group(1)), dbu(size.group(2))), pins, obstructions


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    edges = []
    if y1 == die[1]:
        edges.append("south")
    if y2 == die[3]:
        edges.append("north")
    if x1 == die[0]:
        edges.append("west")
    if x2 == die[2]:
        edges.append("east")
    return edges


def check_lef(path, units, die, def_pins, errors):
    size, pins, obstructions = read_lef(path, units)
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        errors.append(f"LEF size {size} differs from the die {width} x {height} dbu")

    summary = {}
    for name, pin in def_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        lef = pins.get(name)
        if lef is None:
            errors.append(f"pin {name} is missing from the LEF")
            continue
        if lef["direction"] != pin["direction"]:
            errors.append(f"pin {name}: LEF direction {lef['direction']}, layout {pin['direction']}")
        if sorted(lef["shapes"]) != sorted(pin["shapes"]):
            errors.append(f"pin {name}: LEF shapes {lef['shapes']}, layout {pin['shapes']}")
        for layer, rect in lef["shapes"]:
            edges = edge_of(rect, (0, 0, width, height))
            if not edges:
                errors.append(f"pin {name} does not reach the outline")
            bus = re.sub(r"\[\d+\]$", "", name)
            entry = summary.setdefault(bus, {"edge": set(), "layer": set(), "bits": 0})
            entry["edge"].update(edges)
            entry["layer"].add(layer)
        summary.setdefault(re.sub(r"\[\d+\]$", "", name), {"bits": 0})["bits"] += 1

    for name in pins:
        if name not in def_pins:
            errors.append(f"LEF pin {name} is not a port of the layout")
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            errors.append(f"supply pin {name} is missing or not USE {use}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {"TopMetal1"}:
            errors.append(f"supply pin {name} lies on {sorted(layers)}, not TopMetal1 alone")

    full = (0, 0, width, height)
    blocked = {}
    for layer, rect in obstructions:
        blocked.setdefault(layer, []).append(rect)
    for layer in BLOCKED_LAYERS:
        if full not in blocked.get(layer, []):
            errors.append(f"no obstruction over the whole outline on {layer}")
    for layer in blocked:
        if layer not in BLOCKED_LAYERS:
            errors.append(f"obstruction on {layer}, which is left to the chip or unused")
    if any(layer == CHIP_LAYER for pin in pins.values() for layer, _ in pin["shapes"]):
        errors.append(f"a pin lies on {CHIP_LAYER}, which is left to the chip")

    supplies = {name: len(pins[name]["shapes"]) for name in SUPPLY_PINS if name in pins}
    return summary, sorted(blocked), supplies


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def check_gds(path, units, die, errors):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        errors.append(f"GDS does not read: {error}")
        return {}
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        errors.append(f"GDS top cells are {tops}, expected {TOP} alone")
        return {}
    top = layout.cell(TOP)
    box = top.dbbox()
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or \
            abs(box.width() - width) > 1e-6 or abs(box.height() - height) > 1e-6:
        errors.append(f"GDS bounding box {box} differs from the die {width} x {height} um")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in MACROS:
            placed[name] = placed.get(name, 0) + instance.size()
    for name, count in MACROS.items():
        if placed.get(name, 0) != count:
            errors.append(f"GDS holds {placed.get(name, 0)} placements of {name}, expected {count}")
            continue
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if cell.child_cells() == 0 or shapes == 0:
            errors.append(f"GDS cell {name} holds no layout of its own")
    return {"box": (box.width(), box.height()), "macros": placed}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    errors = []
    for name in VIEW_FILES:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"view {name} is missing or empty")
    if errors:
        for error in errors:
            print(f"views_check: {error}")
        return 1

    try:
        units, die, def_pins = read_def(args.def_path)
        summary, blocked, supplies = check_lef(os.path.join(args.views, "eq_bank.lef"),
                                               units, die, def_pins, errors)
        gds = check_gds(os.path.join(args.views, "eq_bank.gds"), units, die, errors)
    except (CheckError, OSError) as error:
        errors.append(str(error))
        summary, blocked, supplies, gds = {}, [], {}, {}

    print(f"{'Port':<16} {'Bits':>4}  {'Edge':<6} Layer")
    for bus, entry in sorted(summary.items()):
        print(f"{bus:<16} {entry['bits']:>4}  {','.join(sorted(entry['edge'])):<6} "
              f"{','.join(sorted(entry['layer']))}")
    print(f"obstructions: {' '.join(blocked)}")
    print(f"supply shapes: {supplies}")
    if gds:
        print(f"GDS: top {TOP}, {gds['box'][0]:.2f} x {gds['box'][1]:.2f} um, macros {gds['macros']}")
    for error in errors:
        print(f"views_check: {error}")
    print("views_check: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
