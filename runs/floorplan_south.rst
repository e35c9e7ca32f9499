.. ============================================================================
.. floorplan_south.rst : south band recovered for release 1.2
.. ============================================================================

=========================================================
Run record: the south band recovered for release 1.2
=========================================================

1. Change
=========

Release 1.1 kept a hard placement blockage from the inner edge of tap bank
2 to that of bank 5, from the core edge up to the state macros at 381.78 um:
2,369.6 x 381.78 um, about 0.90 mm2. With the dead-end channels, the grid
slivers, the cut rows and the rows above the state macros, 950,155 um2 of
the core (12.25 %) could take no cell beyond the macros and their halos
(the floorplan check on release run 20's floorplan DEF).

The state macros now stand on a pin escape channel of five rows (18.9 um)
above the south core edge, still in MX. Of the 101 south pins, 34 lie under
each state macro and ``timing_step[7]`` under their gap (release 1.1's LEF
abstract, 22.08 um pitch). The channel is sized for all 34 nets of one
macro leaving the same way on Metal3, at global route's derating of 0.2:
34 / 0.8 = 42.5, or 43 tracks of 0.42 um (18.06 um), and the row grid
gives five rows, 45 tracks. The die margin below the core (11.34 um, 27
Metal3 tracks) and Metal5 stay spare. The channel spans the macros and
their side halos (x 1,154.88 to 2,783.68 um in core coordinates) and holds
no rows, so no cell or fill stands in it. The pins and the outline are
unchanged, and the rows above the state macros that the NW.b1 rule needs
stay blocked. The tree stage's tap macro branches are now aimed at a lead
of 0.9 ns (section 4).

2. Trials
=========

Five trials ran side by side from release run 20's synthesis, each in a
build folder of its own with 4 threads, through the tree stage and the
global route of ``flow/scripts/grt.tcl``. They differ in the pockets beside
the state macros (east of tap bank 2 and west of bank 5, from the core edge
to the top of the blocked rows above the state macros, 370.4 x 146.24 um
each) and in the placement density. The blocked core is the floorplan
check's figure on each trial's floorplan DEF. The setup and hold figures
are the stages' own (slow and fast corners), after repair, global route's
with its parasitics.

=====  ======================  =======  =======  ========  =========  ==========  =========  ======  ==========
Trial  Pockets                 Density  Blocked  Place     Tree       Global      Hold,      Cells   Wire,
                                        core     setup     setup      route       global             global
                                                                      setup       route              route (um)
=====  ======================  =======  =======  ========  =========  ==========  =========  ======  ==========
f1     open                    0.40     1.08 %   -0.173    -0.134     -0.108      +0.100     75,517  9,499,413
f2     blocked                 0.40     2.44 %   -0.675    +0.017     -0.030      +0.100     75,566  9,492,818
f3     partial, 25 %           0.40     2.10 %   -0.311    +0.009     -0.066      +0.100     75,629  9,514,584
f4     open                    0.32     1.08 %   -1.211    +0.012     -0.029      +0.100     76,478  10,371,276
f5     partial, 25 %           0.32     2.10 %   -1.217    -0.076     -0.122      +0.100     76,416  10,309,838
20     release 1.1 band        0.40     12.25 %  -0.315    +0.037     -0.097      +0.100     76,084  9,857,426
=====  ======================  =======  =======  ========  =========  ==========  =========  ======  ==========

Global route had no overflow in any trial, after the tree and after the
repair's incremental route. Every trial's worst setup path at global route
ran from the accumulator's first-term flag into the accumulator, as in
release 1.1, and none touched the pockets or the channel.

The partial blockage did not act as a cap: global placement kept every
cell out of the capped pockets, as it did out of the blocked ones, while
in f1 cells took 29.0 % of the west pocket and 34.9 % of the east one
(cell area over pocket area, placed DEF). A capped pocket is therefore a
blocked pocket that the floorplan check counts at 75 %, and trials f3 and
f5 measure nothing that f2 does not.

At 0.40 the cells gather towards the south, where the area is new, and
leave the west and east ends of the central channel sparse. At 0.32, the
density that keeps the share of the placeable area that release 1.1 used
(0.40 x 3.58 / 4.44 mm2), they fill the core as in release 1.1, but the
wire grew by 9 %, the repair added about 950 buffers, and the registers
were clocked 0.06 ns later. Global route's setup was no better. The
placement density stays 0.40.

2.1 Congestion
--------------

``scripts/congestion_regions.py`` reads the global route's usage of each
gcell (7.2 um) from the database, the layer derating and the macros'
obstructions included, and sums it over the regions round the state
macros. The mean usage of Metal2 and Metal3, the vertical and horizontal
layers that the pins' nets use, is given in the following table in
percent, after the repair's incremental route. No gcell of any region
overflowed in any trial. In the channel a gcell row straddles the state
macros' south edge and reads full, which the mean includes.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Region                 f1          f2          f3          f4          f5          20
=====================  ==========  ==========  ==========  ==========  ==========  ==========
channel                52.7, 47.4  52.8, 47.3  52.8, 46.8  52.7, 47.3  52.6, 46.9  (band)
west macro end         74.1, 45.3  69.2, 40.7  68.0, 42.5  84.8, 49.9  68.1, 42.5  63.4, 33.1
gap                    82.5, 43.3  85.3, 43.1  84.8, 43.0  71.4, 42.1  70.2, 41.9  60.3, 31.6
east macro end         69.3, 45.8  61.2, 38.2  56.8, 39.7  71.3, 46.8  57.3, 40.5  60.2, 33.7
pocket east of bank 2  67.5, 36.3  50.1, 25.7  49.9, 25.8  75.0, 43.0  49.9, 25.8  54.7, 29.2
pocket west of bank 5  71.8, 41.9  49.6, 26.8  48.9, 26.8  71.7, 42.6  49.0, 26.8  55.5, 31.6
over bank 2's north    64.4, 55.1  65.7, 56.3  64.0, 59.2  68.4, 66.2  67.1, 68.5  67.7, 67.9
edge
over bank 5's north    62.0, 47.5  63.4, 51.1  62.6, 50.2  67.2, 59.8  67.7, 63.1  67.4, 61.3
edge
above the state        76.9, 60.8  76.6, 60.3  76.9, 61.0  77.4, 62.9  76.9, 60.8  75.8, 70.0
macros
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The overflow over bank 2's north edge that the open pockets caused in run
c8 did not come back: with the state macros 18.9 um up, the pockets are
146 um high instead of 500 um, and in f1 Metal3 over that edge was used
less than in release 1.1 (55.1 % against 67.9 %). The channel used under
half of its Metal3, so its height was not the limit, and no pin had to
move.

2.2 Port paths
--------------

The worst slack of the port paths on each trial's global route database,
with the placement estimate and the constraints with the tree (the same
reading on release run 20's database beside them), is given in the
following table in ns. Every port path met setup and hold.

=====================  ===============  ===============  ===============  ===============  ===============  ===============
Paths                  f1               f2               f3               f4               f5               20
=====================  ===============  ===============  ===============  ===============  ===============  ===============
sample inputs          4.989, 0.133     4.941, 0.243     4.974, 0.248     4.916, 0.095     4.861, 0.106     4.721, 0.155
timing-step outputs    5.233, 0.114     5.384, 0.160     5.461, 0.145     5.272, 0.114     5.302, 0.139     5.053, 0.131
symbol outputs         4.035, 0.140     3.923, 0.229     3.981, 0.228     4.034, 0.182     3.994, 0.180     3.826, 0.182
symbol_ready           0.649, 0.317     1.299, 0.251     0.836, 0.210     0.345, 0.180     0.550, 0.272     0.415, 0.342
=====================  ===============  ===============  ===============  ===============  ===============  ===============

Each cell gives setup at the slow corner and hold at the fast corner.

3. Choice
=========

Trial f1, with the pockets open at a density of 0.40, was taken. It leaves
the least core blocked (1.08 %), its congestion near the channel and the
pockets stayed below release 1.1's over bank 2's north edge, and its worst
paths are the accumulator's, as in release 1.1. Trial f2 had the better
global route setup (-0.030 against -0.108 ns), but on the same lane path,
which the route and the ECO have closed in every release since 1.0.

4. Clock tree on the new placement
==================================

The tree stage's reports on f1's placement, and the project's clock report
on f1's final extraction (``10_final.slow.spef``, flow's own extraction,
read with ``CLOCK_SPEF`` before any ECO), gave the figures of the
following table. The estimate readings on the global route databases
(``CLOCK_PARASITICS=estimate``) of every trial, release run 20's included,
read 0.30 to 0.37 ns of slew and 3.0 to 3.25 ns of latest arrival, far
from sign-off, and served only to compare the trials.

=====================================  ==============  ==============  ==============
Figure (slow corner)                   Release run 20  Trial f1        Trial f6
=====================================  ==============  ==============  ==============
trunk length, core_clk                 1,737 um        2,016 um        2,016 um
nodes with a twin driver               2               4               14
core_clk registers, tree stage (ns)    1.911 - 2.197   1.991 - 2.279   1.979 - 2.305
tap macro leads, tree stage (ns)       0.782 - 0.838   0.813 - 0.908   0.798 - 0.921
=====================================  ==============  ==============  ==============

With the south band open the clock gates' centre lay about 250 um further
south, so the trunk from the west pin grew by 279 um and some level-2 arms
by 163 um, with the same number of repeaters. On f1's final extraction 15
tree pins were over 150 ps: the four first-level arm inputs and a tap
macro branch on the trunk's end net (0.165 ns), eight level-3 arm inputs
on one level-2 node (0.166 ns), and two gate clock pins at the ends of the
two last-level arms beyond their reach (0.153 and 0.154 ns). The trunk's
end net carried the branch of bank 4, which the lead's new aim of 0.9 ns
took to that net. The same reading on release run 20's final extraction
gave 0.147 ns, equal to its sign-off figure.

The slews per tree net on f1's final extraction, at the slow corner, were
these: the trunk's first net, with four macro branches, 0.097 ns; its
second, 0.114 ns; its end net, with four arms and a branch, 0.165 ns; the
first-level arms' nets 0.039 to 0.106 ns. The end net's wire turns from
Metal5 onto Metal4 to reach the gates' centre, which the first net, on
one row, does not.

Trial f6 is the release flow on f1's placement. A node whose feed wire and
arm buffers pass 150 fF (16 fF a buffer, 0.155 fF/um) gets a twin driver
at every level, the trunk's end included, and the trunk's end net takes no
macro branch. It built 14 twin drivers (the trunk's end and 13 level-2
nodes) with two arms beyond their reach, as in f1, and took every macro
branch from the trunk's first two nets.

The ECO's branch step on f1's final extraction took the leads from 0.834 to
1.105 ns to 0.777 to 0.834 ns, with a ``sg13g2_dlygate4sd1_1`` or
``_sd2_1`` at five banks. The tree stage's estimate erred by +0.021 to
+0.197 ns at the six banks, all long, which the 0.9 ns aim allows for.

5. Full run f6
==============

Run f6 carried the release flow of commit 9c4ff90 on trial f1's placement
(floorplan, scan, grid, slices and placement of f1, 4 threads) through the
tree, global route, route, final stage and ECO, with 8 threads for the
route and the ECO, then the GDS and the views. Its floorplan database has
the md5 (6e0cc6e8) that the committed ``flow/scripts/floorplan.tcl``
writes, whose pocket setting was folded into a comment after f1, so the
checkout was moved to 9c4ff90 and its stages from the floorplan on were
kept. ``signoff run signoff/eq_bank.toml --record`` on its ECO database
printed ``SIGNOFF PASS eq_bank: 29 passed`` (the record, which it wrote,
aside) and wrote ``runs/signoff.csv``. The sign-off run of ``make signoff``
beside it was stopped by the kernel's out-of-memory killer, so the
project's own checks ran on the record run's folder, which read the same
database. The figures are given in the following table, with release run
20's.

=====================================  ======================  ======================
Figure (sign-off unless named)         Release run 20          Run f6
=====================================  ======================  ======================
Blocked core (floorplan check)         12.25 %                 1.08 %
Pins (LEF abstract, pin compare)       release 1.1's           equal, 469 shapes
Global route overflow                  0                       0
Setup, slow                            +0.335 ns               +0.555 ns
Hold, fast                             +0.016 ns               +0.046 ns
Worst setup path                       accumulator's first-    step_q[7] to
                                       term flag               tap_wr_q[2]
Worst hold path                        sample_i[4] to its      loop unit write-back
                                       port register           to state macro 0
Port skew                              0.098 ns                0.091 ns
Clock slew, typical (sign-off check)   70.4 ps                 75.2 ps
Workload power                         30.74 mW                30.81 mW
Clock network power                    10.29 mW                10.60 mW
IR drop                                0.177 %                 0.073 %
Wire length                            8,182,036 um            7,839,556 um
Cells, no fill                         77,034                  76,346
Repair buffers                         14,672                  14,130
Hold buffers                           509                     442
Clock buffers                          2,829                   2,865
DRC, LVS, antenna, routing             clean                   clean
=====================================  ======================  ======================

The project's clock report on sign-off's extraction of f6's ECO database
gave the figures of the following table, at the slow corner unless named.

=====================================  ==========  ======================  ======================
Target                                 Limit       Release run 20          Run f6
=====================================  ==========  ======================  ======================
core_clk register spread               0.5 ns      0.398 ns                0.339 ns
Latest core_clk register arrival       2.5 ns      2.310 ns                2.322 ns
ring_clk register spread               0.5 ns      0.093 ns                0.090 ns
Clock slew at every tree pin, slow     150 ps      147 ps                  153 ps, missed at 2 pins
Clock slew, typical and fast           150 ps      118 and 111 ps          122 and 102 ps
Upper clock nets below Metal4          100 um      62.4 um                 55.9 um
Tap macro lead                         0.8 +/-     0.792 to 0.845 ns       0.762 to 0.823 ns
                                       0.1 ns
=====================================  ==========  ======================  ======================

The slew at the slow corner was missed at two gate clock pins,
``clock_core_free_55/CLK`` (0.153 ns) and
``g_lane_0_u_mac_lane_u_gate_read_u_cell_clone6/CLK`` (0.152 ns), as in
f1 (0.153 and 0.154 ns). This section first put them on the two
last-level arms that the tree stage left beyond their slew reach (arm 147,
426 um of 420, and arm 148, 634 um of 226, after a shift of 600 um each).
A per-net reading later showed that both hang on the arm of node 130,
which the stage kept within reach (section 8). The twin drivers cleared
the nets that failed in f1: on the ECO stage's own extraction the trunk's
end net and its twin read 0.114 and 0.107 ns, and the worst level-2 node
0.132 ns. The tightest upper net is now the trunk's second, with two macro
branches, at 0.142 ns. Release 1.2 therefore does not yet hold every
target of release 1.1, and no release run has been made.

The ECO's branch step took the leads from 0.798 to 1.036 ns on the final
extraction to 0.776 to 0.806 ns on the flow's extraction after it, with a
``sg13g2_dlygate4sd1_1``, ``_sd2_1`` or ``sg13g2_buf_2`` at five banks.
The tree stage's estimate erred by 0.000 to +0.153 ns at the six banks.
The ECO touched 14 nets and repaired no setup.

6. Checks of the new scripts
============================

* The floorplan check on release run 20's floorplan and placed DEF files
  printed ``blocked core: 950155 um2, 12.25 % of the core (limit 4.0 %)``,
  the channel exception and the state macros' height, and failed; on f1's
  it printed 1.08 % and passed.
* ``scripts/pin_compare.py`` passed on release run 20's LEF abstract (159
  pins, 469 shapes compared, 6 strap pieces inside the die not compared)
  and on f6's, and failed on a copy of release run 20's with
  ``sample_i[0]`` moved one Metal2 track east (2 differences). The same
  moved pin is a planted fault of ``scripts/signoff_checks.sh --faults``.
