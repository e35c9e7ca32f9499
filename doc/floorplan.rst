.. ============================================================================
.. floorplan.rst : outline, macros, pins, power grid and slices
.. ============================================================================

================================================
Fougeres-EQ equalizer bank: floorplan and grid
================================================

1. Floorplan
============

The block is a 2:1 rectangle with its long edge south. Six tap macros stand
in two rows along the north and south core edges, with their pins facing the
central channel, and the two state macros sit side by side above the south
band. At ``LANES = 1`` the one lane owns all six banks and occupies the
channel between them. The scheduler and the configuration table fill the
west and middle of the channel and the north gap between the macro pairs,
the loop unit sits above the state macros, and the sample and symbol stages
sit beside the state macros near the south pins. The band under the state
macros holds no cells (section 1.3). The flow scripts find every macro,
register and pin by query, so the plan below holds for any netlist that
keeps the instance names of the specification.

1.1 Outline
-----------

The core is sized for 52 % utilization (cells and macros over the core) from
the synthesis of the frozen RTL at one lane, in whole rows (3.78 um) and
whole sites (0.48 um), twice as wide as it is tall. The derivation is given
in the following table, from the floorplan report of run r6 (commit
c881b19, the RTL of the freeze). The cell area is the synthesized netlist
without the buffers that ABC inserts, before scan replacement.

===================== ========================= ==========================================
Quantity              Value                     Source
===================== ========================= ==========================================
Standard cell area    897,576 um2               synthesis, 55,886 logic cells
Macro area            3,136,163 um2             6 x 784.48 x 626.7 + 2 x 784.48 x 118.78
Core area at 52 %     7,757,152 um2             (cells + macros) / 0.52
Core height           1,969.38 um               521 rows, nearest to sqrt(area / 2)
Core width            3,938.88 um               8,206 sites, nearest to twice the height
Utilization           52.00 %                   cells and macros over the core
Die/core margin       10.08 um, 11.34 um        21 sites in x, 3 rows in y
Die                   3,959.04 x 1,992.06 um    core and margins
===================== ========================= ==========================================

The plan's estimate of 0.75 mm2 of cells gave a core of about 3,866 x
1,933 um; the synthesized cells came out 20 % larger. The outline above is
the one recorded for RTL freeze. No core ring is used, because the TopMetal1
straps carry the supply pins to the die edge (section 3). The margin only
keeps cells clear of the signal pins, and the core origin lies on the
Metal2 and Metal3 track grids.

1.2 Macros
----------

Each macro is placed at the position given in the specification, section
11.2, set back where needed to the site grid in x and the row grid in y, so
that every macro lies on the 5 nm manufacturing grid and the rows beside it
end on whole sites. The resulting positions are given in the following
table, in core coordinates.

============= ========== ============ ===================== ==========================
Macro         Lane, bank Orientation  Lower-left (um)       Specification (um)
============= ========== ============ ===================== ==========================
tap macro     0, 0       R0           (0.00, 1,341.90)      (0, H - 626.7)
tap macro     0, 1       R0           (824.16, 1,341.90)    (824, H - 626.7)
tap macro     0, 4       R0           (2,329.92, 1,341.90)  (W - 1,608.5, H - 626.7)
tap macro     0, 3       R0           (3,154.08, 1,341.90)  (W - 784.5, H - 626.7)
tap macro     0, 2       MX           (0.00, 0.00)          (0, 0)
tap macro     0, 5       MX           (3,154.08, 0.00)      (W - 784.5, 0)
state macro   0          MX           (1,164.96, 381.78)    centred, about 380 um up
state macro   1          MX           (1,989.12, 381.78)    centred, about 380 um up
============= ========== ============ ===================== ==========================

The macros of each north pair, and the two state macros, are 824.16 um
apart (1,717 sites), which leaves a 39.68 um channel between them. The east
macros end 0.32 um short of the east core edge and the north macros 0.78 um
short of the north core edge, since neither 784.48 um nor 626.7 um is a
whole number of sites or rows. These slivers are blocked (section 1.3). The
script assigns the slots by the global bank index (lane x banks + bank) in
the order west top, west inner, west south, east top, east inner and east
south, which gives the table above at one lane (banks 0 to 5 of lane 0).

1.3 Halos and blockages
-----------------------

