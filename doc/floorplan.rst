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
central channel, and the two state macros sit side by side on a pin escape
channel along the south core edge, between the south tap macros. At ``LANES = 1`` the one lane owns all six banks and occupies the
channel between them. The scheduler and the configuration table fill the
west and middle of the channel and the north gap between the macro pairs,
the loop unit sits above the state macros, and the sample and symbol stages
sit above and beside the state macros near the south pins. The pin escape
channel under the state macros holds no rows (section 1.3). The flow scripts find every macro,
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
state macro   0          MX           (1,164.96, 18.90)     centred, 18.9 um up
state macro   1          MX           (1,989.12, 18.90)     centred, 18.9 um up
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
gap between the state macros      kept for the pin nets that leave the pin
                                  escape channel northwards
two rows and the pin halo above   NW.b1: a cell's NWell in the first row
the state macros, a side halo     came 1.565 um from the macros' own, against
past each end                     1.8 um (release runs 4 and 6)
================================= ===========================================

The state macros stand on a pin escape channel of five rows (18.9 um)
along the south core edge. The channel spans the macros and their side
halos, from x 1,154.88 to 2,783.68 um in core coordinates, and holds no
rows, so no cell or fill cell stands in it and the Metal1 rails stop at its
ends. The state macros block Metal1 to Metal4, the only vertical routing
layers, and 34 south pins lie under each of them, with ``timing_step[7]``
under their gap. The nets of those pins leave on their Metal2 stubs, run
along the channel on Metal3 to a macro end or the gap, and then go north.
The channel is sized for all 34 nets of one macro leaving the same way:
global route derates Metal3 by 0.2, so 34 / 0.8 = 42.5, or 43 tracks of
0.42 um (18.06 um), and the row grid gives five rows with 45 tracks. The
die margin below the core (11.34 um, 27 Metal3 tracks) and Metal5 over the
channel stay spare, and the TopMetal1 straps cross it.

The pockets beside the state macros, east of tap bank 2 and west of bank 5,
are open. Up to release 1.1 the state macros stood 381.78 um up over a
blocked band from one south tap macro to the other (about 0.90 mm2). That
band came from a plan that put the input and output stages under the state
macros, and runs r6, c8 and x5 showed its reasons: cells under the state
macros reached the logic above only past the macros' ends, and with only
that part blocked the cells filled the pockets and the overflow after the
tree gathered over bank 2's north edge (2,025 after three iterations in
run c8, 591 with the whole band blocked in run x5). With the state macros
on the channel the pockets are 146 um high instead of 500 um. Trials f1 to
f5 of the south band's run record placed the frozen netlist with the
pockets open, blocked and under a 25 % partial blockage, at densities 0.40
and 0.32, through the tree and global route. None overflowed, Metal3 over
bank 2's north edge was used less than in release 1.1 (55.1 % against 67.9
%, open pockets), and the partial blockage kept every cell out as a hard
one does. The open pockets gave the least blocked core, and the density
stays 0.40 (section 5).

The core that no cell may use beyond the macros and their halos, counting
blockages, cut rows and the channel, is 84,099 um2 (1.08 % of the core,
against 12.25 % in release 1.1). The floorplan check (section 6) prints it
from the floorplan DEF and fails above 4 %.

2. Pins
=======

The pin order is read at run time from the port table of the interface
document, so the document and the layout cannot drift apart. The pins are
placed as given in the following table, in die coordinates. South pins lie
on Metal2 and side pins on Metal3, each on a routing track.

========= ======== ================================================ ===============================
Edge      Layer    Order                                            Position
========= ======== ================================================ ===============================
south     Metal2   sample bus, timing-step bus, symbol bus, bits    x 830.88 to 3,127.20, 22.08 um
                   ascending west to east, in table order           pitch, 66.24 um between buses
west      Metal3   ring in, clocks, resets, scan, north to south    y 1,209.60 to 826.56, 10.08 um
                                                                    pitch, centred on the channel
east      Metal3   ring out                                         at the height of the ring
                                                                    input of the same bit
========= ======== ================================================ ===============================

The south pins lie between the two south tap macros with at least 20 um to
spare, and the side pins between the north and south tap macros, so no pin
faces a macro on the core edge. Of the 101 south pins, 34 lie under each
state macro and ``timing_step[7]`` under the gap between them; the pin
escape channel (section 1.3) keeps every one of them reachable. The
positions are those of release 1.1's LEF abstract, which
``scripts/pin_compare.py`` holds every build to, shape by shape. ``core_clk`` and ``ring_clk`` enter near the middle of the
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
global-route layer adjustments (0.4 on Metal2, 0.2 on Metal3, 0.15 on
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

With the south band open in release 1.2 the placeable area grew from 3.58
to 4.44 mm2. At 0.40 the cells gather towards the south and leave the
ends of the central channel sparse. A density of 0.32, which spreads them
as 0.40 did over release 1.1's area, lengthened the global route's wire
by 9 % and added about 950 repair buffers, with no better setup (trials f1
and f4 of the south band's run record), so the density stays 0.40.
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
                  side, centred and 18.9 um up
blocked core      core that no cell may use beyond the macros and their halos
                  (blockages, partial ones at their share, cut rows and the
                  pin escape channel) at most 4 % of the core, on the
                  floorplan DEF
escape channel    no row between the state macros, with their side halos,
                  and the south core edge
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