* On f6's databases the planted scan fault first counted as missed: its
  generator followed one buffer of a register's output, and chain 3
  passed through another after 47 registers. The generator now follows
  every buffer on the net, and ``scripts/signoff_checks.sh --faults`` on
  f6's databases then caught all twelve planted faults.

7. Open after run f6
====================

Sections 8 to 13 take up these items.

* The clock slew at the slow corner, 0.153 ns at two gate clock pins on
  the last-level arms beyond their reach (section 5). The arms' gate
  groups span more than the reach of one buffer; a split of such groups,
  or a repeater inside the arm, is the next change, and it needs the tree
  stage and every stage after it again.
* The release run of release 1.2 (one clean ``make signoff`` of the
  release commit, ``--release`` on its database and ``make views``) has
  not been made. ``runs/signoff.csv`` holds run f6's figures, which the
  next tree change will move.
* The placed and routed pictures in the repository are run f6's, not a
  release run's.

8. Arms beyond reach: the cause and the tree-stage trials
=========================================================

Section 5 put run f6's two slew misses on the arms that the tree stage had
left beyond their reach. They are not there. Both pins,
``clock_core_free_55/CLK`` and
``g_lane_0_u_mac_lane_u_gate_read_u_cell_clone6/CLK``, hang on the arm of
node 130 (net ``clock_core_l3_130_0_clk``), which the stage's model kept
within reach and did not move. The per-net reading of f6's final
extraction (slow corner, every clock net's worst load) gave:

========================================  =======  ==========  ==========  ==========
Last-level arm of run f6                  Gates    Farthest    Span        Worst slew
========================================  =======  ==========  ==========  ==========
node 130 (not shifted, within reach)      5        554 um      499 um      0.150 ns
node 107 (shifted 280 um)                 5        584 um      582 um      0.125 ns
node 104                                  6        500 um      260 um      0.119 ns
node 148 (beyond reach, 634 of 226 um)    5        630 um      1,069 um    0.110 ns
node 147 (beyond reach, 426 of 420 um)    6        421 um      823 um      0.072 ns
========================================  =======  ==========  ==========  ==========

(Farthest: straight distance from the arm buffer as placed; span: half
perimeter of the gates.) The router joined node 130's five gates in a
chain: from the buffer at (2,474, 888) it ran north on Metal4, west on
Metal5 to the western gates, north past them and back east, so that the
far gate was reached by about 820 um of wire where the straight way was
554 um; the net extracted at 0.140 pF and 975 ohm. On sign-off's
extraction the same arm read 0.153 ns. The two arms beyond the model's
reach stood far from the limit, since their buffers had been shifted 600
um toward their gates.

A reach model that counts half of the spread wire as far-end load puts
node 130's arm (0.134 ns by the model) and node 107's (0.151) over its
budget of 0.130 ns, but also 5 other arms, among them node 148's at
0.221 ns for 0.110 measured: the straight-line model cannot tell a
chained route from a star. The change therefore splits the groups whose
gates spread: a group that spans more than 450 um, the limit of one
gate's own registers, becomes two arms (specification, section 12.2,
item 5).

