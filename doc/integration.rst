.. ============================================================================
.. integration.rst : integration notes of the equalizer bank
.. ============================================================================

==============================================
Fougeres-EQ equalizer bank: integration notes
==============================================

1. Block
========

``eq_bank`` is a hard block on IHP SG13G2 that holds the 240-call equalizer
bank with one MAC lane (``LANES = 1``), six 2048x64 tap macros and two
256x64 state macros. It is built from this repository by ``make`` and
handed over as the views of section 8, all written from the database that
sign-off judges (``11_eco.odb``). The ports and their transfer rules are
given in the interface document, and the function in the specification.

The views handed over are release 1.3's, written by release run 24
(every file equal to run f10's) from the RTL
of commit ddaf1f8 with the outline, pins and floorplan of release 1.2 and
the mended clock tree stage of commit 1037436 (ECO stage of commit
380b7c7). Release 1.3 mends five faults of release 1.2's RTL, at the
sample port, the launch of a disabled call, the three-lane latency and
the ring node's resets. Two effects can be seen at the ports: a ring write
reaches the configuration table one ``core_clk`` cycle later, and
``ring_out_data`` has no meaning while ``ring_out_valid`` is low (the
interface, section 5). Release 1.2 (release run 22, commit 4060aef) moved
the two state macros onto a pin escape channel along the south edge
(section 7), and release 1.1 (release run 20, commit 4b51664) has the
designed clock tree of the specification, section 12.2. The figures of this
document come from run f10 where it names it, and from release runs 23,
22, 20 or 16 where those are named. The pin, grid and outline figures
are the same in all five. Its sign-off state, and what is left open, are
given in section 11.

2. Outline and pins
===================

The outline is a rectangle of 3,959.04 x 1,992.06 um with its origin at the
lower left corner and its long edge south. Every signal pin lies on the die
edge. South pins are 0.3 x 1.2 um on Metal2 at a pitch of 22.08 um, and
west and east pins are 1.2 x 0.3 um on Metal3 at a pitch of 10.08 um. Bus
bits ascend from west to east on the south edge and from north to south on
the west and east edges.

The pin groups are given in the following table, with the centre
coordinates of their first and last pins.

================ ==== ====== ======= ===============================
Pins             Bits Edge   Layer   Position (um)
================ ==== ====== ======= ===============================
sample_valid     1    south  Metal2  x 830.88
sample_ready     1    south  Metal2  x 852.96
sample_call      8    south  Metal2  x 875.04 to 1,029.60
sample_i         12   south  Metal2  x 1,051.68 to 1,294.56
sample_q         12   south  Metal2  x 1,316.64 to 1,559.52
timing_valid     1    south  Metal2  x 1,625.76
timing_call      8    south  Metal2  x 1,647.84 to 1,802.40
timing_step      16   south  Metal2  x 1,824.48 to 2,155.68
symbol_valid     1    south  Metal2  x 2,221.92
symbol_ready     1    south  Metal2  x 2,244.00
symbol_call      8    south  Metal2  x 2,266.08 to 2,420.64
symbol_i         16   south  Metal2  x 2,442.72 to 2,773.92
symbol_q         16   south  Metal2  x 2,796.00 to 3,127.20
ring_in_valid    1    west   Metal3  y 1,186.92
ring_in_data     16   west   Metal3  y 1,176.84 to 1,025.64
core_clk         1    west   Metal3  y 1,015.56
ring_clk         1    west   Metal3  y 1,005.48
core_rst_n       1    west   Metal3  y 995.40
ring_rst_n       1    west   Metal3  y 985.32
scan_en          1    west   Metal3  y 975.24
test_mode        1    west   Metal3  y 965.16
scan_in          8    west   Metal3  y 955.08 to 884.52
scan_out         8    west   Metal3  y 874.44 to 803.88
ring_out_valid   1    east   Metal3  y 1,186.92
ring_out_data    16   east   Metal3  y 1,176.84 to 1,025.64
================ ==== ====== ======= ===============================

Each ring output sits at the height of the ring input of the same bit, so a
ring that passes through several blocks in a row runs straight. The pin
order is written by ``flow/scripts/pins.tcl`` from the port table of the
interface document, and ``make pin-order`` (section 9) reproduces it on a
floorplan database.

3. Power connection
===================

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAM array supply is joined to ``VDD`` inside the block. The grid layers
are given in the following table.

========== =============================== ================================
Layer      Shapes                          Role
========== =============================== ================================
Metal1     0.44 um rails on every row      Standard cells
Metal5     2.0 um straps at 30 um pitch,   Macro supply pins (Metal4)
           east to west over each macro
TopMetal1  3.2 um straps at 75.6 um pitch  Block supply pins
           per net, north to south over
           the whole height
TopMetal2  none                            Left to the chip
========== =============================== ================================

The TopMetal1 straps are the pins of the abstract, 52 for each net. The
first ``VSS`` strap starts at x = 27.38 um and the first ``VDD`` strap at
x = 65.18 um, and the nets alternate every 37.8 um. The chip's grid must
run on TopMetal2 across the block and join every strap by TopVia2 where it
crosses, so that each strap is fed along its length. The block draws no
TopMetal2 shape.

The static IR drop limit is 3 % of the supply on each rail, and the drops
of the chip and the block add. The block's own drop with each strap fed
only at its two ends is derived in the floorplan document (section 3.3) as
7.2 mV, 0.6 % of the supply. Sign-off read 0.076 % (run f10; 0.116 % in
release run 23, 0.072 % in release run 22, 0.177 % in release run 20 and 0.066 % in
release run 16) with every strap fed over its full length, the
case that a TopMetal2 grid across every strap comes close to. The chip's
grid may therefore take up to 2.4 % (29 mV) from the supply to the
block's straps. On the testbench's workload at the typical corner the
block draws 31.0 mW in the sign-off of run f10, about 26 mA at
1.2 V (release run 23: 31.1 mW; release 1.2: 31.0 mW; release 1.1: 30.7 mW; release 1.0.1:
39.9 mW, 33 mA), and the
floorplan document's estimate of the worst case is 150 mA.

4. Clocks and resets
====================

The two clocks are asynchronous to each other. Both clock pins drive the
block's own clock trees, whose latency is given in the timing models as
clock tree path arcs. The clocks are given in the following table.

========== =========== ============= ================ ======================
Clock      Period      Uncertainty   Pin capacitance  Tree latency, slow
                       (setup, hold) (slow)           (min, max)
========== =========== ============= ================ ======================
core_clk   11.428 ns   0.34, 0.05 ns 28.1 fF          1.10 ns, 2.01 ns
ring_clk   40 ns       1.0, 0.05 ns  28.5 fF          0.69 ns, 0.82 ns
========== =========== ============= ================ ======================

The pin capacitance and latencies are those of the slow timing model of
run f10 (``views/eq_bank_slow.lib``, rising edge), where a buffer
beside each clock pin drives the designed tree. Release run 23's slow
model gave 28.1 fF, 1.14 and 2.01 ns for ``core_clk`` and 28.3 fF, 0.69
and 0.81 ns for ``ring_clk``. Release 1.2's slow model
(release run 22) gave 28.1 fF, 1.18 and 2.07 ns for ``core_clk`` and
28.5 fF, 0.71 and 0.79 ns for ``ring_clk``. Release 1.1's slow model
(release run 20) gave 28.2 fF, 1.03 and 2.07 ns for ``core_clk`` and
28.5 fF, 0.57 and 0.66 ns for ``ring_clk``; release 1.0.1's (release run
16) 167 fF, 1.54 and 3.47 ns, and 52 fF, 0.42 and 0.93 ns. The early end of the
``core_clk`` tree is the tap macros' clock, which is driven about 0.8 ns
ahead of the registers on purpose. Port timing counts
from the registers at the interfaces, not from the macros.

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously, low, and
released through a synchronizer in their own domain. Each must be held low
for at least 120 ns. What a reset of one domain alone does, and when each
port accepts transfers again, is given in the specification (section 7.3).