Every macro carries a halo of 10.08 um on its east and west sides and 1.0 um
on its north and south edges, and the rows are cut to the same halo. All
pins of a macro lie on one edge, so the small north and south halo lets the
slice registers sit right under the pins. It still clears the 0.6 um
wide-metal spacing between a cell rail and the macro's Metal1 obstruction.
The first whole row lies 3.78 um below a north macro and 4.56 um above a
south macro.

Hard placement blockages cover the areas given in the following table.

================================= ===========================================
Area                              Reason
================================= ===========================================
0.32 um strip at the east edge    sliver left by the grid
0.78 um strip at the north edge   sliver left by the grid
channel between each north pair   dead end with no pins, 626.7 um deep
gap between the state macros      dead end with no pins
band along the south edge, from   the state macros block Metal1 to Metal4,
one south tap macro to the other, the only vertical layers, so nets from
up to the state macros            cells there had to pass the macros' ends
================================= ===========================================

The band under the state macros was added after run r6, whose congestion
map (two global-route iterations) put 15,640 of 23,959 overflows in the rows
at and around the state macros, with 15,821 cells placed in the band. With
the band blocked (run x2, same netlist) the rows from the core edge to 500
um above it held 18 overflows; the rest moved with the configuration table
(section 5). That first band ran only one halo past the state macros, and
the cells then filled the pockets beside it; after the tree the overflow
gathered over the north edge of tap bank 2 next to the west pocket (2,025
after three iterations, run c8). With the band from one south tap macro to
the other (run x5) it was 591, and setup after the tree -1.233 ns against
-1.165 ns.

The band stays blocked, although it takes about 1,600 x 380 um, near 8 % of
the core. The south pins run from x 826.56 to 3,222.72 um, and the state
macros cover x 1,175 to 2,784 um of that range, so the macros cannot move
onto the south edge without standing over 69 of the 101 south pins, which
lie on Metal2 below the macros' Metal1 to Metal4 blockage. Opening the band
brought back the overflow of runs r6 and c8, while the port paths meet their
budgets across it: in sign-off of release run 6 with the ECO the worst
sample input path had 4.31 ns of slack and ``symbol_ready`` 0.76 ns, and
port skew passed at every corner. The cost is the density elsewhere, which
the closing runs measure as overflow and setup.

2. Pins
=======

The pin order is read at run time from the port table of the interface
document, so the document and the layout cannot drift apart. The pins are
placed as given in the following table, in die coordinates. South pins lie
on Metal2 and side pins on Metal3, each on a routing track.

========= ======== ================================================ ===============================
Edge      Layer    Order                                            Position
========= ======== ================================================ ===============================
south     Metal2   sample bus, timing-step bus, symbol bus, bits    x 826.56 to 3,222.72, 23.04 um
                   ascending west to east, in table order           pitch, 69.12 um between buses
west      Metal3   ring in, clocks, resets, scan, north to south    y 1,209.60 to 826.56, 10.08 um
                                                                    pitch, centred on the channel
east      Metal3   ring out                                         at the height of the ring
                                                                    input of the same bit
========= ======== ================================================ ===============================

The south pins lie between the two south tap macros with at least 20 um to
spare, and the side pins between the north and south tap macros, so no pin
faces a macro. ``core_clk`` and ``ring_clk`` enter near the middle of the
west edge, where the clock trunk starts. Each ring output leaves at the
height of its input, so the ring continues straight into the next block.

3. Power grid
=============

3.1 Structure
-------------

The grid has the layers given in the following table. VDD and VSS straps
alternate on each layer. The SRAMs' VDD! and VDDARRAY! pins both join VDD,
and VSS! joins VSS. Nothing is drawn on TopMetal2, which is left to the chip.

========== ============ ======== ================= ===========================================
Layer      Direction    Width    Pitch per net     Role
========== ============ ======== ================= ===========================================
Metal1     east-west    0.44 um  3.78 um (rows)    cell rails
TopMetal1  north-south  3.2 um   75.6 um           straps die edge to die edge, supply pins
Metal5     east-west    2.0 um   30.0 um           over each SRAM, across its Metal4 pins
========== ============ ======== ================= ===========================================