Four trials of the tree stage ran on f6's placement (4 threads), each on
the previous one's findings:

=====  ==============================================  =================================================
Trial  Change                                          Tree stage's report
=====  ==============================================  =================================================
t1     reach model with half the spread; split by      node 140 split down to single gates, 3 arms
       reach and by the drivers' budgets; two          beyond reach (1,054 um for 851); stopped
       drivers at most
t2     straight model; split by span (450 um) and      13 splits; node 140 needed 17 arms, more than
       by reach; two drivers at most                   two drivers take; stopped
t3     up to four drivers; a tap macro branch only     0 arms beyond reach, node 140 on three drivers;
       on a tree net whose wire and loads stay         the branch rule left one branch on the trunk's
       within 150 fF                                   first net and none on its second, so banks 2 to
                                                       5 took late first-level nets: leads 0.653 to
                                                       0.919 ns (bank 3 under 0.7)
t4     branches: the trunk's first net up to the       0 arms beyond reach; 13 splits (nodes 2, 39,
       fanout limit, every other net one               103, 122 and 140); 80 pad buffers (f6: 109);
                                                       leads 0.795 to 0.897 ns with bank 1 on the
                                                       trunk's second net and the rest on its first;
                                                       tree-stage estimate: latency 2.086 ns (2.134),
                                                       spread 0.274 ns (0.326), setup -0.075 ns
                                                       (-0.090)
