#!/usr/bin/env python3
# ============================================================================
# pin_compare.py : LEF abstract pins against a released pin list
# ============================================================================
import argparse
import re
import sys


def read_pins(path):
    """Shapes of every pin, as {name: (use, {(layer, rect)})}, and the die."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if size is None:
        raise ValueError("no SIZE in %s" % path)
    die = (float(size.group(1)), float(size.group(2)))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+) ;", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise ValueError("unreadable shape of pin %s: %s" % (name, line.strip()))
                shapes.add((layer, tuple("%.3f" % float(value) for value in words[1:5])))
        if not shapes:
            raise ValueError("pin %s has no shape" % name)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise ValueError("no pins in %s" % path)
    return die, pins


def edge_shapes(die, use, shapes):
    """A supply pin is compared where it reaches the die edge, since the
    abstract also lists the pieces of its straps between the macro grids."""
    if use not in ("POWER", "GROUND"):
        return shapes
    width, height = die
    return set(shape for shape in shapes
               if float(shape[1][0]) <= 0.0 or float(shape[1][1]) <= 0.0
               or float(shape[1][2]) >= width or float(shape[1][3]) >= height)


def write(lef):
    die, pins = read_pins(lef)
    print("# die %.3f %.3f" % die)
    for name in sorted(pins):
        use, shapes = pins[name]
        for layer, rect in sorted(edge_shapes(die, use, shapes)):
            print("%s %s %s %s" % (name, use, layer, " ".join(rect)))


def read_reference(path):
    die = None
    pins = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["#", "die"]:
            die = (float(words[2]), float(words[3]))
            continue
        if words[0].startswith("#"):
            continue
        if len(words) != 7:
            raise ValueError("unreadable line of %s: %s" % (path, line.strip()))
        name, use, layer = words[:3]
        pins.setdefault(name, (use, set()))[1].add((layer, tuple(words[3:7])))
    if die is None or not pins:
        raise ValueError("%s holds no die size or no pins" % path)
    return die, pins


def compare(lef, reference):
    die, pins = read_pins(lef)
    reference_die, expected = read_reference(reference)
    misses = []
    if die != reference_die:
        misses.append("die %.3f x %.3f, released %.3f x %.3f" % (die + reference_die))
    for name in sorted(set(expected) - set(pins)):
        misses.append("pin %s is missing" % name)
    for name in sorted(set(pins) - set(expected)):
        misses.append("pin %s is not in the released list" % name)
    interior = 0
    shapes = 0
    for name in sorted(set(pins) & set(expected)):
        use, found = pins[name]
        released_use, released = expected[name]
        compared = edge_shapes(die, use, found)
        interior += len(found) - len(compared)
        shapes += len(compared)
        if use != released_use:
            misses.append("pin %s is %s, released %s" % (name, use, released_use))
        for layer, rect in sorted(compared - released):
            misses.append("pin %s has %s %s, not released" % (name, layer, " ".join(rect)))
        for layer, rect in sorted(released - compared):
            misses.append("pin %s lacks released %s %s" % (name, layer, " ".join(rect)))
    for miss in misses:
        print("EXCEPTION: " + miss)
    print("pins: %d, shapes compared: %d, supply strap pieces inside the die not compared: %d"
          % (len(pins), shapes, interior))
    if misses:
        print("PIN COMPARE FAIL (%d differences)" % len(misses))
        return 1
    print("PIN COMPARE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Holds every pin of a LEF abstract to a released pin list, shape by shape "
                    "and layer by layer, and exits 1 on any difference.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", help="released pin list")
    parser.add_argument("--write", action="store_true", help="print the LEF's pin list instead")
    args = parser.parse_args()
    if args.write:
        write(args.lef)
        return 0
    if not args.reference:
        parser.error("--reference or --write is needed")
    return compare(args.lef, args.reference)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("EXCEPTION: %s" % error)
        print("PIN COMPARE FAIL")
        sys.exit(1)