5. Scan and test
================

Scan is full, with muxed-D scan flops in eight chains. Chains 0 to 6 run on
``core_clk`` and chain 7 on ``ring_clk``, from ``scan_in[n]`` to
``scan_out[n]``. In shift mode ``scan_en`` and ``test_mode`` are held at 1
and both clocks run at 20 MHz, with 20 ns budgets on the scan ports. In
function both are held at 0, and the chip must set them so by case
analysis. ``test_mode`` also takes both resets past their synchronizers.
The SRAM BIST ports are tied inactive inside the block and are not pins.

6. Port budgets
===============

The budgets that the chip must meet at the pins are given in the following
table. They are counted from the mean clock arrival at the block's
registers, as in the SDC of each mode.

=============== ============ ============= ============== ==========
Interface       Input delay  Output delay  Driver         Load
=============== ============ ============= ============== ==========
Sample bus      4.6 ns       4.6 ns        sg13g2_buf_2   5 fF
Timing-step bus              4.6 ns        sg13g2_buf_2   5 fF
Symbol bus      5.7 ns       5.7 ns        sg13g2_buf_4   20 fF
Ring in         18 ns                      sg13g2_buf_2   10 fF
Ring out                     18 ns         sg13g2_buf_2   10 fF
Scan ports      20 ns        20 ns         sg13g2_buf_2   10 fF
=============== ============ ============= ============== ==========

