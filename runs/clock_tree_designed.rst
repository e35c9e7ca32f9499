.. ============================================================================
.. clock_tree_designed.rst : the designed clock tree of release 1.1
.. ============================================================================

=====================================================
Run record: the designed clock tree of release 1.1
=====================================================

1. Tree-stage runs on release run 16's placement
================================================

The tree builder of the specification, section 12.2, was developed on
release run 16's placement database (``6_place.odb``, md5 a883d67b), one
tree stage at a time, with ``openroad -threads 4 flow/scripts/cts.tcl`` in
a folder of its own. Runs b1 to b9 and b11 to b12 skipped timing repair
(``CTS_REPAIR_TNS=0 CTS_REPAIR_HOLD=0``) and took about three minutes; b10
repaired as the flow does. All figures are the stage's own, at the slow
corner, on placement estimates with the derates. Each run changed what the
previous one showed, as given in the following table.

=====  =============  ======  ========  ======================================================
Run    core_clk (ns)  Spread  Tree      Change and what the run showed
=====  =============  ======  ========  ======================================================
b1     2.619 - 3.357  0.738   3,763     first build: levels {4 4 4 2}, arms every 600 um, sizes
                                        by load; mixed buf_4 and buf_8 arms, 0.39 ns of slew on
                                        a buf_4 arm, 14 stages to the registers
b2     2.065 - 2.916  0.851   3,679     every arm a sg13g2_buf_16, 700 um between buffers; the
                                        arms' unequal lengths now show (level 3 ends spread 0.58
                                        ns)
b3     1.941 - 2.615  0.674   3,679     clock wire RC fitted to sign-off's extraction of release
                                        run 16 (0.7 ohm/um, 0.195 fF/um in place of 1.0 and 0.22)
b4     2.059 - 2.564  0.504   3,743     three levels {4 4 8}, leaves and gate roots sized for a
                                        stage delay, last arms of each level sized to balance
b5     1.917 - 2.635  0.719   3,615     last-level arms up to 900 um without a repeater; the
                                        balance made buf_8 arms with 0.2 ns of slew and a tap
                                        macro branch loaded a level-1 node (0.44 ns of slew)
b6     1.782 - 2.383  0.601   3,615     macro branch buffers at the end of their tree net;
                                        load limits for 0.1 ns of output slew
b7     1.981 - 2.383  0.402   3,748     pad buffers on last-level arms that lead by a stage
b9     1.977 - 2.387  0.410   3,637     gate clusters cut at the widest gap (172 clones in
                                        place of 219, 60 open gates in place of 79); upper nets
                                        on twice the width and spacing
b10    1.977 - 2.387  0.410   3,637     as b9 with timing repair: setup +0.038 ns, hold +0.080 ns
b11    1.986 - 2.351  0.365   3,637     macro branches chosen by expected arrival: they came from
                                        the trunk, leads 0.550 to 0.776 ns and hold -1.153 ns,
                                        so the change was dropped
b12    1.977 - 2.387  0.410   3,637     as b9, with the macro branch on wide wire
=====  =============  ======  ========  ======================================================

Run b8 was b7 with timing repair (setup +0.003 ns, hold +0.077 ns). The
tree column counts the tree's cells, gates and tie cells. The stages of
run b10 are given in the following table, from
``scripts/clock_levels.tcl`` on its tree-stage database (delay of each
cell and arrival at its output in ns, slews in ns).

=================  =====  =============  =============  ========  ========  ==================
Stage              Cells  Delay          Output         In slew   Out slew  Cells
=================  =====  =============  =============  ========  ========  ==================
core trunk         3      0.160 - 0.171  0.249 - 0.636  0.111     0.080     buf_16
core level 1       8      0.129 - 0.182  0.846 - 1.082  0.127     0.097     buf_16
core level 2       16     0.133 - 0.218  1.126 - 1.383  0.191     0.106     buf_16
core level 3 pad   138    0.132 - 0.209  1.269 - 1.561  0.133     0.062     buf_4
core level 3       128    0.134 - 0.248  1.504 - 1.722  0.212     0.123     86 buf_16, 40 buf_8
core gate          765    0.156 - 0.263  1.687 - 2.018  0.179     0.136     slgcp_1
core gate root     765    0.138 - 0.192  1.828 - 2.193  0.136     0.101     buf_4, buf_8, buf_16
core leaf          1,769  0.127 - 0.216  1.978 - 2.388  0.102     0.111     buf_4, buf_8
ring trunk         1      0.167          0.248          0.114     0.058     buf_16
ring gate          6      0.180 - 0.234  0.439 - 0.489  0.062     0.140     slgcp_1
ring leaf          32     0.140 - 0.203  0.741 - 0.884  0.073     0.099     buf_4, buf_8
=================  =====  =============  =============  ========  ========  ==================