=====  ==============================================  =================================================

Trial t4's tree is the flow of commit 36c5cae.

9. The stop on an arm beyond reach
==================================

``scripts/tree_stop_probe.sh`` (``make tree-stop-probe``) runs the tree
stage in a copy of ``flow/`` whose split of last-level arms is switched
off, the arms then being planned as release 1.2's first build planned
them. On trial f1's placement (the placement of f6) the stage stopped
with status 1:

::

  core_clk: beyond its reach: arm 148 of node 140 (5 gates), farthest pin
    u_loop_unit_g_job_1_u_trig_gate_u_cell_clone1/CLK at 604 um, reach
    226 um, shift 762 um of a budget of 809 um
  Error: cts.tcl, 221 core_clk: 1 last-level arms beyond their reach, ...
  probe: PASS, the tree stage stopped (status 1) on the arms beyond their reach

With up to four drivers at a node, arm 147 (426 of 420 um in f6) now
reaches after a longer shift, and arm 148 is the one left. Trial t1
stopped the same way on its own plan.

10. Slew of the tree nets against the aim of 140 ps
===================================================

Every tree net is aimed at 140 ps of slew at the slow corner, on the final
extraction before the ECO and on sign-off's extraction; the target stays
150 ps at every tree pin and corner. The following table gives each net's
worst load pin (rise or fall) where it reached 0.120 ns in run f6 or in
the full run f7 (section 12), on each run's final extraction (slow
corner), with the upper nets of the trunk and the first level besides.

