.. ============================================================================
.. clock_slew_1_3.rst : the clock slew miss of release run 23 and its mend
.. ============================================================================

=======================================================================
Run record: the clock slew miss of release 1.3 and the tree stage mend
=======================================================================

1. The miss
===========

Release run 23 (the layout of ``ddaf1f8``, run record of the mended RTL,
section 3) passed sign-off, but the project's own clock report on
sign-off's extraction found seven tree pins over the 150 ps limit at the
slow corner. Run f9 rebuilt that layout in a clean checkout of
``966fdd5``, whose stage inputs differ from ``ddaf1f8`` only in the
bench's list of runs in ``design.json``, with
``make cts``, ``make grt`` and ``make eco`` at ``THREADS=8
ROUTE_THREADS=8``. Every stage figure came out as in release run 23:
57,861 logic cells at synthesis; setup -0.010 ns and hold +0.075 ns
after the tree; -0.033 ns and +0.100 ns at global route with no
overflow; one antenna net after routing; +0.446 ns and +0.053 ns on the
final extraction. The figures below are read on f9's databases.

=================================================  ========  ========  ========  ==========
Net, worst load pin                                placed    global    final     length
                                                   estimate  route               (um)
=================================================  ========  ========  ========  ==========
``clock_core_l3_67_0_clk``, six clock gates        0.098     0.205     0.201     611 far,
                                                                                 1,087 wire
bank 3's branch after its first repeater,           --        0.141     0.165     801
input of its second repeater (``sg13g2_buf_16``)
=================================================  ========  ========  ========  ==========

Slews are in ns at the slow corner: the placed estimate on the tree
stage's database (``estimate_parasitics -placement``), the global-route
estimate after ``global_route`` of that database, and the final
extraction. The length is the route length from the driver to the
farthest load along the tree stage's own measure, and for the arm also
the global route's wire (0.217 pF). The seventh pin of release run 23 is
the input of a branch repeater, not of a delay cell as the record of that
run first put it.

2. Causes
=========

Arm ``clock_core_l3_67_0``. Its node, node 66 of ``core_clk``, has the
centre of its gates at (1592, 1494) um, inside tap bank 1's macro
(834 to 1619 um by 1353 to 1980 um). The tree stage moved every point
inside a macro to the macro's side nearest that point, here the east side
at (1635, 1487) um, and node 66's arm buffers stood there, 150 um north
of every gate of arms 67 and 68, which lie under the macro's south edge.
The arm's six gates lie at x 1247 to 1353 um and y 1189 to 1321 um. The
reach model took the driver's load at 0.155 fF/um and left the wire among
the gates off the far end: it gave the arm 0.113 ns at 611 um and a reach
of 690 um, so the arm was neither shifted nor split. Global route gave the
arm 1,087 um of wire at 0.20 fF/um, through the busiest Metal5 of the
channel under the macros, and 0.205 ns.

Bank 3's branch. The branch's repeaters stand at equal steps within the
model's reach of 798 um for one buffer's load, but the repeaters of banks
3 and 4 ended 796 to 808 um apart once placed, beyond that reach, and
nothing judged the branch as placed. On the final extraction bank 3's
second step read 0.165 ns and bank 4's 0.144 ns.

Neither the arm nor the branch was checked after legalization or later:
the plan's reach check was the only one.

3. Mends
========

The tree stage (commit ``1037436``):

* A node whose centre lies in a macro stands at the point of the macro's
  sides, tried every 10 um, from which its farthest gate is nearest along
  the route. Node 66 now stands at (1629, 1393) um, its farthest gate at
  513 um in place of 613 um.
* The reach model takes every wire at 0.21 fF/um, the capacitance per um
  that global route gave the arms of 750 um and more, and hangs half the
  wire among the gates at the far end. On release run 23's arm it gives
  0.146 ns. Last-level arms are planned at a budget of 0.120 ns (the
  model's error on trial t6's worst arm, below, was 0.024 ns), less a
  20 um margin for legalization; branches keep 0.130 ns, which puts their
  repeaters at most 758 um apart.