The rails join the TopMetal1 straps through via stacks at every crossing.
Over an SRAM the Metal5 straps join its Metal4 supply pins and the TopMetal1
straps above. The VDD! pins reach only 38.8 um in from the pin edge and the
VDDARRAY! pins start at 45.5 um, so in the macro's own frame the VDD straps
lie at 10 um plus multiples of 30 um. One of them then crosses the VDD! pins
in either orientation and none ends on a pin edge. ``check_power_grid``
finds every shape of VDD and VSS connected, every macro supply pin included.

3.2 Current
-----------

The block's current is an estimate, given in the following table at the
typical corner (1.2 V). The cells' figure comes from the static power
report of the first synthesis at 87.5 MHz with 10 % input activity, plus 30
% for wires and the clock tree. It corresponds to about 60 mW per mm2 of
cell area, or about 45 mW for the plan's 0.75 mm2. The macros' figure takes
the datasheet power with one access in every cycle, which is more than a
pass uses.

================ ======================================== ========= =========
Load             Basis                                    Power     Current
================ ======================================== ========= =========
Cells            65 mW reported, plus 30 %                85 mW     71 mA
Tap macros (6)   156.4 uW/MHz at 87.5 MHz each            82 mW     68 mA
State macros (2) 72.6 uW/MHz at 87.5 MHz each             13 mW     11 mA
Total                                                     180 mW    150 mA
================ ======================================== ========= =========

3.3 Static IR drop
------------------

The budget is 3 % of the supply, 36 mV on each rail. The worst case is a
strap fed only at its two ends, at the north and south die edges. The worst
strap crosses a north and a south tap macro (1.1 mA from each, since about
10 straps of a net cross a macro) and a 75.6 um column of the channel at up
to 50 % local density (1.9 mA). The drop along each path is given in the
following table.

================================ ============================ =========== =========
Segment                          Resistance                   Current     Drop
================================ ============================ =========== =========
TopMetal1 strap, uniform load    0.021 ohm/sq x 2,037 um /    4.1 mA      6.9 mV
                                 3.2 um = 13.4 ohm, I R / 8
Via stack Metal1 to TopMetal1    about 11 ohm (20 ohm a cut   19 uA       0.2 mV
                                 on Via1 to Via4 over 8 cuts,
                                 4 ohm on TopVia1 over 3)
Metal1 rail between straps       0.307 ohm/um over 75.6 um,   0.25 uA/um  0.05 mV
                                 i r L2 / 8
Total                                                                     7.2 mV
================================ ============================ =========== =========

The drop is about 0.6 % of the supply on each rail. A chip grid on TopMetal2
that crosses every strap feeds it along its length, and the strap term then
falls to a small part of the figure above. The straps are 3.2 um wide rather
than the platform's 2.2 um, so that the block's share stays well inside its
limit and leaves room for the chip's own drop.

3.4 Current density
-------------------

The technology LEF gives average DC current limits per um of width or per
cut. The worst currents are given in the following table.

========================== ===================== ============= ======
Element                    Limit                 Worst current Use
========================== ===================== ============= ======
TopMetal1 strap, 3.2 um    15 mA/um, 48 mA       2.1 mA        4 %
Metal1 rail, 0.44 um       1 mA/um, 0.44 mA      9.3 uA        2 %
Via1 to Via4               0.4 mA a cut          19 uA, 8 cuts 1 %
Metal5 macro strap, 2.0 um 2 mA/um, 4 mA         0.29 mA       7 %
TopVia1                    1.4 mA a cut          0.57 mA, 3    14 %
========================== ===================== ============= ======

The Metal5 and TopVia1 figures assume that half of a tap macro's current
flows into its VDD! pins through the one strap that crosses them.

4. Slices
=========

The lane registers that meet a macro data pin, and the product and
accumulator pipelines, are placed and fixed before global placement. The
slice script finds the read and write registers through their connections
to the macro pins and checks their names against the bit they serve. The
plan is given in the following table. Rows are counted from the pin edge,
row 0 being the first whole row outside the halo.

=========================== ======= ======================== ====================================
Register                    Width   Rows                     Bit position
=========================== ======= ======================== ====================================
tap_rd_q                    64 a    0 and 1 at the bank's    D pin under A_DOUT[i], even bits in
                            bank    pin edge                 row 0, odd bits in row 1