=============================================  ==========  ==========  =====================================
Net                                            Run f6      Run f7      Note
=============================================  ==========  ==========  =====================================
last-level arm of node 130                     0.150 ns    0.079 ns    split in two (499 um of span)
trunk's second net                             0.142 ns    0.123 ns    one macro branch (f6: two)
bank 1's branch after its first delay cell     0.139 ns    0.141 ns    ``sg13g2_dlygate4sd1_1`` output
node 140's first driver                        0.132 ns    0.148 ns    5 arms, 470 um of shifted wire
node 103's first driver                        0.067 ns    0.136 ns    5 arms, 100 um of shifted wire
node 140's second driver                       0.107 ns    0.128 ns    5 arms, 300 um of shifted wire
trunk's end net                                0.114 ns    0.126 ns    first-level arms, no branch
trunk's first net                              0.096 ns    0.102 ns    five macro branches (f6: four)
worst last-level arm                           0.150 ns    0.117 ns    node 104's (f7)
=============================================  ==========  ==========  =====================================

On sign-off's extraction of run f7's ECO database (the record run of
section 12) the same nets read the same figures to 0.1 ps: node 140's
first driver 0.148 ns and bank 1's branch net 0.141 ns, the two nets that
stay over the aim. The target of 150 ps holds at every tree pin.

