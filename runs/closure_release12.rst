.. ============================================================================
.. closure_release12.rst : release runs 12 and 13 at the frozen outline
.. ============================================================================

=====================================================
Run record: release runs 12 and 13 at the frozen outline
=====================================================

1. Starting point
=================

Release run 10 printed ``SIGNOFF FAIL`` with three classes left
(``runs/closure_release10.rst``): one antenna net after the ECO's two diode
rounds (4, then 5, then 1 net), clock slew of 316.86 ps at the typical
corner on two launch group registers, and a die off the frozen outline,
which commit 1426b0b fixed. Commit 523eac2 added two fixes, each read from
release run 10's reports.

* Clock slew. Read with the typical Liberty and sign-off's typical
  extraction, the two pins hang on the leaf ``clknet_5_19`` of the launch
  read's gated tree: its ``sg13g2_buf_16`` at (1,244, 1,351) um drove a
  clock split buffer beside it, a dummy load, and two group registers at
  (1,972, 1,790) and (2,328, 1,416) um, 1,150 um away, on 0.376 pF of wire.
  The leaf split leaves a net with a buffer among at most 8 loads, and the
  dummy load kept it from the bisection. ``buffer_far_sinks`` in
  ``flow/scripts/clock_repair.tcl`` gives every clock load more than 600 um
  from its driver a chain of ``sg13g2_buf_8`` along the straight line (600
  um from release run 6's figures: 1 of 243 leaves between 400 and 600 um
  over the limit, 100 of 408 wider ones). On trial 11's tree it found 12
  such loads; at 400 um it found 100.
* Antenna. The route stage makes up to three diode rounds (trial 11: 132,
  16, then 2 nets after two), and the ECO up to four.

2. Release run 12
=================

A clean checkout of commit 523eac2, ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_CORES=8``, started 17:04 UTC and judged at 18:53 UTC.

============================  =========================  ======================
Stage                         Trial 11 (flow of 1426b0b)  Release run 12
============================  =========================  ======================
placement setup (ns)          -0.201                     -0.315 (TNS -0.982)
tree setup / hold fast (ns)   -0.084 / +0.079            -0.085 / +0.078
far clock sink chains         none                       11 (11 buffers)
global route setup (ns)       -0.086                     -0.082 (TNS -0.317)
global route overflow         0                          0
route antenna nets by round   132, 16, 2                 148, 18, 1, 0
route markers                 0                          0
final setup / hold fast (ns)  +0.323 / +0.041            +0.273 / +0.050
ECO                           not run                    4 nets, 0 antenna nets
============================  =========================  ======================

Sign-off printed ``SIGNOFF FAIL eq_bank (not signed off): 23 passed;
failed: gatesim, equiv, rtl, antenna; open: clocks, record``. Setup
+0.273 ns and hold +0.050 ns at every corner and mode, electrical, drc,
LVS, IR (0.064 %), routing, bench 16/16, coverage, mutants and the goals
passed; clock slew was 99.4 ps against 150 (316.86 in release run 10), and
the antenna check found no net, so its pending row failed for having
nothing under it. The tool's lines::

   equiv:registers: 1 of 9961 registers' next states differ from the
     synthesised netlist: u_config_table.g_entry[206].word_q[9]
   gatesim:final/test=double: BENCH FAIL t=157507.3 ns: read of call 206
     returned 1a01, expected configuration word 801
   port_skew/func/slow_1p08V_125C/core_clk: 0.70529 ns (at most 0.5),
     u_symbol_out.sym_pop_q$_DFF_PN0_/CLK at 2.199, mean 2.904

Causes, read from the final netlist and the tree database:

* ``u_config_table.g_entry[206].word_q[9]`` ends a scan chain, so the
  flow counts it as a port register. ``delay_port_registers`` clustered
  the early port registers across clock nets and hung each cluster on a
  buffer of its first pin's net: this gated register went onto
  ``ports_clock_2``, an ungated net, and lost its entry's clock gate. The
  fault has been in the flow since the port clusters were written; the
  earlier runs' clusters happened to lie on one net each, and the new
  chains moved the arrivals that choose the clusters.
* ``u_symbol_out.sym_pop_q`` takes ``symbol_ready`` through one gate.
  ``port_registers`` walked buffers only, so the register was never
  delayed; it stood at 2.638 ns against a port register mean of 3.343 ns
  on the tree's own estimates.