tap_wr_q                    64      2 and 3 at bank 0's      Q pin of a mirrored cell under
                                    pin edge                 A_DIN[i], even bits in row 2
prod_*_q, acc_i_q, acc_q_q  24 to   one row each, every      spread evenly over one macro width,
                            36      third row up from the    centred on the lane's banks
                                    middle of the channel
=========================== ======= ======================== ====================================

A scan flop (16.8 um) is wider than the 11.24 um pin pitch but narrower than
two pitches, so with alternate bits in two rows every bit sits under its own
pin, in bit order with bit 0 at the west. Where a cell would run past a row
end or overlap its neighbour, the script shifts it along the row and keeps
the order. The product and accumulator registers meet no macro pin. They
stand one to a row so that the multipliers and adders fill the two rows
between them. At two lanes 1,142 registers are placed this way. Repair and
legalization leave them where they are, and the slice plan in the reports
records each one.

5. Placement
============

Global placement runs at a target density of 0.40 with one site of padding
on either side of each cell, neither timing-driven nor routability-driven.
Scan chains are then stitched by location, and ``repair_design``, setup
repair with ideal clocks (0.2 ns margin) and detailed placement follow. The
global-route layer adjustments (0.5 on Metal2, 0.35 on Metal3, 0.15 on
Metal4 and Metal5) are set only for the congestion estimate after
placement, because the placer reads them as well and would inflate the
cells. Signal routing is limited to Metal2 to Metal5.

The settings came from the congestion maps of the frozen RTL, given in the
following table. Every run placed the same netlist (commit c881b19) at the
slow corner with 5 % OCV and ideal clocks; the overflow is the global
route's total after the number of iterations given.

======== ============================== ========= ================== =================
Run      Change                         Setup WNS Overflow           Where
======== ============================== ========= ================== =================
r6       density 0.55                   +0.068 ns 23,959 (2 it.),    at and around the
                                                  13,072 (30 it.)    state macros
x2       band under the state macros    +0.028 ns 23,149 (2 it.)     configuration
         blocked                                                     table, north gap
x3       x2 and density 0.40            +0.027 ns 11,026 (2 it.),    west of the
                                                  5,526 (5 it.)      channel
x3n      x3 with 0.5 and 0.35 on        +0.027 ns 401 (5 it.)        above bank 2
         Metal2 and Metal3
x4       x2 and routability-driven      failed    legalization
                                                  failed (DPL-0036)
======== ============================== ========= ================== =================

The configuration table's two 240-to-1 read trees and the 240-bit buses
between it and the scheduler are the densest wiring of the block. At 0.55
they packed into the west of the channel and the north gap; at 0.40 the
logic spreads over most of the channel, as the placement picture shows. The
worst setup paths after repair run from the accumulator's first-term flag
into the accumulator (+0.027 ns, run x3).
6. Floorplan check
==================

``scripts/check_floorplan.py`` holds the placed design and the flow's
settings to the targets of the specification, sections 7.2 and 11. It
reads the placed and floorplan DEF files, the slice plan, the interface's
port table and the flow scripts. It reports each exception and exits 1 if
there is any. The checks are given in the following table.

================= ==============================================================
Item              Rule
================= ==============================================================
utilization       52 % within one point at the floorplan, with the placed figure
                  reported
macros            orientation and position of every slot within 1 um, flush with
                  the core edges within one site or row, on the manufacturing
                  and site grids, fixed and apart, and the state macros side by
                  side, centred and about 380 um up
keep-outs         a halo on every macro, hard blockages over slivers and
                  dead-end channels, no cell in a halo or on a blockage
pins              every port on its edge and layer, south order and bus order
                  as the port table, west order as the table, no pin facing a
                  macro
scan chains       eight chains from scan_in to scan_out, one clock each
                  (core_clk for 0 to 6, ring_clk for 7), none ending on a
                  synchronizer's first stage, every scan flop on a chain
routing layers    every set_routing_layers of the flow within Metal1 to Metal5,
                  signal pins and wires within them, nothing on TopMetal2
slices            every lane register in the plan, fixed, at its planned place
                  and within two rows of its row, tap registers under their
                  macro pins, bit order from west to east
================= ==============================================================

``tests/cases/gen_floorplan_bad.py`` writes a small broken design into
``tests/cases``, with one fault for each item above, and the check reports
all of them.