* Node 140's first driver carries five arms and the wire behind three
  shifted arm buffers, 470 um. The shift budget lets a driver's estimate
  reach ``tree_parent_load``, 200 fF (here 196 fF). The level-2 drivers
  of f7 read 0.148 ns at 196 fF, 0.128 ns at 169 fF, 0.136 ns at 161 fF
  (with 65 fF of feed) and 0.111 ns at 120 fF, so about 180 fF would keep
  such a net under the aim. The limit stays 200 fF in this release: a
  lower one moves every node's shift budget and needs the tree stage and
  every stage after it again.
* Bank 1's branch net after its first delay cell is driven by a
  ``sg13g2_dlygate4sd1_1``, whose output is weak; it read 0.139 ns in f6.

11. Memory of one sign-off run
==============================

``scripts/peak_memory.sh`` ran the record run of section 12
(``signoff run signoff/eq_bank.toml -D build=build/eq_bank --out
build/signoff/record -j 8 --record``) in a process group of its own and
summed the resident memory of every process of the group every five
seconds: the peak was 12,009,320 KiB (11.5 GiB) over the 2,712 s of the
run, and the machine's available memory fell to 22.5 GiB at its lowest,
with the project's own checks running beside it for part of the time.
The script failed, as it must, on a command that does not start
(status 1, no sample). Two sign-off runs at that peak would take about
23 GiB of the 48 GiB. In run f6, though, ``make signoff``'s own run was
killed by the out-of-memory killer with a ``--record`` run beside it,
which this figure does not explain, and that pair was not measured. The
release flow therefore stays sequential: ``make signoff`` with its own
sign-off run, then ``--release`` on the same database once it has ended.

12. Full run f7
===============

Run f7 is the flow of commit 9208884 (the tree of 36c5cae and the ECO's
antenna step below) in a clean checkout with the locked files beside it,
from synthesis at ``THREADS=8 ROUTE_THREADS=8``: ``make place`` from
09:06 to 09:41 UTC on 2026-12-27, then ``make views``. Its synthesis
netlist, floorplan, slices and placement databases equal f6's (md5
85065ab5, 6e0cc6e8, 72d258a7, 043e1ac7), and its tree database equals
trial t4's at 4 threads (169d4f84). The first ECO, the flow of 36c5cae,
left two nets over the antenna rule (net4555 on Metal4, ratio 298, and
net15440 on Metal3, ratio 503, against 200), which
``signoff run --only antenna`` failed: the fresh route of each round
moved net4555's violation from one of its three gates to the next. The
ECO now gives every gate of such a net a diode (commit 9208884); run
again from the final database (12:10 to 13:20 UTC) it placed 15 diodes at
gates and left no antenna net. ``signoff run signoff/eq_bank.toml
--record`` on its ECO database (13:21 to 14:06 UTC) printed
``SIGNOFF PASS eq_bank: 29 passed`` (not applicable: frozen, rebuilt,
levels, faults and the record, which it wrote) and wrote
``runs/signoff.csv``; that file is the release commit 4060aef.