* At the end of the stage, after legalization and timing repair, every
  last-level arm and tap macro branch net is judged again from its
  driver's legal place to its farthest load, and one beyond its reach
  stops the stage. The ECO stage makes the same check after its own
  legalization (commit ``380b7c7``). On f9's final database that check
  finds 20 nets beyond their reach, arm 67 (611 um against 497 um) and the
  five branch nets of banks 3 and 4 among them.

Over f9's 142 last-level arms the new model reads at or above the
global-route estimate on every arm of 0.12 ns or more but four: arm 67
(model 0.146 ns, global route 0.205 ns), and three others at 0.119,
0.112 and 0.139 ns against 0.121, 0.132 and 0.142 ns, which the arms'
budget of 0.120 ns covers (this reading takes 4.6 fF for each gate's
clock pin).

4. Trials and probes on release run 23's placement
==================================================

Each trial ran the tree stage alone on f9's placed database (``THREADS=8``)
and was judged by a global route of its tree stage database, with the
flow's layer ranges and adjustments, and ``estimate_parasitics
-global_routing``.

==========================  =====================  =====================  ==========================
Figure                      f9 (release run 23)    t6                     t7 (committed)
==========================  =====================  =====================  ==========================
Node 66                     (1635, 1487) um        (1629, 1393) um        (1629, 1393) um
Model, budget of arms       0.155 fF/um, 0.130 ns  0.21 fF/um, 0.130 ns   0.21 fF/um, 0.120 ns
Arms moved along            5                      14                     19
Node 140's drivers          3                      3                      4
Tree stage setup, hold      -0.010, +0.075 ns      -0.003, +0.076 ns      -0.034, +0.080 ns
Worst last-level arm, GR    0.205 ns (arm 67)      0.147 ns (arm 67)      0.133 ns (arm 67)
Next arms, GR               0.142, 0.141 ns        0.140, 0.136 ns        0.127, 0.124 ns
==========================  =====================  =====================  ==========================

GR is the global-route estimate at the slow corner. In t6 arm 67 stood
within the model's reach (509 of 543 um) and still read 0.147 ns, which
set the arms' budget at 0.120 ns; t7 shifted it 40 um to (1629, 1348) um.
Three of t6's arms, planned to the last 10 um of their reach, came out 1
to 2 um beyond it on their legal places, which set the 20 um margin.

Global route reads the upper nets higher than the final extraction: on
f9 the trunk's first net read 0.158 ns (release 1.2's run f7: 0.102 ns on
its final extraction) and node 140's second driver 0.176 ns (0.145 ns on
f9's final extraction). The check as placed therefore judges only the
last-level arms and the branches, whose repeaters and reach the model
sets; the trunk and upper arms keep their 700 um and 450 um steps.

``make arm-reach-probe`` (``scripts/arm_reach_probe.sh``) on f9's placed
database, one thread a case, printed:

::

    probe: clock_core_l3_67_0 moved to 1635120 1487430
    beyond its reach as placed: clock_core_l3_67_0_clk (sg13g2_buf_16, 6 loads): farthest pin u_config_table_u_gate_read_u_cell_clone9/CLK at 611 um, reach 497 um
    probe: PASS, placed: the stage stopped (status 1) on clock_core_l3_67_0_clk as placed
    core_clk: beyond its reach: arm 67 of node 66 (6 gates), farthest pin u_config_table_u_gate_read_u_cell_clone9/CLK at 613 um, reach 474 um, shift 0 um of a budget of 502 um
    probe: PASS, plan: the stage stopped (status 1) with arm 67 of node 66 beyond its reach
    core_clk: 1 nodes moved out of a macro toward their gates
    clock tree nets within their reach as placed: last-level arms and tap macro branches
    probe: PASS, mended: the stage ended (status 0) with every arm and branch within reach

