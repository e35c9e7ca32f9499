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