=====================================  ======================  ======================  ======================
Figure (sign-off unless named)         Release run 20          Run f6                  Run f7
=====================================  ======================  ======================  ======================
Blocked core (floorplan check)         12.25 %                 1.08 %                  1.08 %
Pins (LEF abstract, pin compare)       release 1.1's           equal                   equal, 469 shapes
Global route overflow                  0                       0                       0
Global route setup (flow)              -0.315 ns               -0.101 ns               -0.050 ns
Setup, slow                            +0.335 ns               +0.555 ns               +0.520 ns
Hold, fast                             +0.016 ns               +0.046 ns               +0.036 ns
Port skew                              0.098 ns                0.091 ns                0.131 ns
Clock slew, typical (sign-off check)   70.4 ps                 75.2 ps                 75.5 ps
Workload power                         30.74 mW                30.81 mW                30.99 mW
Clock network power                    10.29 mW                10.60 mW                10.78 mW
IR drop                                0.177 %                 0.073 %                 0.072 %
Wire length                            8,182,036 um            7,839,556 um            7,843,583 um
Cells, no fill                         77,034                  76,346                  76,408
Repair buffers                         14,672                  14,130                  14,126
Hold buffers                           509                     442                     468
Clock buffers                          2,829                   2,865                   2,851
Antenna diodes                         not counted             not counted             890
DRC, LVS, antenna, routing             clean                   clean                   clean
=====================================  ======================  ======================  ======================

The project's clock report on sign-off's extraction of f7's ECO database
gave the figures of the following table, at the slow corner unless named.

=====================================  ==========  ======================  ======================  ======================
Figure                                 Target      Release run 20          Run f6                  Run f7
=====================================  ==========  ======================  ======================  ======================
core_clk register spread               0.5 ns      0.398 ns                0.339 ns                0.362 ns
Latest core_clk register arrival       2.5 ns      2.310 ns                2.322 ns                2.307 ns
ring_clk register spread               0.5 ns      0.093 ns                0.090 ns                0.081 ns
Clock slew at every tree pin, slow     150 ps      147 ps                  153 ps, missed at 2     148 ps
Clock slew, typical and fast           150 ps      118 and 111 ps          122 and 102 ps          118 and 100 ps
Upper clock nets below Metal4          100 um      62.4 um                 55.9 um                 48.6 um
Tap macro lead                         0.8 +/-     0.792 to 0.845 ns       0.762 to 0.823 ns       0.733 to 0.812 ns
                                       0.1 ns
=====================================  ==========  ======================  ======================  ======================

Every target of the designed tree held at every corner, and every own
script passed on the record run's folder (floorplan and slice check, scan
shift, four states, clock report at slow, typical and fast, grid current,
stream compare, pin compare), and ``scripts/signoff_checks.sh --faults``
on f7's databases and record folder caught every planted fault, the same
list as on f6's (section 6). The worst tree pin is the input of arm
buffer 155, on node 140's first driver (section 10). The ECO's branch
step took the leads from 0.894 to 1.038 ns on the final extraction to
0.733 to 0.812 ns; bank 3's 0.733 ns is the nearest to the floor of
0.7 ns.

13. Release run 22
==================

Release run 22 is one clean ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_CORES=8`` of the release commit 4060aef, in a fresh checkout with
the locked files beside it and ``build/`` a link to an empty folder, from
15:06 to 17:38 UTC on 2026-12-27: placement at 15:24, the tree at 15:29,
global route at 15:35, detailed route at 16:11, the ECO at 16:56 (one
pass: 15 diodes at failing gates, no antenna net), the GDS at 16:58, the
views at 17:03, sign-off from 17:03 to 17:32 and the project's own checks
to 17:38. It printed ``SIGNOFF PASS eq_bank: 30 passed`` (not applicable:
frozen, rebuilt, levels, faults), the record check against run f7's
``runs/signoff.csv`` included, and every own script passed: floorplan and
slice check, scan shift, four states, the clock report on sign-off's
extraction at slow, typical and fast, grid current, stream compare and
pin compare. ``signoff run signoff/eq_bank.toml --release`` in a second
clean checkout of 4060aef with the locked files beside it, on the same
database, printed ``SIGNOFF PASS eq_bank: 30 passed`` from 17:38 to 18:08 UTC
(the lock compared, the release bars applied).

Every file of the run has run f7's md5: ``1_synth.v`` (85065ab5), the
floorplan to slice databases, ``6_place.odb`` (043e1ac7), ``7_cts.odb``
(169d4f84), ``8_grt.odb`` (6670e67c), ``9_route.odb`` (ac1c69aa),
``10_final.odb`` (7663ce53), ``11_eco.odb`` (2e026376), ``11_eco.gds``
(6b9d3f83) and both timing models (c8eab937, cbf6e52e). Run f7's ECO
database is its second ECO, from its final database with the ECO of
9208884, so the one pass of release run 22 and f7's second wrote the
same database. The global route database, which differed between release
runs 20 and 21, was equal here. The routed picture that
``flow/scripts/picture.tcl`` writes from the ECO database equals f7's
byte for byte (62374ae6), as does the placed picture (ee038f92).