The input slews of 0.18 to 0.21 ns at the ends of the longest arms are on
minimum wires; in run b10 the arms were given twice the width and
spacing, which the placement estimate does not see (section 3 shows what
became of that). The tap macros led their read registers by 0.712 to
0.822 ns.

2. Global route of run b10
==========================

``flow/scripts/grt.tcl`` on run b10's tree, 4 threads: no overflow on
any layer (Metal2 44 %, Metal3 42 %, Metal4 15 %, Metal5 13 % used),
setup -0.586 ns before repair and -0.091 ns (TNS -0.290 ns) after it, hold
+0.100 ns, 76,202 cells. Release run 16 had -0.104 ns (TNS -0.302 ns) at
the same stage.

3. Release run 17
=================

Release run 17 is a clean checkout of commit e4c422d (the tree of run
b10) with ``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8``, from
09:33 UTC on 2026-12-26. Its placement database is release run 16's (md5
a883d67b) and its tree database run b10's (md5 261b6956), although run
b10 ran at 4 threads and release run 17 at 8. Global route had no overflow and -0.091 ns after repair, the
route no marker and no antenna net after its rounds, and the final stage
+0.380 ns setup and +0.056 ns hold on the flow's extraction (release run
16: +0.235 and +0.056 ns). On that extraction the project's clock report
gave the figures of the following table (slow corner).

=====================================  ==============  ============  ========
Figure                                 Run 17, final   Limit         Result
=====================================  ==============  ============  ========
core_clk registers (ns)                1.857 - 2.195
core_clk spread, last minus first      0.338           0.500         pass
latest core_clk register arrival       2.195           2.500         pass
ring_clk spread                        0.147           0.500         pass
tap macro leads                        0.809 - 0.872   0.7 - 0.9     pass
clock slew, every tree pin             0.201           0.150         fail
=====================================  ==============  ============  ========

The 45 pins over 150 ps at the slow corner (9 at the fast corner) were
the ends of the longest arms: the inputs of the eight last-level arms
behind two level-2 arms (0.18 to 0.20 ns), the level-1 ends that also
carried tap macro branches (0.16 ns), two tap macro clock pins and a few
gates on the longest last-level arms. Their drivers switched at 0.065 to
0.095 ns; the wire made the rest. The router had laid the wide arms on
Metal2 and Metal3, and a net such as ``clock_core_l3_139_0_clk`` ran 621
um on Metal2 and 397 um on Metal3 through 21 single Via2 cuts, 1.1 kohm
in all against about 0.25 kohm of wide wire.

``make views`` then stopped at the views check::

    views_check: clock_core_l1_112_1/X drives a load but has no parasitics in the slow SPEF
    views_check: FAIL

