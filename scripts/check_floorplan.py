#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================
import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0

TAP_MASTER = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
STATE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TAP_WIDTH = 784.48
TAP_HEIGHT = 626.7

# Tap slots in the order of the global bank index (lane * banks + bank).
# Each gives the orientation and the lower-left corner in core coordinates as
# a function of the core width W and height H.
TAP_SLOTS = [
    ("R0", lambda w, h: (0.0, h - TAP_HEIGHT)),
    ("R0", lambda w, h: (824.0, h - TAP_HEIGHT)),
    ("MX", lambda w, h: (0.0, 0.0)),
    ("R0", lambda w, h: (w - 784.5, h - TAP_HEIGHT)),
    ("R0", lambda w, h: (w - 1608.5, h - TAP_HEIGHT)),
    ("MX", lambda w, h: (w - 784.5, 0.0)),
]
TAP_TOLERANCE = 1.0
STATE_ORIENT = "MX"
STATE_HEIGHT_UP = 18.9
STATE_TOLERANCE = 0.01
BLOCKED_CORE_PCT = 4.0
CHANNEL_LIMIT = 50.0

SOUTH_GROUPS = ["sample bus", "timing-step bus", "symbol bus"]
EDGE_LAYERS = {"south": "Metal2", "north": "Metal2", "west": "Metal3", "east": "Metal3"}

SCAN_CHAINS = 8
CHAIN_CLOCK = ["core_clk"] * 7 + ["ring_clk"]
SYNC_FIRST = "sync_first_q"

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYER = "TopMetal2"

SLICE_ROW_LIMIT = 2
SLICE_EDGE_ROWS = 5

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

exceptions = []


def fail(message):
    exceptions.append(message)
    print("EXCEPTION: " + message)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}
        self.directions = {}


def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
        master = Master(match.group(1))
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        master.width, master.height = float(size.group(1)), float(size.group(2))
        master.block = re.search(r"CLASS BLOCK", body) is not None
        for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            master.directions[pin.group(1)] = direction.group(1) if direction else "INPUT"
            rects = re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
            if rects:
                master.pins[pin.group(1)] = [tuple(float(v) for v in rect) for rect in rects]
        masters[master.name] = master