Sign-off's 93 figures equal those of f7's record run, but for the run
time of the RTL simulation, and the project's clock report equals f7's
line for line at every corner, the folder of the extraction aside. The
figures of section 12 are therefore release run 22's, given in the
following table beside release run 20's and run f6's.

=====================================  ======================  ======================  ======================
Figure (sign-off unless named)         Release run 20          Run f6                  Release run 22
=====================================  ======================  ======================  ======================
Setup, slow                            +0.335 ns               +0.555 ns               +0.520 ns
Hold, fast                             +0.016 ns               +0.046 ns               +0.036 ns
Port skew                              0.098 ns                0.091 ns                0.131 ns
Clock slew, typical (sign-off check)   70.4 ps                 75.2 ps                 75.5 ps
Workload power (clock network)         30.74 (10.29) mW        30.81 (10.60) mW        30.99 (10.78) mW
IR drop                                0.177 %                 0.073 %                 0.072 %
Wire length                            8,182,036 um            7,839,556 um            7,843,583 um
Cells, no fill                         77,034                  76,346                  76,408
core_clk spread, latest arrival        0.398, 2.310 ns         0.339, 2.322 ns         0.362, 2.307 ns
ring_clk spread (clock report)         0.093 ns                0.090 ns                0.081 ns
Tree pin slew, slow/typical/fast       147/118/111 ps          153/122/102 ps          148/118/100 ps
Upper clock nets below Metal4          62.4 um                 55.9 um                 48.6 um
Tap macro lead (clock report)          0.792 to 0.845 ns       0.762 to 0.823 ns       0.733 to 0.812 ns
Sign-off                               ``SIGNOFF PASS``, 30    ``SIGNOFF PASS``, 29    ``SIGNOFF PASS``, 30
=====================================  ======================  ======================  ======================

The ``--release`` run was started by a script once ``make signoff`` had
ended; a first version of that script read a line of ``make``'s own echo
(``exit $status``) as the end of the run and stopped without starting
anything, and was corrected to wait for the run's process to end. No two
sign-off runs ran side by side. ``scripts/peak_memory.sh`` ran it: its
peak was 12,799,696 KiB (12.2 GiB) of summed resident memory over
1,806 s, and the machine's available memory fell to 21.5 GiB at its
lowest.

14. Comments of the tree stage and trial t5
===========================================

After the release commit, ``flow/scripts/clock_tree.tcl`` took comments
that give the reason for each number of its sizes (commit 0bee4a3). The
tree stage with that file on f7's placement at 4 threads (15:08 to 15:14
UTC) wrote the same tree database as run f7 and trial t4 (169d4f84).

Trial t5 tried the driver limit of section 10 on the same placement, at 4
threads from the tree stage to the final stage: ``tree_parent_load`` at
180 fF in place of 200 fF, nothing else changed. It is a trial only; the
release keeps 200 fF.

* Tree stage: the same 13 splits and 0 arms beyond reach; node 140 took
  four drivers (3, 4, 4 and 4 arms, shifts 470, 300, 0 and 0 um) in place
  of three (5, 5 and 5), and 71 pad buffers in place of 80.
* Global route: setup -0.055 ns (f7: -0.050 ns), no overflow.
* Final stage: setup +0.471 ns and hold +0.054 ns (f7: +0.513 and
  +0.049 ns).
* Slew on the final extraction, slow corner (every clock net's worst load
  pin): every net of node 140 under 0.120 ns (f7: 0.148 and 0.128 ns),
  node 103's first driver 0.128 ns (0.136). Bank 1's branch net after its
  first delay cell read 0.142 ns (0.141), and the next worst net a
  last-level arm at 0.133 ns. The ECO and sign-off were not run on t5, so
  its clock report and leads are not known.

The lower limit takes node 140's drivers under the aim of 140 ps. Bank
1's branch net does not follow from it: a ``sg13g2_dlygate4sd1_1`` drives
the wire to the next branch buffer, and the fix is in the branch's
delay-cell placement or size, not in the driver limit.

15. Open
========

* Two tree nets stay over the aim of 140 ps at the slow corner in release
  1.2, under the 150 ps target: node 140's first driver (0.148 ns) and
  bank 1's branch net after its delay cell (0.141 ns), section 10. Trial
  t5 (section 14) takes the first under the aim with a driver limit of
  180 fF; the second needs a change to the branch's delay cells. Neither
  is in the release.
* The pair of sign-off runs that the out-of-memory killer broke in run f6
  was not measured (section 11); release runs stay sequential.