In the flow's and the views' extraction, every one of the 117 nets with
the wide-wire rule had its driver's node apart from its loads' nodes
(a walk of the SPEF's resistor network), so that their delays were not
those of the wires. Commit 05955a6 removes the rule, routes the clock nets
above the leaves on Metal4 and Metal5 (``set_routing_layers -clock``),
gives the arms before the eight-way level a repeater every 450 um, and
takes the tap macro branches from the trunk and level 1 only, aimed at
0.75 ns on the estimates. Runs b13 to b19 on release run 16's placement
tried those changes at the tree stage, as given in the following table.

=====  =============  ======  =============  =============================================
Run    core_clk (ns)  Spread  Macro leads    Change and what the run showed
=====  =============  ======  =============  =============================================
b13    2.033 - 2.428  0.395   0.583 - 0.823  level-2 repeaters: arm-end slews 0.127 to
                                             0.144 ns on the estimate; macro branches from
                                             level-2 nets came too late
b15    2.033 - 2.411  0.378   0.486 - 0.751  branches chosen by an expected delay: the
                                             estimate missed the branch wires, hold -0.281
                                             ns; dropped
b16    2.033 - 2.424  0.391   0.561 - 0.796  branches from the trunk and level 1 only; one
                                             delay cell overshot by 0.19 ns
b19    2.033 - 2.425  0.392   0.704 - 0.795  delay cell steps as measured in the branches
=====  =============  ======  =============  =============================================

Release run 17's sign-off was not reached by ``make signoff``. Sign-off was
run on its ECO database with ``--record`` as a reference for the run
record of release 1.1 (section 5).

4. Power estimate
=================

Sign-off's power steps were run on the tree-stage databases with placement
parasitics and release run 16's workload activity, the activity of new
cells derived from their drivers and of each gate clone from its
original's enable, and calibrated by class against release run 16's own
tree-stage database and sign-off figures (ratios 0.975 total, 0.972 clock
network). The estimate for run b10 is given in the following table (mW,
typical corner).

==========================  ==================  ==================
Part                        1.0.1, sign-off     Run b10, estimate
==========================  ==================  ==================
total                       39.91               31.15
clock network               19.24               10.71
above the gates             13.45               4.80
gates and clones            0.76                1.03
tie-high gates              -                   0.23
below the gates             5.02                1.90
below the tie-high gates    -                   2.74
sequential                  7.72                7.70
macros                      7.82                7.82
==========================  ==================  ==================

The estimate leaves out routing detours, the wide wires of the upper nets,
and the later stages' repair, and reuses release run 16's activity; the
sign-off figure of a release run is the one that counts. The scripts of
the estimate are not committed.
5. Release run 18
=================

Release run 18 is a clean checkout of commit 05955a6, with the locked
files beside it, built with ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_CORES=8`` from 11:39 UTC on 2026-12-26. Its tree stage built the
tree of run b19 (the same latencies and tap macro branches in its
report), then repaired timing on it. Global route had no overflow and +0.001 ns of setup
after repair, the route no marker and two antenna nets after its rounds,
the final stage +0.282 ns setup and +0.036 ns hold on the flow's
extraction, and the ECO touched 4 nets and left one antenna net. The upper
clock nets lay on Metal4 (33.0 mm) and Metal5 (36.5 mm), with 3.6 mm on
Metal2 and Metal3, and no net of the design was open in the extraction.

The project's clock report on the flow's extraction of the final database
gave the figures of the following table (slow corner).

=====================================  ==============  ==============  ============  ========
Figure                                 1.0.1, run 16   Run 18, final   Limit         Result
=====================================  ==============  ==============  ============  ========
core_clk registers (ns)                2.171 - 4.192   1.901 - 2.303
core_clk spread, last minus first      2.021           0.402           0.500         pass
latest core_clk register arrival       4.192           2.303           2.500         pass
ring_clk spread                        0.536           0.128           0.500         pass
tap macro leads                        0.671 - 0.832   0.695 - 0.923   0.7 - 0.9     fail
clock slew, every tree pin             0.542           0.209           0.150         fail
=====================================  ==============  ==============  ============  ========

The release 1.0.1 column is the report on sign-off's extraction of release
run 16. On sign-off's extraction of release run 18's ECO database (the own
checks of ``make signoff``) the slow figures were the same; at the typical
corner the slew was 0.166 ns at 7 pins and at the fast corner 0.137 ns.
Sign-off printed ``SIGNOFF FAIL eq_bank (not signed off): 28 passed;
failed: antenna, record``, the record against release 1.0.1's figures
(cell area, power and wire length beyond 2 %), with setup +0.282 ns and
hold +0.036 ns. ``signoff run --release`` on the same database at commit
3b74807, whose run record is release run 17's, failed antenna and record
(power 30.856 against 29.898 mW) and passed the other 28 checks. Fourteen pins were over 150 ps. Twelve are gate clock pins at the far end of
last-level arms up to 919 um long on Metal4 and Metal5 (the last level
was allowed 900 um between buffers), such as
``u_call_scheduler.g_call[153].u_gate.u_cell/CLK`` at 0.209 ns, and two
are tap macro clock pins whose branch nets, which drive a macro and so
count as leaves, the router left on Metal2 and Metal3 (bank 3: 1,137 um,
0.206 ns). Two tap macros came out of the lead window: bank 1 at 0.923 ns,
whose read registers were clocked 0.14 ns after the other banks', and
bank 5 at 0.695 ns. Sections 6 to 9 give the next attempts.

The cells of the ECO database by kind (``scripts/cell_kinds.tcl``) are
given in the following table.

===================  =====================  =====================  ========
Kind                 1.0.1, release run 16  1.1, release run 18    Change
===================  =====================  =====================  ========
logic                57,685                 56,874                 -1.4 %
clock buffers        3,174                  2,874                  -9.5 %
clock delay cells    65                     0
clock gates          542                    771                    +42 %
hold buffers         2,248                  651                    -71 %
repair buffers       15,042                 14,660                 -2.5 %
port buffers         155                    155
tie cells            221                    283                    +28 %
antenna diodes       908                    960                    +5.7 %
cells, no fill       80,040                 77,228                 -3.5 %
===================  =====================  =====================  ========

Clock buffers fell by 9.5 %: the 2,906 ``sg13g2_buf_16`` of the old tree
gave way to roots and leaves that are mostly ``sg13g2_buf_4`` and
``sg13g2_buf_8``, with 138 ``sg13g2_buf_16`` above the gates and 40 below
them. The macro branches need only ``sg13g2_buf_2`` steps, which count as
clock buffers, so no clock delay cell is left. The gates
grew by the 172 clones and the 62 tied-high gates, each of which has a tie
cell. Hold buffers fell by 71 %, since the registers of a path are now
clocked within 0.4 ns of each other, not 2.0 ns.

The worst setup path of each run at the slow corner is given in the
following table, from sign-off's reports.

======================  ====================================  ====================================
Figure                  1.0.1, release run 16                 1.1, release run 18
======================  ====================================  ====================================
path                    ``prod_lms_ii_q[1]`` to               ``prod_lms_ii_q[1]`` to
                        ``tap_wr_q[13]``                      ``tap_wr_q[10]``
slack                   +0.154 ns                             +0.282 ns
launch clock arrival    3.599 ns                              2.186 ns
capture clock arrival   2.967 ns (14.395 ns less the period)  1.886 ns (13.314 ns less the period)
clock skew in the path  0.632 ns                              0.300 ns
data path               10.069 ns                             10.209 ns
======================  ====================================  ====================================

Sign-off's power on the workload (typical corner) was 30.86 mW against
39.91 mW for release 1.0.1, and the clock network's share 10.37 mW against
19.24 mW (``scripts/clock_power_split.py`` on release run 18's database
and sign-off's power table: 5.92 mW in cells that switch every cycle, of
which 3.44 mW in the 138 ``sg13g2_buf_16`` of the trunk and arms, and
4.45 mW below the gates; 1.0.1: 14.22 and 5.02 mW). Release run 17's
sign-off, on the layout with the 117 open clock nets, had 29.90 mW.

6. The tree-stage estimate against sign-off
===========================================

Release run 18's slew and lead misses did not show at its tree stage, so
the tree stage's estimate (``estimate_parasitics -placement`` with the
clock wire values of ``flow/scripts/common.tcl``) was compared with
sign-off's slow-corner extraction of its ECO database, pin by pin, by
``scripts/clock_estimate.tcl`` (one corner a session, 13,614 tree pins on
3,647 nets, the same on both sides). The tree cells are fixed after the
tree stage, so both sides hold the same tree. The error, sign-off minus
estimate, by kind of net is given in the following table, with the wire
values of release run 18 (0.7 ohm/um and 0.195 fF/um).