Commit f99a86e makes the clusters within each clock net, stops
``buffer_pins`` on any pin that is not on the net it buffers (seen to stop
on a pin of another net), and takes into ``port_registers`` the registers
in the timing fan-out of the data inputs and the fan-in of the data outputs
(108 on release run 12's tree, the count that sign-off judges).

Cells of release run 12's ECO database by kind (``scripts/cell_kinds.tcl``):
logic 57,685, clock buffers 3,113, clock delay cells 30, clock gates 542,
hold buffers 2,266, repair buffers 15,050, port buffers 155, tie cells 221,
antenna diodes 875; 79,937 in all.

3. Release run 13
=================

A clean checkout of commit f99a86e, the same command, started 18:59 UTC
and judged at 20:50 UTC (``release13``).

============================  ======================  ======================
Stage                         Release run 12          Release run 13
============================  ======================  ======================
tree setup / hold fast (ns)   -0.085 / +0.078         -0.085 / +0.078
port clock cluster buffers    20 + 10                 45 + 19 (one net each)
global route setup (ns)       -0.082 (TNS -0.317)     -0.086 (TNS -0.362)
global route overflow         0                       0
route antenna nets by round   148, 18, 1, 0           142, 17, 2, 1
route markers                 0                       0
final setup / hold fast (ns)  +0.273 / +0.050         +0.206 / +0.049
ECO antenna nets by round     0                       1, 0
cells after the ECO           79,937                  80,093
============================  ======================  ======================

Sign-off printed ``SIGNOFF FAIL eq_bank (not signed off): 27 passed;
failed: clocks; open: record``. Equivalence, rtl and the gate-level
benches passed again, with antenna, drc, LVS, electrical, slack (setup
+0.206 ns slow, hold +0.049 ns fast), IR (0.062 %), routing and the
project's own scripts (floorplan and slice check, scan shift, four states,
clock report, grid current). Clock slew was 96.1 ps. The one failing item::

   port_skew/func/slow_1p08V_125C/core_clk: 0.50593 ns (at most 0.5),
     u_symbol_out.count_q[0]$_DFF_PN0_/CLK at 2.393, mean 2.899;
     4 of 108 port registers over

``count_q[0]`` to ``[3]`` take ``symbol_ready`` through logic. The tree
stage's ``port_registers`` looks such registers up by the timer's full
name, which comes back escaped for a name with brackets, so odb found only
``sym_pop_q`` and the four counters were never delayed. That fault stays
in the tree stage of this release (changing it reruns the flow from the
tree). A sign-off of the same database with ``--record``, side by side,
wrote ``runs/signoff.csv``.

Commits 827c144 and 7d09e74 give the ECO a port register step on the
extracted wires: each port register, found as in the tree stage and also
from the timer's own objects, that is clocked more than 0.3 ns before its
clock's mean register arrival gets delay cells in front of its clock pin,
down to about 0.1 ns below the mean. The first ECO of 827c144 found no
register (the same name lookup); with 7d09e74 it found 7 on release run
13's final database, ``count_q[0..3]`` and ``read_ptr_q[0..2]`` at 2.512 to
2.524 ns against a mean of 3.045 ns (timer arrivals, late derate), each
given one ``sg13g2_dlygate4sd2_1``; the ECO then touched 14 nets. The
same tree, brought to the later commit, reran only the ECO, the views and
sign-off, since the other stages' inputs were unchanged.

4. Sign-off at commit 7d09e74
=============================

The ECO at 7d09e74 gave the seven port registers one
``sg13g2_dlygate4sd2_1`` each and touched 14 nets; its detailed route left
0 markers and 0 antenna nets, setup +0.206 ns (slow) and hold +0.050 ns
(fast) on its own extraction, and 80,100 cells (clock delay cells 72, the
other kinds as in section 3 but for the 7). ``make views`` and every
read-back passed. ``make signoff`` started sign-off at 21:22 UTC and
printed::

   PASS  clocks       16 of 16 items passed, 603 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eq_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the project's own scripts after it (floorplan, scan shift, four
states, clock report, grid current: all pass). Side by side,
``signoff run signoff/eq_bank.toml --release`` on the same database printed
the same verdict. Lock is not applicable in the release tree, which has no
locked set beside it; ``signoff lock`` in the project prints ``LOCK PASS``.

==========================================  ================  ================
Figure (sign-off)                           Release run 10    Release run 13
==========================================  ================  ================
verdict                                     FAIL, 24 passed   PASS, 29 passed
die (um)                                    3,981.6 x 2,003.4 3,959.04 x 1,992.06
setup, slow (ns)                            +0.417            +0.206
hold, fast (ns)                             +0.028            +0.050
clock slew, typical (ps)                    316.86            96.1
port skew, core_clk func slow (ns)          0.466             0.228
antenna nets                                1                 0
IR drop (%)                                 0.08              0.062
power on the workload (mW)                  38.5              39.9
cells placed                                79,641            80,100
wire length (um)                            not read          8,353,029
==========================================  ================  ================

Left open: a clean run of commit 7d09e74 from synthesis has not been made;
the tree stage's port register lookup keeps the bracket fault of section 3;
the register clock spread (2.152 to 4.222 ns at the slow corner); and on
the 6-thread trial of section 1's flow (not a release run) the ECO's four
diode rounds left one antenna net, ``sample_call[5]`` into a hold delay
cell on Metal2 (ratio 755.54 against 200), which each round's diode did
not mend.