The minimum input and output delay is 0 ns for every port. The resets have
no clock and are bounded at 11 ns from the pin to every register that they
clear. ``scan_en`` and ``test_mode`` are static.

7. Keep-outs and halos
======================

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline,
so the chip routes over the block on TopMetal2 alone. Inside the outline
the cells keep 10.08 um from the west and east die edges and 11.34 um from
the south and north edges, so the chip needs no halo of its own beyond its
spacing rules. The south pins must be reached from the south on Metal2 and
the side pins from the west and east on Metal3.

In release 1.2 (release run 22) the two state
macros stand on a pin escape channel along the south core edge instead of
381.78 um up over a blocked band, and the rest of the block is unchanged.
The macros of release 1.2 inside the outline are given in the following
table, in die coordinates.

================ =========== ================================ =============
Macro            Orientation Box (um)                         Halo (um)
================ =========== ================================ =============
tap bank 0       R0          (10.08, 1,353.24) to             10.08 east
                             (794.56, 1,979.94)               and west, 1.0
tap bank 1       R0          (834.24, 1,353.24) to            north and
                             (1,618.72, 1,979.94)             south
tap bank 4       R0          (2,340.00, 1,353.24) to
                             (3,124.48, 1,979.94)
tap bank 3       R0          (3,164.16, 1,353.24) to
                             (3,948.64, 1,979.94)
tap bank 2       MX          (10.08, 11.34) to (794.56,
                             638.04)
tap bank 5       MX          (3,164.16, 11.34) to
                             (3,948.64, 638.04)
state macro 0    MX          (1,175.04, 30.24) to
                             (1,959.52, 149.02)
state macro 1    MX          (1,999.20, 30.24) to
                             (2,783.68, 149.02)
================ =========== ================================ =============

The channel runs from x 1,164.96 to 2,793.76 um and from the core edge (y
11.34 um) to the state macros (y 30.24 um). It holds no rows and no cells.
The south pins are unchanged from release 1.1, shape for shape
(``scripts/pin_compare.py`` against the released list). The 68 pins under
the state macros and ``timing_step[7]`` under their gap reach the logic
along the channel on Metal3 and Metal2, inside the outline, so the chip
still reaches every south pin from the south on Metal2 alone.

8. Views
========

The views are built by ``make views`` into ``$(BUILD_DIR)/views`` and are
given in the following table. None of them is kept in the repository.

======================== ======================================================
File                     Content
======================== ======================================================
``eq_bank.gds``          Layout, streamed from the final DEF with the cells' and
                         the SRAM macros' full layout merged in
``eq_bank.lef``          Abstract: outline, signal pins, supply straps,
                         obstructions on Metal1 to Metal5 and TopMetal1
``eq_bank.v``            Netlist without fill, decap and antenna diodes, for
                         simulation and timing
``eq_bank_physical.v``   Netlist with every cell of the layout and the supply
                         connections, for LVS
``eq_bank_slow.lib``     Timing model, slow corner (1.08 V, 125 C)
``eq_bank_fast.lib``     Timing model, fast corner (1.32 V, -40 C)
``eq_bank.slow.spef``    Parasitics for the slow corner
``eq_bank.fast.spef``    Parasitics for the fast corner
``eq_bank_func.sdc``     Constraints of mode func, as the flow wrote them
``eq_bank_shift.sdc``    Constraints of mode shift
``port_timing.rpt``      Port timing of the models against the block
======================== ======================================================