=====================  =====  ==========  ===============  =============  ===============
Net kind               Pins   Slew mean   Slew min / max   Arrival mean   Arrival min/max
=====================  =====  ==========  ===============  =============  ===============
trunk and arms         296    -0.000      -0.030 / +0.053  -0.128         -0.188 / -0.007
last-level arms        771    -0.006      -0.070 / +0.051  -0.140         -0.223 / -0.009
macro branches         6      -0.056      -0.138 / -0.022  -0.186         -0.223 / -0.114
gate to root           771    -0.001      -0.019 / +0.008  -0.144         -0.254 / +0.007
root to leaf           1,801  -0.003      -0.025 / +0.034  -0.147         -0.274 / +0.026
leaf to register       9,963  -0.003      -0.019 / +0.012  -0.154         -0.290 / +0.040
=====================  =====  ==========  ===============  =============  ===============

Every arrival was estimated 0.13 to 0.15 ns late. The routed clock nets
above the leaves lie on Metal4 and Metal5 with no detour (routed over
estimated length 1.00), and sign-off gives them 0.155 fF/um and 0.44
ohm/um of metal with 20 ohm a via, against the 0.195 fF/um that the
estimate took from release run 16's clock nets, most of which ran on
Metal2 and Metal3. With 0.55 ohm/um and 0.155 fF/um, now in
``common.tcl``, the errors on the same tree became those of the following
table.

=====================  ==========  ===============  =============  ===============
Net kind               Slew mean   Slew min / max   Arrival mean   Arrival min/max
=====================  ==========  ===============  =============  ===============
trunk and arms         +0.005      -0.012 / +0.065  -0.013         -0.048 / +0.083
last-level arms        +0.006      -0.028 / +0.090  -0.004         -0.051 / +0.131
macro branches         -0.056      -0.137 / -0.022  -0.057         -0.086 / -0.025
gate to root           -0.000      -0.019 / +0.012  -0.001         -0.055 / +0.164
root to leaf           +0.001      -0.014 / +0.043  0.000          -0.057 / +0.192
leaf to register       -0.003      -0.019 / +0.012  -0.002         -0.072 / +0.211
=====================  ==========  ===============  =============  ===============

The mean errors are gone, but the estimate still misses the far end of
long arms by up to 0.09 ns of slew. Net to net, the upper clock nets
extract at 0.095 to 0.27 fF/um (95 % below 0.22) by their coupling, and
their resistance along the path with its vias reaches 1,150 ohm on a
900 um arm against 807 in the estimate. The worst arm of run 18 (919 um,
over the tap macro of bank 1) came out at 0.209 ns against 0.119 on the
new estimate. The tree stage therefore no longer judges slew by the
estimate: the builder bounds every last-level arm by a slew reach worked
out from sign-off's worst wire values (section 7). The macro branches ran
as leaf nets on Metal2 and Metal3, which the clock wire values do not
describe; they are now nets above the leaves (section 7).