def lef_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef"),
            os.path.join(sram, TAP_MASTER + ".lef"),
            os.path.join(sram, STATE_MASTER + ".lef")]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "R0"
        self.halo = None


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) for v in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+) \d+",
                               text, re.M):
            x, y, orient, count_x, step_x = row.groups()
            self.rows.append((int(x), int(y), int(count_x) * int(step_x), orient))
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.blockages = []
        self.partial = []
        self.special_layers = set()
        self.vias = {}
        for name, body in re.findall(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1",
                                     text, re.M | re.S):
            statements = [s.split() for s in body.split(";") if s.strip()]
            getattr(self, "read_" + name.lower())(statements)
        self.pin_net = {}
        for net, terminals in self.nets.items():
            for terminal in terminals:
                self.pin_net[terminal] = net

    def read_vias(self, statements):
        for tokens in statements:
            if tokens[0] == "-":
                self.vias[tokens[1]] = set(t for t in tokens if t.startswith(("Metal", "TopMetal")))

    def read_components(self, statements):
        for tokens in statements:
            if tokens[0] != "-":
                continue
            component = Component(tokens[1], tokens[2])
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    component.status = token
                    component.x, component.y = int(tokens[index + 2]), int(tokens[index + 3])
                    component.orient = DEF_ORIENT[tokens[index + 5]]
                elif token == "HALO":
                    values = [t for t in tokens[index + 1:index + 6] if t != "SOFT"][:4]
                    component.halo = tuple(int(v) for v in values)
            self.components[component.name] = component

    def read_pins(self, statements):
        for tokens in statements:
            if tokens[0] != "-":
                continue
            pin = {"name": tokens[1], "net": None, "use": "SIGNAL", "shapes": []}
            pending = []
            for index, token in enumerate(tokens):
                if token == "NET":
                    pin["net"] = tokens[index + 1]
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
                elif token == "LAYER":
                    pending.append((tokens[index + 1], [int(tokens[index + k]) for k in (3, 4, 7, 8)]))
                elif token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orient = tokens[index + 5]
                    pin["shapes"] += [(layer, oriented(rect, x, y, orient)) for layer, rect in pending]
                    pending = []
            self.pins[pin["name"]] = pin

    def read_blockages(self, statements):
        for tokens in statements:
            if tokens[0] == "-" and tokens[1] == "PLACEMENT":
                rect = tokens.index("RECT")
                box = tuple(int(tokens[rect + k]) for k in (2, 3, 6, 7))
                if "PARTIAL" in tokens:
                    self.partial.append((float(tokens[tokens.index("PARTIAL") + 1]), box))
                self.blockages.append(("SOFT" in tokens or "PARTIAL" in tokens, box))

    def read_specialnets(self, statements):
        for tokens in statements:
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON") \
                        and index + 1 < len(tokens):
                    self.special_layers.add(tokens[index + 1])
                if token in self.vias:
                    self.special_layers |= self.vias[token]

    def read_nets(self, statements):
        for tokens in statements:
            if tokens[0] != "-":
                continue
            terminals = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                terminals.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            self.nets[tokens[1]] = terminals
            for position, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and position + 1 < len(tokens):
                    self.net_layers.add(tokens[position + 1])

    def core(self):
        boxes = [(x, y, x + width, y + self.row_height) for x, y, width, _ in self.rows]
        boxes += [box for box in self.macro_boxes.values()]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def oriented(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
             "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
             "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
             "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orient]
    (ax, ay), (bx, by) = turns(x1, y1), turns(x2, y2)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def box_of(component, masters, dbu):
    master = masters[component.master]
    width, height = round(master.width * dbu), round(master.height * dbu)
    if component.orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_x(component, masters, dbu, pin):
    """Centre x of a master pin for R0, MX, MY and R180 placements."""
    master = masters[component.master]
    x1, _, x2, _ = master.pins[pin][0]
    centre = (x1 + x2) / 2.0
    if component.orient in ("MY", "R180"):
        centre = master.width - centre
    return component.x + centre * dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def prepare(design, masters):
    for component in design.components.values():
        if component.master not in masters:
            fail("component %s uses master %s, which no LEF defines" % (component.name, component.master))
    design.row_height = round(3.78 * design.dbu)
    design.site_width = round(0.48 * design.dbu)
    design.macro_boxes = {name: box_of(c, masters, design.dbu)
                          for name, c in design.components.items()
                          if c.master in masters and masters[c.master].block}


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def utilization(design, masters):
    core = design.core()
    area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is not None:
            area += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / float(design.dbu) ** 2
    return 100.0 * area / core_area


def check_utilization(floorplan, placed, masters):
    at_floorplan = utilization(floorplan, masters)
    at_placement = utilization(placed, masters)
    print("utilization: %.2f %% at the floorplan, %.2f %% placed" % (at_floorplan, at_placement))
    if abs(at_floorplan - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail("utilization at the floorplan is %.2f %%, target %.0f +- %.0f %%"
             % (at_floorplan, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def tap_index(name):
    match = re.search(r"g_lane\[(\d+)\]\.u_mac_lane\.g_bank\[(\d+)\]", unescape(name))
    return (int(match.group(1)), int(match.group(2))) if match else None


def check_macros(design, masters):
    dbu = float(design.dbu)
    core = design.core()
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    taps = {}
    states = []
    for name, component in design.components.items():
        master = masters.get(component.master)
        if master is None or not master.block:
            continue
        if component.status not in ("FIXED", "COVER"):
            fail("macro %s is %s, not fixed" % (name, component.status))
        if component.x % 5 or component.y % 5:
            fail("macro %s is off the 5 nm manufacturing grid" % name)
        if (component.x - core[0]) % design.site_width or (component.y - core[1]) % design.row_height:
            fail("macro %s is off the site and row grid" % name)
        box = design.macro_boxes[name]
        if not covers(core, box):
            fail("macro %s lies outside the core" % name)
        if component.master == TAP_MASTER:
            index = tap_index(name)
            if index is None:
                fail("tap macro %s does not follow the lane and bank naming" % name)
            else:
                taps[index] = component
        elif component.master == STATE_MASTER:
            states.append(component)
    for a in design.macro_boxes:
        for b in design.macro_boxes:
            if a < b and overlaps(design.macro_boxes[a], design.macro_boxes[b]):
                fail("macros %s and %s overlap" % (a, b))

    if len(taps) != 6:
        fail("found %d tap macros, expected 6" % len(taps))
        return
    lanes = len(set(lane for lane, _ in taps))
    banks = 6 // lanes
    for (lane, bank), component in sorted(taps.items()):
        orient, place = TAP_SLOTS[lane * banks + bank]
        expected = place(width, height)
        actual = ((component.x - core[0]) / dbu, (component.y - core[1]) / dbu)
        if component.orient != orient:
            fail("tap macro of lane %d bank %d is %s, expected %s" % (lane, bank, component.orient, orient))
        if max(abs(actual[0] - expected[0]), abs(actual[1] - expected[1])) > TAP_TOLERANCE:
            fail("tap macro of lane %d bank %d at (%.2f, %.2f), expected (%.2f, %.2f) within %.1f um"
                 % (lane, bank, actual[0], actual[1], expected[0], expected[1], TAP_TOLERANCE))
        box = design.macro_boxes[component.name]
        edges = [(core[3] - box[3] if orient == "R0" else box[1] - core[1], design.row_height)]
        if expected[0] == 0.0:
            edges.append((box[0] - core[0], design.site_width))
        if expected[0] + TAP_WIDTH > width - TAP_TOLERANCE:
            edges.append((core[2] - box[2], design.site_width))
        for gap, grid in edges:
            if gap < 0 or gap >= grid:
                fail("tap macro of lane %d bank %d is not flush with the core edge (gap %.2f um)"
                     % (lane, bank, gap / dbu))

    if len(states) != 2:
        fail("found %d state macros, expected 2" % len(states))
        return
    states.sort(key=lambda c: c.x)
    boxes = [design.macro_boxes[c.name] for c in states]
    for component in states:
        if component.orient != STATE_ORIENT:
            fail("state macro %s is %s, expected %s" % (component.name, component.orient, STATE_ORIENT))
        up = (component.y - core[1]) / dbu
        if abs(up - STATE_HEIGHT_UP) > STATE_TOLERANCE:
            fail("state macro %s is %.2f um up, expected %.2f um" % (component.name, up, STATE_HEIGHT_UP))
    if boxes[0][1] != boxes[1][1] or boxes[0][2] > boxes[1][0]:
        fail("state macros are not side by side")
    centre = (boxes[0][0] + boxes[1][2]) / 2.0
    if abs(centre - (core[0] + core[2]) / 2.0) > design.site_width:
        fail("state macros are centred %.2f um off the core centre"
             % ((centre - (core[0] + core[2]) / 2.0) / dbu))


# ----------------------------------------------------------------------------
# Blocked core
# ----------------------------------------------------------------------------
def blocked_core(design):
    """Core area that no cell may use beyond the macros and their halos, in
    um2: neither a macro, nor a halo, nor a row free of hard blockages. A
    partial blockage counts at the share that it blocks."""
    core = design.core()
    clip = lambda b: (max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
    kept = []
    for name, box in design.macro_boxes.items():
        halo = design.components[name].halo or (0, 0, 0, 0)
        kept.append(clip((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    rows = [clip((x, y, x + width, y + design.row_height)) for x, y, width, _ in design.rows]
    hard = [clip(box) for soft, box in design.blockages if not soft]
    partial = [(density, clip(box)) for density, box in design.partial]
    boxes = [core] + kept + rows + hard + [box for _, box in partial]
    xs = sorted(set(b[0] for b in boxes) | set(b[2] for b in boxes))
    ys = sorted(set(b[1] for b in boxes) | set(b[3] for b in boxes))
    column = {x: i for i, x in enumerate(xs)}
    line = {y: j for j, y in enumerate(ys)}
    # weight of each grid cell: None for macro or halo, else the usable share
    usable = [[0.0] * (len(xs) - 1) for _ in range(len(ys) - 1)]

    def paint(box, value, only_if=None):
        if box[0] >= box[2] or box[1] >= box[3]:
            return
        for j in range(line[box[1]], line[box[3]]):
            cells = usable[j]
            for i in range(column[box[0]], column[box[2]]):
                if only_if is None or (cells[i] is not None and cells[i] > 0.0):
                    cells[i] = value(cells[i]) if callable(value) else value

    for box in rows:
        paint(box, 1.0)
    for density, box in partial:
        paint(box, lambda share, kept_share=density / 100.0: min(share, kept_share), only_if=True)
    for box in hard:
        paint(box, 0.0)
    for box in kept:
        paint(box, None)
    core_area = float(core[2] - core[0]) * (core[3] - core[1])
    free = 0.0
    for j, cells in enumerate(usable):
        height = ys[j + 1] - ys[j]
        for i, share in enumerate(cells):
            if share is None:
                core_area -= float(xs[i + 1] - xs[i]) * height
            else:
                free += share * (xs[i + 1] - xs[i]) * height
    return (core_area - free) / float(design.dbu) ** 2, \
        float(core[2] - core[0]) * (core[3] - core[1]) / float(design.dbu) ** 2


def check_blocked_core(design):
    blocked, core_area = blocked_core(design)
    share = 100.0 * blocked / core_area
    print("blocked core: %.0f um2, %.2f %% of the core (limit %.1f %%)" % (blocked, share, BLOCKED_CORE_PCT))
    if share > BLOCKED_CORE_PCT:
        fail("blocked core is %.2f %% of the core, above %.1f %%" % (share, BLOCKED_CORE_PCT))


def check_channel(design):
    """The pin escape channel under the state macros holds no row."""
    states = sorted((design.macro_boxes[name], design.components[name].halo or (0, 0, 0, 0))
                    for name, c in design.components.items() if c.master == STATE_MASTER)
    if len(states) != 2:
        fail("found %d state macros, expected 2" % len(states))
        return
    core = design.core()
    channel = (states[0][0][0] - states[0][1][0], core[1], states[1][0][2] + states[1][1][2],
               min(box[1] for box, _ in states))
    for x, y, width, _ in design.rows:
        if overlaps((x, y, x + width, y + design.row_height), channel):
            fail("a row at (%.2f, %.2f) um lies in the pin escape channel" % (x / float(design.dbu), y / float(design.dbu)))
            return
    print("pin escape channel: %.2f um high, %.2f um wide, no rows"
          % ((channel[3] - channel[1]) / float(design.dbu), (channel[2] - channel[0]) / float(design.dbu)))


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
def check_keepouts(design, masters):
    dbu = float(design.dbu)
    core = design.core()
    hard = [box for soft, box in design.blockages if not soft]
    keepouts = []
    for name, box in design.macro_boxes.items():
        halo = design.components[name].halo
        if halo is None or not any(halo):
            fail("macro %s has no halo" % name)
            continue
        keepouts.append((name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))

    # slivers between a macro and a core edge, and dead-end channels between
    # macros of one row, must lie under hard placement blockages
    regions = []
    for name, box in design.macro_boxes.items():
        for region in ((core[0], box[1], box[0], box[3]), (box[2], box[1], core[2], box[3]),
                       (box[0], core[1], box[2], box[1]), (box[0], box[3], box[2], core[3])):
            size = min(region[2] - region[0], region[3] - region[1])
            if 0 < size < design.row_height:
                regions.append(("sliver beside %s" % name, region))
        for other, other_box in design.macro_boxes.items():
            if other == name or other_box[1] != box[1] or other_box[3] != box[3]:
                continue
            gap = other_box[0] - box[2]
            if 0 < gap < CHANNEL_LIMIT * dbu:
                regions.append(("channel between %s and %s" % (name, other),
                                (box[2], box[1], other_box[0], box[3])))
    for label, region in regions:
        if not any(covers(blockage, region) for blockage in hard):
            fail("%s has no hard placement blockage" % label)

    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or master.block or component.status == "UNPLACED":
            continue
        box = box_of(component, masters, design.dbu)
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                fail("cell %s lies in the halo of %s" % (component.name, name))
        for blockage in hard:
            if overlaps(box, blockage):
                fail("cell %s lies on a hard placement blockage" % component.name)


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def read_pin_table(path):
    """Ports of the interface's port table, in order, with edge and group."""
    lines = open(path).read().splitlines()
    separators = [i for i, line in enumerate(lines) if re.match(r"^=+( +=+){4}\s*$", line)]
    if len(separators) < 3:
        fail("no port table in %s" % path)
        return []
    ports = []
    for line in lines[separators[1] + 1:separators[2]]:
        match = re.match(r"^(\w+)\s+(in|out)\s+(\d+)\s+\S+\s+(north|south|east|west)(?:,\s*(.*\S))?", line)
        if not match:
            fail("unreadable row of the port table: %s" % line)
            continue
        port, _, width, edge, group = match.groups()
        width = int(width)
        names = [port] if width == 1 else ["%s[%d]" % (port, bit) for bit in range(width)]
        ports += [(name, edge, group) for name in names]
    return ports


def check_pins(design, table):
    die = design.die
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    expected = {name: (edge, group) for name, edge, group in table}
    sides = {"south": [], "north": [], "west": [], "east": []}
    for name, pin in signal.items():
        if name not in expected:
            fail("pin %s is not in the interface port table" % name)
        if not pin["shapes"]:
            fail("pin %s is not placed" % name)
            continue
        layer, box = pin["shapes"][0]
        if layer not in SIGNAL_LAYERS:
            fail("pin %s is on %s, outside the signal layers" % (name, layer))
        side = {box[1] <= die[1]: "south", box[3] >= die[3]: "north",
                box[0] <= die[0]: "west", box[2] >= die[2]: "east"}.get(True)
        if side is None:
            fail("pin %s does not touch the die edge" % name)
            continue
        if layer != EDGE_LAYERS[side]:
            fail("pin %s on the %s edge is on %s, expected %s" % (name, side, layer, EDGE_LAYERS[side]))
        sides[side].append((box, name))
        if name in expected and expected[name][0] != side:
            fail("pin %s is on the %s edge, expected %s" % (name, side, expected[name][0]))
        for macro, macro_box in design.macro_boxes.items():
            if side in ("south", "north") and macro_box[0] < box[2] and box[0] < macro_box[2]:
                if (side == "south" and macro_box[1] == design.core()[1]) or \
                        (side == "north" and macro_box[3] == design.core()[3]):
                    fail("pin %s faces macro %s" % (name, macro))
            if side in ("west", "east") and macro_box[1] < box[3] and box[1] < macro_box[3]:
                if (side == "west" and macro_box[0] == design.core()[0]) or \
                        (side == "east" and design.core()[2] - macro_box[2] < design.site_width):
                    fail("pin %s faces macro %s" % (name, macro))
    for name, _, _ in table:
        if name not in signal:
            fail("port %s of the interface table has no pin" % name)

    south = [name for _, name in sorted(sides["south"], key=lambda entry: entry[0][0])]
    planned = [name for name, edge, _ in table if edge == "south"]
    if south != planned:
        first = next((i for i, (a, b) in enumerate(zip(south, planned)) if a != b), min(len(south), len(planned)))
        fail("south pin order differs from the interface table at position %d (%s, expected %s)"
             % (first, south[first] if first < len(south) else "none",
                planned[first] if first < len(planned) else "none"))
    groups = []
    for name in south:
        group = expected.get(name, ("", ""))[1]
        if not groups or groups[-1] != group:
            groups.append(group)
    if groups != SOUTH_GROUPS:
        fail("south buses run %s from west to east, expected %s" % (", ".join(groups), ", ".join(SOUTH_GROUPS)))
    west = [name for _, name in sorted(sides["west"], key=lambda entry: -entry[0][1])]
    if west != [name for name, edge, _ in table if edge == "west"]:
        fail("west pins from north to south differ from the interface table order")
    print("pins: %d south, %d west, %d east" % (len(sides["south"]), len(sides["west"]), len(sides["east"])))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def output_pins(design, masters, net):
    pins = []
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins.get(pin, {}).get("net") == net:
                pins.append((component, pin))
            continue
        master = masters.get(design.components[component].master) if component in design.components else None
        if master is not None and master.directions.get(pin) == "OUTPUT":
            pins.append((component, pin))
    return pins


def clock_port(design, masters, component):
    net = design.pin_net.get((component, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for terminal, pin in design.nets[net]:
            if terminal == "PIN":
                return pin
        drivers = [d for d in output_pins(design, masters, net) if d[0] != "PIN"]
        if len(drivers) != 1:
            return None
        driver = drivers[0][0]
        master = masters[design.components[driver].master]
        source = "CLK" if "CLK" in master.directions else "A"
        net = design.pin_net.get((driver, source))
    return None


def is_buffer(design, component):
    return component in design.components and re.match(r"sg13g2_buf_", design.components[component].master)


def scan_loads(design, net, seen):
    """Scan inputs reached from a net, through buffers."""
    loads = []
    for component, pin in design.nets.get(net, []):
        if pin == "SCD":
            loads.append(("flop", component))
        elif component == "PIN" and pin.startswith("scan_out["):
            loads.append(("port", pin))
        elif pin == "A" and is_buffer(design, component) and component not in seen:
            seen.add(component)
            loads += scan_loads(design, design.pin_net.get((component, "X")), seen)
    return loads


def check_chains(design, masters):
    scan_flops = set(name for name, component in design.components.items()
                     if "SCD" in masters.get(component.master, Master("")).directions)
    on_chain = set()
    for chain in range(SCAN_CHAINS):
        start = design.pins.get("scan_in[%d]" % chain, {}).get("net")
        if start is None:
            fail("scan_in[%d] has no net" % chain)
            continue
        flops = []
        net = start
        ended = False
        for _ in range(len(scan_flops) + 1):
            loads = scan_loads(design, net, set())
            ports = [name for kind, name in loads if kind == "port"]
            nexts = [name for kind, name in loads if kind == "flop"]
            if ports:
                if ports != ["scan_out[%d]" % chain] or nexts:
                    fail("scan chain %d ends on %s" % (chain, ", ".join(ports + nexts)))
                ended = True
                break
            if len(nexts) != 1:
                fail("scan chain %d forks or breaks after %d registers" % (chain, len(flops)))
                break
            flop = nexts[0]
            if flop in on_chain:
                fail("scan chain %d reaches %s a second time" % (chain, flop))
                break
            on_chain.add(flop)
            flops.append(flop)
            net = design.pin_net.get((flop, "Q"))
        if not ended:
            fail("scan chain %d does not reach scan_out[%d]" % (chain, chain))
        if not flops:
            continue
        clocks = set(clock_port(design, masters, flop) for flop in flops)
        if clocks != {CHAIN_CLOCK[chain]}:
            fail("scan chain %d is clocked by %s, expected %s"
                 % (chain, ", ".join(sorted(str(c) for c in clocks)), CHAIN_CLOCK[chain]))
        if SYNC_FIRST in flops[-1]:
            fail("scan chain %d ends on synchronizer stage %s" % (chain, flops[-1]))
        print("scan chain %d: %d registers on %s" % (chain, len(flops), ", ".join(sorted(str(c) for c in clocks))))
    missing = scan_flops - on_chain
    if missing:
        fail("%d scan registers are on no chain, such as %s" % (len(missing), sorted(missing)[0]))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def check_layers(design, scripts):
    settings = 0
    for path in scripts:
        for number, line in enumerate(open(path), 1):
            if not re.match(r"\s*set_routing_layers\b", line):
                continue
            settings += 1
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
                for layer in (low, high):
                    if layer not in SIGNAL_LAYERS:
                        fail("%s:%d routes %s nets on %s, outside %s to %s"
                             % (path, number, kind, layer, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    if settings == 0:
        fail("no set_routing_layers in the flow scripts")
    for layer in design.net_layers:
        if layer not in SIGNAL_LAYERS:
            fail("signal wires on %s" % layer)
    pin_layers = set(layer for pin in design.pins.values() for layer, _ in pin["shapes"])
    if CHIP_LAYER in design.special_layers | pin_layers:
        fail("the block uses %s, which is left to the chip" % CHIP_LAYER)


# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
def read_slice_plan(path):
    plan = []
    for line in open(path).read().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 7:
            register, lane, bank, bit, x, y, name = fields
            plan.append((register, lane, bank, int(bit), float(x), float(y), name))
    return plan


def check_slices(design, masters, plan):
    dbu = float(design.dbu)
    if not plan:
        fail("the slice plan is empty")
        return
    planned = set(entry[6] for entry in plan)
    for name, component in design.components.items():
        register = "CLK" in masters.get(component.master, Master("")).directions
        if register and name not in planned and \
                re.search(r"u_mac_lane\.(tap_rd_q|tap_wr_q|acc_[iq]_q|prod_\w*?_q)\[\d+\]", unescape(name)):
            fail("lane register %s is not in the slice plan" % name)
    macros = {tap_index(name): design.components[name] for name in design.macro_boxes
              if design.components[name].master == TAP_MASTER and tap_index(name)}
    registers = {}
    for register, lane, bank, bit, x, y, name in plan:
        component = design.components.get(name)
        if component is None:
            fail("slice register %s is missing from the placed design" % name)
            continue
        if component.status != "FIXED":
            fail("slice register %s is %s, not fixed" % (name, component.status))
        rows = abs(component.y - round(y * dbu)) / float(design.row_height)
        if rows > SLICE_ROW_LIMIT:
            fail("slice register %s is %.1f rows from its planned row" % (name, rows))
        elif component.x != round(x * dbu) or component.y != round(y * dbu):
            fail("slice register %s moved from its planned place" % name)
        registers.setdefault((register, lane, bank), []).append((bit, component.x, name))
        if register in ("tap_rd_q", "tap_wr_q"):
            macro = macros.get((int(lane), int(bank) if bank != "-" else 0))
            if macro is None:
                fail("slice register %s has no tap macro" % name)
                continue
            pin = "A_DOUT[%d]" % (bit % 64) if register == "tap_rd_q" else "A_DIN[%d]" % bit
            column = pin_x(macro, masters, design.dbu, pin)
            box = box_of(component, masters, design.dbu)
            if not box[0] <= column <= box[2]:
                fail("slice register %s is not under its macro pin %s" % (name, pin))
            macro_box = design.macro_boxes[macro.name]
            distance = macro_box[1] - box[3] if macro.orient == "R0" else box[1] - macro_box[3]
            if distance < 0 or distance > SLICE_EDGE_ROWS * design.row_height:
                fail("slice register %s is %.2f um from the pin edge of its macro" % (name, distance / dbu))
    for (register, lane, bank), bits in registers.items():
        order = [name for _, _, name in sorted(bits, key=lambda entry: (entry[1], entry[0]))]
        if order != [name for _, _, name in sorted(bits)]:
            fail("%s of lane %s bank %s is not in bit order from west to east" % (register, lane, bank))
    print("slices: %d registers in %d groups" % (len(plan), len(registers)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed design to the floorplan and scan targets of the "
                    "specification, sections 7.2 and 11, and exits 1 on any exception.")
    parser.add_argument("placed_def", nargs="?", help="placed DEF, the same as --def")
    parser.add_argument("--def", dest="placed", default="build/eq_bank/6_place.def")
    parser.add_argument("--floorplan", help="floorplan DEF, by default beside the placed one")
    parser.add_argument("--slices", help="slice plan, by default in the placed DEF's reports")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--scripts", nargs="+", default=sorted(glob.glob("flow/scripts/*.tcl")))
    args = parser.parse_args()
    if args.placed_def:
        args.placed = args.placed_def
    build = os.path.dirname(args.placed)
    args.floorplan = args.floorplan or os.path.join(build, "2_floorplan.def")
    args.slices = args.slices or os.path.join(build, "reports", "slice_plan.txt")

    for path in [args.placed, args.floorplan, args.slices, args.interface] + args.scripts + lef_files():
        if not os.path.isfile(path):
            print("EXCEPTION: missing input %s" % path)
            print("FLOORPLAN CHECK FAIL")
            return 1

    masters = {}
    for path in lef_files():
        read_lef(path, masters)
    placed = Design(args.placed)
    floorplan = Design(args.floorplan)
    prepare(placed, masters)
    prepare(floorplan, masters)

    check_utilization(floorplan, placed, masters)
    check_blocked_core(floorplan)
    check_channel(floorplan)
    check_macros(placed, masters)
    check_keepouts(placed, masters)
    check_pins(placed, read_pin_table(args.interface))
    check_chains(placed, masters)
    check_layers(placed, args.scripts)
    check_slices(placed, masters, read_slice_plan(args.slices))

    if exceptions:
        print("FLOORPLAN CHECK FAIL (%d exceptions)" % len(exceptions))
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("EXCEPTION: the check stopped: %r" % error)
        print("FLOORPLAN CHECK FAIL")
        sys.exit(1)