Each timing model is written in an OpenROAD session with its corner alone
loaded, from the corner's SPEF and the func constraints with ``scan_en`` and
``test_mode`` held at 0. The input drivers of the constraints are left out,
since the model generator would count each driver's delay into every arc of
its port. The models carry no derate and no clock uncertainty, which the
chip adds. Setup and hold are scalar checks against the clock pin, and
clock to output is a table over the load. Note that an output pin's
capacitance in the model is the block's own net, which the timer adds to
the chip's load.

Both SPEF files come from one extraction with the platform's rules. The
slow one is scaled by ``*C_UNIT 1.12 PF`` and the fast one by
``*C_UNIT 0.88 PF``, which is the capacitance scale of sign-off's
corners, so a reader that honours the unit gets the scaled values. The SDC
files name the block's own register pins as references of the port
budgets, so they apply to the netlist views and not to the abstract.

The views are read back by ``make views-check``, which ``make views`` runs
last, and any view that is missing or does not load fails it. The checks
are given in the following table.

============================ ==================================================
Read-back                    Check
============================ ==================================================
LEF against the DEF          Size equals the die, every pin on its edge, layer
                             and shape as placed, supply pins on TopMetal1,
                             obstructions exactly on Metal1 to TopMetal1
GDS in KLayout               One top cell ``eq_bank``, bounding box equal to the
                             die, six tap and two state macros with layout
LEF and Liberty in OpenROAD  A small top that instantiates ``eq_bank`` links to
                             the abstract, every pin is a port of both models
                             with its direction, and both corners time paths
Netlists, SPEF and SDC       Physical netlist with both SPEF files, in which
                             only drivers without load stay unannotated, and
                             the func SDC read without a warning; logical
                             netlist with the shift SDC
Port timing                  Model arcs against the routed block at each
                             corner, written to ``port_timing.rpt``
============================ ==================================================

On a database that the current checkout did not build,
``make -o eco -o gds views`` writes and checks the views without bringing
the earlier stages up to date.

8.1 Model accuracy
------------------

The port timing of the models was compared with the routed block at both
corners on run f10 (its ECO database, written by ``make views`` to
``views/port_timing.rpt``). A sample of the results is given in the
following table, in ns from the clock pin. Block is the same figure on
the database without input drivers or derates, and sign-off adds the func
SDC's drivers and 5 % derates.

====== ================ ========== ======= ======= ========
Corner Port             Figure     Model   Block   Sign-off
====== ================ ========== ======= ======= ========
slow   sample_i[0]      setup      -0.792  -0.792  -0.744
slow   sample_i[0]      hold       0.922   0.922   1.135
slow   symbol_ready     setup      1.652   1.652   2.102
slow   symbol_i[0]      clock max  3.161   3.118   3.405
slow   timing_step[15]  clock max  2.790   2.779   3.049
slow   ring_in_data[0]  setup      0.026   0.026   0.030
slow   ring_out_data[0] clock max  2.366   2.342   2.592
fast   sample_i[0]      hold       0.503   0.502   0.596
fast   symbol_i[0]      clock min  1.340   1.325   1.303
fast   ring_in_data[0]  hold       0.104   0.104   0.157
fast   ring_out_data[0] clock min  0.996   0.987   0.983
====== ================ ========== ======= ======= ========

Setup and hold agree with the block to the picosecond at the 32 compared
input figures (the report's difference column reads 0.000 at each), and
clock to output within 0.050 ns at the 48 compared output figures, at
both corners. Sign-off's figures differ from the model by up to 0.515 ns
(``sample_q[11]`` setup at the slow corner), because the func SDC puts a
driver on each port, an ``sg13g2_buf_2`` on each clock port among them,
and derates the block's clock tree by 5 %. At the chip that delay is the
chip's own tree driving the clock pin's 28 fF, and the chip's derates
apply to the model's arcs. The models of release run 23 (up to 0.653 ns
from sign-off at the same port, within 0.050 ns of the block), release
1.1 (release run 20) and release 1.0.1 (release run 16) agreed with their
blocks in the same way (clock to output within 0.050, 0.045 and
0.046 ns).

9. Pin-order and slice scripts
==============================

Both scripts run alone. ``make pin-order PIN_DATABASE=FILE`` runs
``flow/scripts/pins.tcl`` through ``flow/scripts/pin_order.tcl`` on a
floorplan database whose macros are placed, writes the pin table to
``$(BUILD_DIR)/pin_order.txt``, and fails where a pin lands elsewhere than
the database holds it. On the floorplan of release run 6 it placed every
pin as the flow did.