The lead of each tap macro is given in the following table, estimate
and sign-off of release run 18 (ns).

====  ==============  =============  =============  ==================
Bank  Lead, estimate  Lead, signoff  Error          Error, new values
====  ==============  =============  =============  ==================
0     0.746           0.785          +0.039         +0.077
1     0.781           0.923          +0.142         +0.213
2     0.761           0.758          -0.004         +0.034
3     0.819           0.851          +0.032         +0.099
4     0.709           0.747          +0.038         +0.096
5     0.735           0.695          -0.040         +0.034
====  ==============  =============  =============  ==================

Bank 1's error comes from its branch: on the estimate its macro was
clocked at 1.450 ns, at sign-off at 1.336 ns, on a leaf net of Metal2 and
Metal3.

On release run 19's tree (section 8), with the new values from the start,
the estimate came out as given in the following table against sign-off's
extraction of its ECO database (13,571 pins, none on one side only).

=====================  ==========  ===============  =============  ===============
Net kind               Slew mean   Slew min / max   Arrival mean   Arrival min/max
=====================  ==========  ===============  =============  ===============
trunk and arms         +0.006      -0.014 / +0.032  -0.010         -0.049 / +0.049
last-level arms        +0.005      -0.019 / +0.050  -0.005         -0.058 / +0.070
macro branches         -0.001      -0.015 / +0.017  -0.039         -0.103 / +0.013
gate to root           -0.000      -0.012 / +0.011  -0.002         -0.069 / +0.093
root to leaf           +0.002      -0.014 / +0.036  -0.002         -0.077 / +0.130
leaf to register       -0.003      -0.024 / +0.011  -0.005         -0.094 / +0.155
=====================  ==========  ===============  =============  ===============

The branches, now nets above the leaves, are estimated within 0.02 ns of
slew. The leads still came out 0.011 to 0.119 ns above the estimate,
since single leaves err by up to 0.155 ns in arrival; bank 1's read
registers were clocked 0.132 ns later than estimated (2.289 against
2.157 ns).

7. Second attempt at slew and lead
==================================

The second attempt changes the tree builder where release run 18 missed,
and the tree stage was run on release run 18's placement database (md5
a883d67b, the same as release run 16's) without timing repair, about
four minutes a run at four threads.

* Slew reach. Each last-level arm is bounded by the longest wire whose
  far end stays within 0.130 ns of slew at the slow corner (20 ps under the
  limit): the far path takes 0.6 ohm/um and 0.22 fF/um, sign-off's worst
  values of section 6, and the driver's slew grows with the whole net,
  the wire among the gates included, at the fitted 0.155 fF/um. On
  release run 18 the model gives 0.188 ns at the end of the 919 um arm
  (sign-off 0.209) and 0.100 ns on a 537 um arm with 300 um of spread
  (0.104). An arm beyond its reach has its buffer moved along the arm
  until it reaches, so that no stage is added to any path; the wire
  behind the buffer joins the parent node's net.
* Macro detours. Metal4, the only upright clock layer, is blocked over
  the macros, so an upright run across a macro goes round it (release run
  18 routed 735 um for the 420 um feed of one node beside the tap macro of
  bank 1). Lengths are counted round the nearer side of a macro along the
  better of the two L-shaped routes, and a moved buffer may not stand in
  a macro, where it would be pushed back to its start.
* Twin drivers. A node's buffer drives its eight arm buffers and its feed
  wire within 200 fF; where the moved wire would exceed that, a twin of
  the node's buffer on the same input takes half of the arms.
* Arm sizes. Last-level arms stay ``sg13g2_buf_16`` and are balanced by
  pad buffers alone. A ``sg13g2_buf_8`` arm of release run 18 reached
  0.131 ns at 245 um.
* Macro branches. A branch runs from the end of its tree net to a buffer
  beside the macro, with repeaters within the reach, so that its long wire
  is a net above the leaves on Metal4 and Metal5.
* Lead aim. Each branch is aimed at its own read registers' mean arrival
  on the tree as built, less 0.8 ns, on the fitted estimate. Delay cells go
  in while the branch is more than 0.3 ns early, and the last step is
  chosen by trial among no cell, ``sg13g2_buf_2``, ``_4``, ``_8`` and
  ``sg13g2_dlygate4sd1_1``, with the buffer beside the macro at
  ``sg13g2_buf_4``, ``_8`` or ``_16``.

