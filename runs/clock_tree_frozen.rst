.. ============================================================================
.. clock_tree_frozen.rst : clock tree studies on the frozen RTL
.. ============================================================================

==============================================
Run record: clock tree studies, frozen RTL
==============================================

1. Runs
=======

Each run built the clock tree of ``flow/scripts/cts.tcl`` on the placement
of run x3 (frozen RTL of commit c881b19, flow of commit b631947, setup met
with ideal clocks) with 4 threads, and stopped right after the tree and
the early tap macro clocks, before timing repair. A short addition to the
script wrote every clock pin's arrival at the slow corner, its cell and the
number of cells between it and the clock root. The runs are given in the
following table. Latency is the spread of the register clock pins of
``core_clk``, as the stage prints it; slack is before any repair.

===== ============================================ ============== =========== ========== ========
Run   Tree                                         Latency (ns)   Setup (ns)  Hold (ns)  Delay
                                                                  slow        fast       buffers
===== ============================================ ============== =========== ========== ========
k1    flow of commit b631947: 1,122 gate clones,   3.23 to 6.71   -6.266      -1.615     3,233
      insertion delay balanced
k2    k1 without ``-balance_levels``               3.23 to 6.71   -6.266      -1.615     3,233
k3    no gate clones                               4.02 to 7.02   -2.965      -1.314     704
k4    no gate clones, ``-no_insertion_delay``      2.07 to 5.07   -1.975      -1.843     0
===== ============================================ ============== =========== ========== ========

2. Findings
===========

- The builder reports the 533 clock gates as the sinks of a "macro" tree
  of ``core_clk`` and the 957 ungated registers as a second tree
  (``core_clk_regs``), and balances the two with delay buffers. In k3 the
  ungated registers sat behind 46 cells on average and were clocked at 6.70
  ns on average, later than the gated ones (5.34 ns).
- ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed
  nothing (k2).
- The gate clones cost 3.3 ns of setup after the tree (k1 against k3): the
  worst path of the release run after the tree ended at a clone's enable
  pin in the sample stage.
- In k4 the register arrivals were, by half-nanosecond bin: 2.0 to 2.5 ns
  313, 2.5 to 3.0 ns 2,120, 3.0 to 3.5 ns 4,883, 3.5 to 4.0 ns 1,366, 4.0 to
  4.5 ns 98, 4.5 to 5.0 ns 335, 5.0 ns and later 49. The tail beyond 4.5 ns
  is not yet traced to its gates.

The flow took the k4 tree from commit 2e67730 on. Runs k1 to k4 stopped
before repair, so their slack is not the stage's result; the release runs
record the repaired figures.

3. Read gate clones, macro clock chains and rebuffer chains
===========================================================

Runs y1 and y2 built the tree of ``flow/scripts/cts.tcl`` on the placement
of run x5 (floorplan of commit 5887694, the same placement that a clean
checkout gives) with 6 and 8 threads, and ran the whole stage, repair
included. Before them, a dump of every clock pin's arrival on the tree of
run x5 found the late tail: the 384 read registers of the tap macros sat
behind 19 to 22 cells and were clocked at 4.91 to 5.32 ns, while the other
8,459 registers of ``core_clk`` lay between 2.04 and 4.11 ns (median 3.26
ns). All 384 hang on one clock gate, ``u_gate_read``, whose registers span
3,913 um of the core. The other 534 gates span less than 1,320 um.

- y1: each tap macro's read registers on a gate of their own (the gate and
  five clones); each tap macro's clock buffer driven from the latest
  nearby tree net that switches before its target, with delay cells ahead
  of the buffer until the macro's clock comes within 0.1 ns of its target.
- y2: y1, and after the first setup repair the chains of single-fanout
  ``rebuffer`` cells are removed (338 cells) and a second pass repairs by
  sizing and pin swaps alone. The worst path of y1 carried two such chains,
  25 and 28 ``sg13g2_buf_1`` cells, 4.7 ns of its 11 ns.

===== ============== ============= =========== =========== ========== ======= =======
Run   Latency (ns)   Tap macro     Setup (ns)  TNS (ns)    Hold (ns)  Hold    Cells
                     lead (ns)     slow        slow        fast       buffers
===== ============== ============= =========== =========== ========== ======= =======
x5    2.04 to 5.32   0.22 to 1.22  -1.233      -36.57      +0.041     3,709   74,899
y1    2.20 to 4.41   0.60 to 0.86  -1.236      -6.66       +0.010     2,407   73,201
y2    2.20 to 4.41   0.60 to 0.86  -0.267      -0.29       +0.010     1,754   72,928
===== ============== ============= =========== =========== ========== ======= =======

Latency is as the stage prints it after the tree and before repair; slack,
hold buffers and cells are the stage's figures after repair
(``7_cts_summary.txt``). In y1, setup after the first repair pass was
-0.388 ns and fell to -1.236 ns by the end of the stage, on a path through
the two chains. In y2 the chains' removal left -0.269 ns, and the second
pass -0.266 ns. The tap macro leads stay short of 0.8 ns by up to 0.2 ns.
On the three branches without delay cells the buffer and its wires took
0.26 to 0.32 ns, against the 0.15 ns that the choice of net allows for
them, so that those macros were clocked after their targets before any
delay cell could go in.

The flow takes y2 from commit c0ea0f3 on.
