# ============================================================================
# congestion_regions.py : global route usage around the state macros
# ============================================================================
# openroad -python -exit scripts/congestion_regions.py DATABASE
import sys

from openroad import Design, Tech

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

TAP_MASTER = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
STATE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def main(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    grid = block.getGCellGrid()
    if grid is None or not grid.getGridX():
        print("CONGESTION FAIL: no global route grid in %s" % path)
        return 1
    dbu = block.getDbUnitsPerMicron()
    layers = block.getTech()
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    die = block.getDieArea()
    xs.append(die.xMax())
    ys.append(die.yMax())

    def box(inst):
        b = inst.getBBox()
        return b.xMin(), b.yMin(), b.xMax(), b.yMax()

    states = sorted(box(i) for i in block.getInsts() if i.getMaster().getName() == STATE_MASTER)
    taps = [box(i) for i in block.getInsts() if i.getMaster().getName() == TAP_MASTER]
    core = block.getCoreArea()
    south = sorted(b for b in taps if b[1] == core.yMin())
    if len(states) != 2 or len(south) != 2:
        print("CONGESTION FAIL: expected 2 state macros and 2 south tap macros")
        return 1
    um = lambda value: int(round(value * dbu))
    state_top = states[0][3]
    west_bank, east_bank = south
    regions = [
        ("channel under the state macros", (states[0][0], 0, states[1][2], states[0][1])),
        ("west end of state macro 0", (states[0][0] - um(30), 0, states[0][0], state_top + um(30))),
        ("gap between the state macros", (states[0][2], 0, states[1][0], state_top + um(30))),
        ("east end of state macro 1", (states[1][2], 0, states[1][2] + um(30), state_top + um(30))),
        ("pocket east of tap bank 2", (west_bank[2], 0, states[0][0], state_top)),
        ("pocket west of tap bank 5", (states[1][2], 0, east_bank[0], state_top)),
        ("over bank 2's north edge", (west_bank[0], west_bank[3], west_bank[2] + um(200), west_bank[3] + um(60))),
        ("over bank 5's north edge", (east_bank[0] - um(200), east_bank[3], east_bank[2], east_bank[3] + um(60))),
        ("band above the state macros", (west_bank[2], state_top, east_bank[0], west_bank[3])),
    ]
    print("%-32s %6s  %s" % ("region", "gcells", "  ".join("%-24s" % layer for layer in LAYERS)))
    print("%-32s %6s  %s" % ("", "", "  ".join("%-24s" % "mean %, full, over" for _ in LAYERS)))
    for name, (x1, y1, x2, y2) in regions:
        cols = [i for i in range(len(xs) - 1) if xs[i] < x2 and xs[i + 1] > x1]
        rows = [j for j in range(len(ys) - 1) if ys[j] < y2 and ys[j + 1] > y1]
        fields = []
        for layer_name in LAYERS:
            layer = layers.findLayer(layer_name)
            used = total = 0.0
            full = 0
            over = 0
            for i in cols:
                for j in rows:
                    capacity = grid.getCapacity(layer, i, j)
                    usage = grid.getUsage(layer, i, j)
                    if capacity <= 0:
                        if usage > 0:
                            over += 1
                        continue
                    used += usage
                    total += capacity
                    if usage > capacity:
                        over += 1
                    elif usage == capacity:
                        full += 1
            mean = 100.0 * used / total if total else 0.0
            fields.append("%-24s" % ("%5.1f %6d %5d" % (mean, full, over)))
        print("%-32s %6d  %s" % (name, len(cols) * len(rows), "  ".join(fields)))
    # The stored usage includes the tracks that the layer adjustments and
    # the obstructions take, so a gcell under a macro reads full.
    print("usage over the track count of each gcell, derating and obstructions included")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