``make tree-stop-probe`` (the split switched off) still stops the stage:
8 arms beyond their reach, first arm 3 of node 2.

``make eco-reach-probe`` (``scripts/eco_reach_probe.sh``, two threads a
case) makes the ECO stage's check on two routed databases. On f9's ECO
database it found 22 nets beyond their reach: arm 67 (611 um, reach
497 um), the four branch nets of bank 3 (792 to 808 um, reach 758 um),
three of bank 4's, and 14 other last-level arms (farthest gates at 405
to 849 um against reaches of 357 to 768 um under the new model). On f10's ECO database it found none among 164 arm buffers, and
with the two databases swapped the probe failed:

::

    probe: missed: probe result: 22 nets beyond their reach, 162 arm buffers
    beyond its reach as placed: clock_core_l3_67_0_clk (sg13g2_buf_16, 6 loads): farthest pin u_config_table_u_gate_read_u_cell_clone9/CLK at 611 um, reach 497 um
    probe: PASS, missed: the check stops on arm 67 and on tap bank 3's branch
    probe: mended: probe result: 0 nets beyond their reach, 164 arm buffers
    probe: PASS, mended: every arm and branch within its reach

5. Run f10: the mended layout and its sign-off
==============================================

Run f10 took f9's synthesis, floorplan and placement databases (stage
inputs equal to ``1037436``'s) and ran the tree stage of ``1037436`` and
the ECO stage of ``380b7c7`` on to the views, with ``make gds views
THREADS=8 ROUTE_THREADS=8`` (08:36 to 10:17 UTC on 2026-12-28). Its tree
stage equalled t7's. Stage figures from the flow's reports:

=============================  ======================  ======================
Figure                         f9 (release run 23)     f10
=============================  ======================  ======================
Tree stage setup, hold         -0.010, +0.075 ns       -0.034, +0.080 ns
Global route setup, hold       -0.033, +0.100 ns       -0.050, +0.100 ns
Global route overflow          0                       0
Route: violations, antenna     0, 1 net                0, 0 nets
Final setup, hold (fast)       +0.446, +0.053 ns       +0.353, +0.047 ns
ECO nets touched               25                      17
ECO markers, antenna nets      0, 0                    0, 0
Cells, routed                  76,732                  76,789
=============================  ======================  ======================

The ECO stage's own check found every one of the 164 arm buffers and
branch nets within its reach after the ECO's legalization. On the flow's
final extraction the worst tree pin read 0.144 ns (slow).

``signoff run signoff/eq_bank.toml -D build=build/eq_bank --record`` on
f10's ECO database, in f10's checkout at ``380b7c7`` (10:17 to 11:09
UTC), printed ``SIGNOFF PASS eq_bank: 29 passed`` (not applicable: frozen,
rebuilt, levels, faults, record) and wrote ``runs/signoff.csv``, which
commit ``0a4529a`` holds. Every own script then passed
(``scripts/signoff_checks.sh``). Sign-off's figures and the clock report
on sign-off's extraction:

==============================================  ==================  ==================
Figure                                          release run 23      f10
==============================================  ==================  ==================
Setup (slow), hold (fast)                       +0.446, +0.051 ns   +0.353, +0.047 ns
Port skew, core_clk (slow)                      0.105 ns            0.131 ns
Clock slew at the register pins, typical        78.6 ps             81.7 ps
Clock slew at every tree pin: slow, typical,    0.201, 0.165 ns,    0.144, 0.111,
fast                                            within              0.098 ns
Tree pins over 150 ps (slow)                    7                   0
core_clk spread, latest arrival (slow)          0.343, 2.247 ns     0.338, 2.241 ns
ring_clk spread (slow)                          0.128 ns            0.134 ns
Tap macro leads (slow)                          0.780 to 0.830 ns   0.776 to 0.841 ns
Upper clock nets below Metal4                   56.3 um             54.2 um
Workload power, of it the clock network         31.06 mW            30.98, 10.98 mW
IR drop                                         0.116 %             0.076 %
Wire length                                     8,088,194 um        8,087,143 um
==============================================  ==================  ==================