``flow/scripts/slices.tcl`` reads ``$(BUILD_DIR)/4_pdn.odb`` and writes
``5_slices.odb`` and ``reports/slice_plan.txt`` in the same folder:

``BUILD_DIR=FOLDER openroad -exit -no_init -threads 4 flow/scripts/slices.tcl``

Run in a folder of its own on the power grid database of release run 6, it
placed 890 registers and wrote a database identical to the flow's.

10. Estimates and limits
========================

The following figures are estimates or rest on an abstract:

* The worst-case current (150 mA) and the IR drop split of section 3.
* The parasitics near the macros, which are extracted against the macros'
  LEF obstructions, not their layout.
* The timing models, which are single-mode (func) and hold one clock to
  output value for both the early and the late path.

11. Open items
==============

Release 1.3 is the ECO database of release run 24, a clean run of commit
0a4529a: the RTL of commit ddaf1f8 with the tree stage of commit 1037436
and the ECO stage of commit 380b7c7, every file equal to run f10's.
``make signoff`` printed ``SIGNOFF PASS`` (30 checks passed, the run
record's among them), every own script passed, the clock report at
0.144 ns of slew at most at the slow corner, and the release bars on the
same database printed ``SIGNOFF PASS``. Its first layout, release run
23, passed sign-off but failed the clock report at 7 tree pins (0.201 ns
at most). Release 1.2 is the ECO database of release run 22 (commit
4060aef), with the RTL that 1.3 mends. Their state is given in the
following table, with release 1.1 (release run 20, commit 4b51664)
beside them. Release 1.0 (release
run 13) is withdrawn: a clean run of its flow on another machine failed
LVS and the run record, since its layout depended on the machine
(``runs/release_1_0_1.rst``).

================================ ======================== ======================== ========================
Item                             1.3, release run 24      1.2, release run 22      1.1, release run 20
================================ ======================== ======================== ========================
Sign-off verdict                 ``SIGNOFF PASS``, 30     ``SIGNOFF PASS``, 30     ``SIGNOFF PASS``, 30
                                 checks; release bars     checks; release bars     checks; release bars
                                 ``SIGNOFF PASS``         ``SIGNOFF PASS``         ``SIGNOFF PASS``
Own clock report                 pass: slew 0.144,        pass                     pass
                                 0.111, 0.098 ns at the
                                 slow, typical and fast
                                 corners
Setup (slow), hold               +0.353 ns, +0.047 ns     +0.520 ns, +0.036 ns     +0.335 ns, +0.016 ns
Electrical limits                none over, every port    none over, every port    none over, every port
                                 buffered                 buffered                 buffered
Clock slew, typical (sign-off)   81.7 ps against 150 ps   75.5 ps against 150 ps   70.4 ps against 150 ps
Port skew (sign-off)             0.131 ns against 0.5 ns  0.131 ns against 0.5 ns  0.098 ns against 0.5 ns
core_clk register spread,        0.338 ns, 2.241 ns       0.362 ns, 2.307 ns       0.398 ns, 2.310 ns
latest arrival (slow)
Workload power                   30.98 mW                 30.99 mW                 30.74 mW
Antenna, DRC (main decks), LVS   clean                    clean                    clean
Outline                          3,959.04 x 1,992.06 um   the same                 the same
State macros                     as 1.2                   on the south pin escape  381.78 um up, over a
                                                          channel (section 7)      blocked band
Views                            every view built and     every view built and     every view built and
                                 read back, port          read back, port          read back, port
                                 comparison passed        comparison passed        comparison passed
Repeatability                    every file equal to run  every file equal to run  stage databases equal
                                 f10's (synthesis to      f7's (synthesis to ECO,  to release run 19's
                                 views) but the global    GDS and timing models)   (synthesis to final) and
                                 route database's bytes                            run 19c's (ECO, GDS)
================================ ======================== ======================== ========================

Open for integration:

* The model's early ``core_clk`` latency (1.10 ns) is the early end of
  the tree, on the tap macros' branches, which lead their read registers
  by about 0.8 ns on purpose (section 4 and the specification, section
  12.2). Port timing counts from the registers at the interfaces.
* The figures that rest on the SRAMs' abstract views and typical-only data
  are listed in section 10.
