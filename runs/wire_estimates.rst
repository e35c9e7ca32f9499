.. ============================================================================
.. wire_estimates.rst : wire estimates, clock leaves and port clocks
.. ============================================================================

=========================================================
Run record: wire estimates, clock leaves and port clocks
=========================================================

1. Cause
========

Sign-off of release run 3 read setup -4.984 ns (TNS -821.5) with slew over
the limit on 1,721 pins, where the flow's own stages had read -0.267 ns
after the tree and -3.035 ns on the fresh global route. The worst paths
were small cells and ``sg13g2_buf_1`` fanout buffers on 200 to 430 fF of
routed wire, which the flow's estimates had not shown.

``scripts/fit_wire_rc.py`` fitted each net's extracted capacitance and
resistance (sign-off's slow-corner SPEF) to its routed length on each
layer in the routed DEF of release run 3. The fit is compared with the
platform's values in the following table.

========== ================= ================ ================ ===============
Layer      Fitted (fF/um)    Platform (fF/um) Fitted (ohm/um)  Platform
                                                               (ohm/um)
========== ================= ================ ================ ===============
Metal2     0.176             0.169            0.437            2.54
Metal3     0.225             0.183            0.440            1.54
Metal4     0.220             0.166            0.437            0.63
Metal5     0.224             0.086            0.440            0.68
Via        --                --               20.1 a cut       2.0 a cut
========== ================= ================ ================ ===============

Over the 40,821 nets of 20 um and more, the mean is 0.216 fF/um and 1.48
ohm/um with vias, and the 5,916 nets over 500 um average 0.219 fF/um and
0.99 ohm/um. The platform's capacitance is low by up to a factor of 2.6 on
Metal5, where the long nets run. On the final netlist of release run 3 the
placement estimate moved from -0.708 ns with 4 slew or capacitance misses
(platform values) to -2.007 ns with 725 (fitted values). Every stage now
estimates with the fitted values, and the fast corner with sign-off's
capacitance scale (0.88 against 1.12).

2. Runs
=======

Runs z1 and z2 ran the stages from the floorplan to global route with 4
threads, on the synthesized netlist of release run 3. Their flow is that
of the commits named in the table, which gives the stage figures at the
slow corner. Global route figures are after repair.

===== ======== ============ ============ ============ ============ =========
Run   Commit   Placement    Tree         Global       Global route Overflow
               (ns)         (ns)         route before after (ns)
                                         repair (ns)
===== ======== ============ ============ ============ ============ =========
z1    3ae77b8  -1.134       -0.905       -1.556       -1.302       0
z2    2e6f2d0  -0.146       -0.837       -1.628       -1.545       0
z2b   62d8871  (z2)         (z2)         -1.628       -1.225       0
      + buffering
z3    3ae90fd  (z2)         -0.846       -1.660       -1.230       0
      without the
      electrical round
z3b   3ae90fd  (z2)         (z3)         -1.660       -1.230       0
z4    6e4aa19  (z2)         -0.867       --           --           --
===== ======== ============ ============ ============ ============ =========

The stage figure that global route reports after hold repair,
legalization and the last incremental route was -1.665 ns (TNS -36.4) in
z2 with the route of commit 62d8871, -2.646 ns (TNS -21.3) in z2b, -1.289
ns (TNS -18.5) in z3 and -1.289 ns (TNS -17.9) in z3b, whose electrical
report was clean. In z2b a buffer that legalization had moved left a
``sg13g2_nand4_1`` driving 0.19 pF at 3.40 ns, which the electrical round
of commit 3ae90fd repairs.

- Run z1 took the fitted estimates. Electrical repair at placement then
  upsized slice registers, whose locked places no longer fitted their rows
  (DPL-0033 on ``tap_rd_q[255]``). Holding them as dont-touch stopped the
  repair at their D pins (RSZ-3006). They now get their masters back and a
  ``sg13g2_buf_4`` beside them (116 in z1, 179 in z2).
- Setup repair at global route stopped z1 with GRT-0229 (an edge usage of
  65,534 against 2,800) as soon as it removed a buffer. The wrap is the
  same as the incremental overflow of 65,526 that release run 3 had
  reported. With buffer removal left out, the incremental routes of z1
  and z2 read 0 overflow.
- The fresh route of the repaired netlist, which the flow had run since
  release run 3, read -1.483 ns (TNS -51.5) in z1 and -2.089 ns (TNS
  -46.3) in z2. In z2 a rerouted ``sg13g2_nand4_1`` on the configuration
  read path drove 0.24 pF at a slew of 4.2 ns. The stage now ends on the
  repaired incremental route (commit 62d8871).
- Run z2 added the clock changes below, margins of 20 % (placement) and
  10 % (global route) to electrical repair, and no ``sg13g2_buf_1`` in
  repair.

3. Clock leaves and port registers
==================================

The tree builder left 19 roots of gated trees with 16 or 32 loads (the
fanout limit is 8), and leaves of the configuration table that spread over
1 mm. The 108 port registers sat near the root and were clocked 0.94 ns
before the mean at the slow corner (limit 0.5 ns). After the tree,
``flow/scripts/clock_repair.tcl`` splits every clock net over 8 loads and
every leaf whose register slew passes 0.18 ns, and moves the port
registers that are more than 0.25 ns early onto buffers behind delay cells.
The figures of run z2 are given in the following table (slow corner,
placement estimates).

=================================== =====================================
Figure                              Run z2
=================================== =====================================
Clock nets split                    23 (48 buffers)
Port registers delayed              104 (23 buffers, 50 delay cells)
Port register clock arrival         3.192 to 3.538 ns
Register clock mean                 3.285 ns
Register clock latency              2.288 to 4.596 ns
=================================== =====================================

- Run z3 delayed the 539 registers clocked more than 0.6 ns before the
  mean (85 buffers, 179 delay cells), which took the register clock
  latency from 2.29 to 2.73 ns at its low end. Run z4 split every leaf
  whose registers spread over 400 um (405 nets, 626 buffers), with the
  port registers delayed from 0.1 ns early: clock pins over 0.15 ns on the
  slow-corner estimates fell from 169 (z3) to 140.

4. Not run
==========

Runs z1 to z4 stopped at or before global route (z3 was stopped in its
detailed route to free the machine). Neither was routed in detail
nor signed off. The ECO change of commit 7e5d3d6 (cells that the ECO leaves
alone are locked while it legalizes) had not run when it landed.