Arm 67 read 0.135 ns on the flow's final extraction and under 0.125 ns
on sign-off's. One tree net stays over the project's aim of 140 ps at the
slow corner, under the 150 ps limit: bank 2's tap macro branch after its
delay cell
(``clock_early_g_lane_0_u_mac_lane_g_bank_2_u_tap_ram_u_macro_0_d0_clk``),
0.144 ns. Its driver, an ``sg13g2_dlygate4sd2_1``, stands 12 um from its
one load, the input of the branch's ``sg13g2_buf_16``: the slew is the
delay cell's own into that input, not the wire's. The as-placed check
judges a net with such a driver by distance alone (its loads within
50 um), so it passed. Every other tree pin reads 0.126 ns or less (a
listing of every tree pin over 0.125 ns by the clock report's own walk
on sign-off's slow extraction).

6. Release run 24
=================

Commit ``0a4529a`` holds f10's record (``runs/signoff.csv``) and every
stage input of f10; its one change to a stage input since ``380b7c7`` is
a comment in ``flow/scripts/clock_tree.tcl``. Release run 24 is a clean
checkout of ``0a4529a`` with ``build/`` a link to an empty folder under
/var/cache and the locked files beside it: ``make signoff THREADS=8
ROUTE_THREADS=8 SIGNOFF_CORES=8``, then ``signoff run
signoff/eq_bank.toml --release`` in a second clean checkout of the same
commit on the same database.

Release run 24 ran ``make signoff`` from 15:08 to 18:15 UTC (placement
15:34, tree stage 15:41, global route 15:49, route 16:48, final 16:49,
ECO 17:10, GDS 17:12, views 17:19, sign-off 17:19 to 18:06, own scripts
to 18:15). It printed ``SIGNOFF PASS eq_bank: 30 passed`` (the record
check against f10's figures included; not applicable: frozen, rebuilt,
levels, faults), and every own script passed: floorplan and slice check,
scan shift, four states, clock report (slow, typical and fast, each
report equal to f10's byte for byte), grid current, stream compare and
pin compare. ``signoff run signoff/eq_bank.toml --release`` in the
second checkout, on the same database, from 18:16 to 19:02 UTC, printed
``SIGNOFF PASS eq_bank: 30 passed``. ``clock_slew`` left
``signoff/pending`` with that result.

Every file of release run 24 equals f10's by md5: ``1_synth.v``,
``2_floorplan.odb`` to ``7_cts.odb``, ``9_route.odb``,
``10_final.odb``, ``10_final.v``, ``11_eco.odb``, ``11_eco.v``,
``11_eco.gds``, the LEF and both Liberty models; ``8_grt.odb`` differed
in its bytes (6980413a against 9a2ba681) with the same stage figures,
and the route stage wrote the same database, as in run 21 of release
1.1. Sign-off's 93 figures equal f10's but the simulation's run time.
The comment in ``flow/scripts/clock_tree.tcl`` that ``0a4529a`` changed
left the tree stage's database as it was.

7. Open
=======

* Bank 2's tap macro branch after its delay cell reads 0.144 ns at the
  slow corner, over the project's aim of 140 ps (section 5). The model
  gives a delay cell no reach and the check as placed judges its net by
  distance alone; a limit on a delay cell's load, or the delay cell
  before a smaller buffer, was not tried.
* The model reads under the global-route estimate on three of release
  run 23's arms of 0.12 ns and more besides arm 67 (section 3); the arm
  budget of 0.120 ns covers them, which rests on those three readings.
* The ECO stalls of one single-threaded router worker of about 10.5 GB
  seen in release run 23 and run f9 were not seen through to a cause.
* ``scripts/eco_reach_probe.sh`` repeats the ECO stage's lines that find
  the arms and make the check; one procedure for both was left for the
  next change to the ECO stage, since the release fixed that stage's
  inputs.