The runs are given in the following table (core_clk register arrivals on
the stage's own estimate, slow corner).

=====  =============  =============  ==========================================================
Run    core_clk (ns)  Leads (ns)     Change and what the run showed
=====  =============  =============  ==========================================================
b20    2.074 - 2.480  0.711 - 0.783  buffers moved along their arms, a node load of 250 fF: the
                                     nodes fed 570 um of moved wire and estimated 0.18 ns of
                                     slew at their arm buffers; branches with a buffer beside
                                     the macro came out 0.1 ns late
b21    --             --             twin drivers, node load 200 fF; 0.22 ns a branch stage left
                                     bank 3 without a source and the stage stopped
b22    1.889 - 2.197  0.670 - 0.836  fitted clock wire values and the reach; the delay-cell
                                     loop added a sg13g2_buf_2 even where it overshot, and the
                                     stage delay of 0.20 ns sent banks 3 and 5 to the trunk
b23    1.915 - 2.245  0.789 - 0.819  last step chosen by trial, 0.18 ns a stage, driver slew
                                     from its load
b24    1.915 - 2.245  0.789 - 0.819  b23 with repair and global route (below); the buffer of
                                     the worst arm of run 18 had been pushed out of the macro of
                                     bank 1 back to its node
b26    1.907 - 2.237  0.778 - 0.824  both L-shaped routes, no moved buffer inside a macro,
                                     detours round macros counted; 6 arms moved, 2 twins
b27    --             --             the wire among the gates counted at 0.22 fF/um for the
                                     driver too: 13 arms moved and 3 still beyond reach, more
                                     than run 18's sign-off supports
b29    1.911 - 2.197  0.782 - 0.838  driver at the fitted 0.155 fF/um, all last-level arms
                                     sg13g2_buf_16: 8 arms moved (up to 300 um), 2 twins, 64
                                     pad buffers; the commit of release run 19
=====  =============  =============  ==========================================================

Run b25 was b26 without the detours, and b28 was b29 with ``sg13g2_buf_8``
arms where they reached. Run b24's global route, at four threads with the
flow's repair, had no overflow and ended at -0.106 ns of setup against
-0.119 ns for release run 18's, with a clock spread of 0.414 ns on the
global-route estimate (run 18: 0.455 ns).

8. Release run 19
=================

Release run 19 is a clean checkout of commit ab0cfba, with the locked
files beside it, built with ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_CORES=8`` from 16:21 UTC on 2026-12-26. Its placement database
equals release runs 16 and 18's (md5 a883d67b), and its tree stage built
the tree of run b29. Global route had no overflow and ended at -0.097 ns
(run 18: -0.119 ns), the final stage +0.335 ns of setup and -0.085 ns of
hold at the slow corner, and the ECO touched its nets, repaired hold to
+0.030 ns and, with its diode step at the gate, left no antenna net
(section 10). The
clock nets above the leaves lay on Metal4 (73.1 mm) and Metal5 (88.0 mm),
with 12.2 mm on Metal2 and Metal3 in pin access, at most 62.4 um on one
net (``clock_core_l2_85_1_clk``) against the report's 100 um.

Sign-off printed ``SIGNOFF PASS eq_bank: 30 passed``, the record check
included (against release run 18's figures, within 2 %), with setup
+0.335 ns, hold +0.016 ns and 30.71 mW. The project's clock report on
sign-off's extraction gave the figures of the following table, and
failed on the lead of two tap macros, so ``make signoff`` failed and
run 19 is not a release.

=====================================  ==============  ==============  ==============  ============  ========
Figure                                 1.0.1, run 16   Run 18          Run 19          Limit         Result
=====================================  ==============  ==============  ==============  ============  ========
core_clk registers (ns)                2.171 - 4.192   1.901 - 2.303   1.912 - 2.310
core_clk spread, last minus first      2.021           0.402           0.398           0.500         pass
latest core_clk register arrival       4.192           2.303           2.310           2.500         pass
ring_clk spread                        0.536           0.128           0.093           0.500         pass
tap macro leads                        0.671 - 0.832   0.695 - 0.923   0.822 - 0.989   0.7 - 0.9     fail
clock slew, slow corner                0.542           0.209           0.147           0.150         pass
clock slew, typical corner             --              0.166           0.118           0.150         pass
clock slew, fast corner                --              0.137           0.111           0.150         pass
wire below Metal4, upper clock nets    --              --              62.4 um         100 um        pass
=====================================  ==============  ==============  ==============  ============  ========

Every tree pin is now within 150 ps at every corner: the worst, 0.147 ns
at the slow corner, is the input of bank 0's branch buffer behind its
``sg13g2_dlygate4sd2_1``, and the worst gate clock pin has 0.113 ns. The
leads came out 0.011 to 0.119 ns above the tree stage's, as section 6
gives: bank 1 at 0.989 ns and bank 3 at 0.904 ns.

The register clocks by unit, on sign-off's extraction at the slow corner,
are given in the following table (ns).

=====================  ======  =====  =====  =====  ======
Unit                   Count   Min    Mean   Max    Spread
=====================  ======  =====  =====  =====  ======
MAC lane               1,383   1.914  2.106  2.310  0.396
call scheduler         2,689   1.944  2.051  2.250  0.306
configuration table    3,274   1.926  2.028  2.168  0.242
loop unit              1,656   1.913  2.056  2.153  0.239
ring node (core_clk)   155     1.912  2.006  2.131  0.219
sample input           241     2.019  2.073  2.152  0.133
symbol output          372     1.921  2.014  2.140  0.220
ring node (ring_clk)   179     0.728  0.777  0.821  0.093
=====================  ======  =====  =====  =====  ======

The stages of the tree, from ``scripts/clock_levels.tcl`` on the tree
stage's database and its estimate (slow corner), are given in the
following table (delay and output arrival in ns).

=====================  =====  =============  =============  ========  ========  ======================================
Stage                  Cells  Delay          Output         In slew   Out slew  Cells
=====================  =====  =============  =============  ========  ========  ======================================
core trunk             3      0.152 - 0.170  0.248 - 0.604  0.111     0.075     buf_16
core level 1           8      0.133 - 0.170  0.788 - 1.014  0.104     0.103     buf_16 7, buf_8 1
core level 2           34     0.111 - 0.165  1.079 - 1.382  0.116     0.098     buf_16 (2 twins)
core level 3           128    0.131 - 0.190  1.453 - 1.626  0.122     0.107     buf_16
core level 3 pads      64     0.137 - 0.168  1.337 - 1.489  0.067     0.057     buf_4
core gates             765    0.155 - 0.238  1.634 - 1.851  0.128     0.127     slgcp_1
core gate roots        765    0.137 - 0.199  1.773 - 2.029  0.127     0.088     buf_4, buf_8, buf_16
core leaves            1,769  0.129 - 0.224  1.909 - 2.237  0.088     0.112     buf_4, buf_8
=====================  =====  =============  =============  ========  ========  ======================================

The level-3 and pad rows are those of run b29, the same tree; the leaves'
estimate is about 0.07 ns below sign-off's latest arrival.

The cells of the ECO database by kind (``scripts/cell_kinds.tcl``) are
given in the following table.

===================  =====================  =====================  =====================
Kind                 1.0.1, release run 16  Release run 18         Release run 19
===================  =====================  =====================  =====================
logic                57,685                 56,874                 56,874
clock buffers        3,174                  2,874                  2,827
clock delay cells    65                     0                      4
clock gates          542                    771                    771
hold buffers         2,248                  651                    509
repair buffers       15,042                 14,660                 14,672
port buffers         155                    155                    155
tie cells            221                    283                    283
antenna diodes       908                    960                    936
cells, no fill       80,040                 77,228                 77,031
===================  =====================  =====================  =====================

The worst setup path at the slow corner, from sign-off's report, is given
in the following table.

======================  ====================================  ====================================
Figure                  Release run 18                        Release run 19
======================  ====================================  ====================================
path                    ``prod_lms_ii_q[1]`` to               ``prod_lms_rr_q[1]`` to
                        ``tap_wr_q[10]``                      ``tap_wr_q[10]``
slack                   +0.282 ns                             +0.335 ns
launch clock arrival    2.186 ns                              2.153 ns
capture clock arrival   1.886 ns                              1.854 ns (13.282 ns less the period)
clock skew in the path  0.300 ns                              0.299 ns
data path               10.209 ns                             10.184 ns
======================  ====================================  ====================================

9. Third attempt at the lead: branches aimed in the ECO
=======================================================

The tree stage cannot see the leads' last 0.1 ns, so the ECO now aims
each branch on the final stage's extraction before any repair
(``flow/scripts/branch_tune.tcl``). Only the branch's own cells change:
the buffer beside the macro takes the size, and one cell after it the
master (``sg13g2_buf_2``, ``_4``, ``_8``, ``sg13g2_dlygate4sd1_1`` or
``_sd2_1``), whose lead comes nearest 0.8 ns where the lead is outside
0.8 +/- 0.05 ns; the rest of the tree is not touched. On release run 19's
final database the step wrote the following report
(``11_eco_branches.rpt``, leads on the flow's extraction).

====  ===========  ==========  =========================  =====================
Bank  Lead before  Lead after  Buffer beside the macro    Cell added
====  ===========  ==========  =========================  =====================
0     0.881        0.804       buf_4 to buf_16            sg13g2_buf_2
1     0.989        0.805       buf_4 to buf_16            sg13g2_dlygate4sd1_1
2     0.837        0.837       buf_4                      none
3     0.902        0.801       buf_4 to buf_16            sg13g2_buf_4
4     0.866        0.845       buf_16 to buf_4            none
5     0.822        0.822       buf_8                      none
====  ===========  ==========  =========================  =====================

The first run of this ECO (in a copy of release run 19's stages, commit
2d50301) stopped with ``the ECO left unrouted nets``: the three new
cells' nets had no guides, since the step ran before the ECO's
incremental global route began. Commit 36861e2 runs it inside that route.

Run 19c is ``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`` of
commit 36861e2, with the locked files beside it, in a copy of release run
19's stage folder: synthesis to the final stage were kept, since their
inputs had not changed, and the ECO, stream, views and sign-off were
rebuilt (19:25 to 20:37 UTC). It is not a clean run. The ECO touched 33
nets and left setup +0.335 ns, hold +0.030 ns, no DRC marker and no
antenna net. Sign-off printed ``SIGNOFF PASS eq_bank: 30 passed``, the
record check included (against release run 18's figures: power 30.743 mW,
setup +0.335 ns, hold +0.016 ns), and every own script passed, the clock
report at all three corners. On sign-off's extraction the leads were
those of the following table; spread, latest arrival and slew were as in
release run 19 (0.398 ns, 2.310 ns, 0.147/0.118/0.111 ns).

====  ======  =========  ======
Bank  Macro   Registers  Lead
====  ======  =========  ======
0     1.291   2.085      0.794
1     1.497   2.289      0.792
2     1.215   2.053      0.837
3     1.323   2.128      0.805
4     1.290   2.135      0.845
5     1.304   2.126      0.822
====  ======  =========  ======

10. Antenna
===========

The port net ``sample_call[5]`` of release run 18 runs on Metal2 from its
pin on the south edge straight up 394 um to the hold cell ``hold16884``.
The route stage's three diodes and the four of the ECO's rounds all stood
38 to 57 um past the gate and joined the net beyond a Metal3 bridge, so
no round put a diode on the gate's Metal2 piece (``check_antennas``:
Metal2 ratio 765.76 after the route, 762.68 after the ECO, while the
Metal3 allowance grew with each diode). The rounds do reach nets with a
port; the diodes are placed where a free site turns up and the router
keeps the wire it has. The ECO now ends with a step that puts a diode
abutting each gate still failing and routes its net anew from fresh
guides. On release run 18's final database the new route climbed to
Metal3 beside the gate (Metal2 ratio 2.10), sign-off's antenna check found
no net, and setup, hold, DRC and the touched nets were as in run 18.
Release run 19's route stage left 3 antenna nets, its diode rounds one,
and the new step placed one diode; sign-off's antenna check passed. The
step's effect depends on the router's new path, and the earlier rounds'
useless diodes stay on the net.

11. Attempts
============

Each attempt is given in the following table, with its figure at the tree
stage (estimate), at global route and on sign-off's extraction where it
was run.

=======  ===========  ===============================  ===============================  ==================  ===============  ===================
Target   Attempt      Cause addressed                  Change                           Tree stage          Global route     Sign-off extraction
=======  ===========  ===============================  ===============================  ==================  ===============  ===================
slew     1, run 18    unbuffered long arms (1.0.1)     designed tree, 900 um last       0.177 ns            not judged       0.209 ns, 14 pins
                                                       level, Metal4-Metal5 upper nets
slew     2, run 19    arms up to 919 um, branches on   reach from sign-off's worst      0.128 ns, reach     no overflow      0.147 ns, pass
                      Metal2-Metal3                    wire values, moved buffers,      met by every arm
                                                       twins, branch buffer beside the
                                                       macro
lead     1, run 18    hung on a tap (plan)             branches from trunk and level 1  0.709 - 0.819 ns    not judged       0.695 - 0.923 ns
                                                       aimed at 0.75 ns
lead     2, run 19    fixed aim, leaf-net branches     aim at each bank's registers     0.782 - 0.838 ns    not judged       0.822 - 0.989 ns
                                                       less 0.8 ns, fitted estimate,
                                                       trimmed last step
lead     3, run 19c   register side 0.13 ns later      branch's own cells aimed in the  --                  --               0.792 - 0.845 ns,
                      than estimated (bank 1)          ECO on the final extraction                                           pass
antenna  1, run 19    diodes joined beyond a Metal3    diode abutting the failing gate  --                  --               pass
                      bridge                           and the net routed anew
=======  ===========  ===============================  ===============================  ==================  ===============  ===================

12. Open
========

* Release 1.1 is not signed off: run 19c passed sign-off and every own
  check at commit 36861e2, but on stages kept from release run 19, not in
  a clean run, and ``signoff run --release`` was not run on its database.
  A clean ``make signoff`` of the final commit with the locked files
  beside it, ``--release`` on the same database, and ``runs/signoff.csv``
  written from that run, are the next step.
* The run record ``runs/signoff.csv`` holds release run 18's figures;
  release run 19's and run 19c's sign-off were within 2 % of them.
