.. ============================================================================
.. signoff_first.rst : first release runs of make signoff
.. ============================================================================

======================================================
Run record: first release runs of ``make signoff``
======================================================

1. Runs
=======

Each run called ``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8``
in a fresh clone of the repository, with ``build/`` empty at the start.
Release run 3 is recorded in section 6.

- **Release run 1**, commit b631947, from a clean checkout. It rebuilt
  synthesis, floorplan, scan, grid, slices and placement, and the clock
  tree. Its global route was stopped by hand after 80 minutes of overflow
  iterations, once runs k1 to k4 (clock tree study record) had shown a
  better tree; its tree was already superseded.
- **Release run 2**, a fresh clone at commit 2e67730 and then each later
  commit pulled into it, with the stage folder of release run 1 copied
  through placement. The content stamps of those stages matched, so they
  were not rebuilt, and only the tree stage onward ran. Its tries are
  given in section 3.

Neither of the first two runs reached a verdict: no ``signoff run`` of
the whole configuration was made in them.

2. Stages common to both runs
=============================

The floorplan report of release run 1 is identical to that of run r6
(core 3,938.88 x 1,969.38 um, 52.00 %), and its placement to that of run
x3. The figures are given in the following table, at the slow corner with
ideal clocks.

=============================== ==========================================
Figure                          Placement (release run 1)
=============================== ==========================================
Logic cells at synthesis        55,886 (897,576 um2)
Worst setup after repair        +0.027 ns, TNS 0
Design area, utilization        4,264,427 um2 with macros, 55 %
Overflow estimate               474 after 5 iterations (adjustments 0.5,
                                0.35, 0.15, 0.15)
Floorplan and slice check       FLOORPLAN CHECK PASS (run x2, x5; same
                                rules)
=============================== ==========================================

3. Tree and global route
========================

================ ========= =================================== =====================================
Try              Commit    Tree stage                          Global route
================ ========= =================================== =====================================
release 1        b631947   1,122 gate clones; latency 3.23 to  stopped by hand in iteration 34 of
                           6.71 ns; setup -6.27 ns before      50 after 80 minutes
                           repair, -3.18 ns (TNS -993 ns)
                           after; hold +0.069 ns fast; 87,906
                           cells, 62.7 %
release 2, try 1 2e67730   no clones, no insertion delay;      not reached
                           setup repaired to -0.78 ns, hold
                           to +0.080 ns (3,365 buffers); then
                           DPL-0033: setup repair had resized
                           the locked slice register
                           tap_rd_q[383] past its row end
release 2, try 2 f3f532d   slice registers dont-touch in       not reached
                           every repair: hold repair stopped
                           with RSZ-3009 (insert_buffer on
                           the slice register mask_q[2])
release 2, try 3 57184e3   passed: latency 2.07 to 5.07 ns;    stopped by hand in iteration 6: a
                           setup -1.165 ns (TNS -37.7 ns),     three-iteration map of this tree
                           hold +0.045 ns fast, +0.109 ns      (run c7) overflowed by 6,769 with
                           slow; 74,166 cells, 57.7 %; 0       adjustments 0.5 and 0.35, and by
                           slice masters restored              2,025 with 0.4 and 0.2 (run c8)
release 2, try 4 329d1c8   as try 3 (stamp matched)            see section 4
================ ========= =================================== =====================================

The worst setup paths after the tree of try 3 end at the lane's product
registers (``prod_ii_high_q[6]`` -1.16 ns, ``prod_lms_rr_q[23]`` -0.86
ns), which the tap macros' read data feed. The tap macro clock lead came
out at -0.016 to 1.518 ns against the planned 0.8 ns: without the delay
chains the tree has no ungated net late enough near the macros, and the
lane's read registers sit in the late tail of the register arrivals (4.75
to 5.02 ns).

The overflow that remains after the tree lies over the north edge of tap
bank 2 and in the pocket of cells east of it, between that macro and the
blocked band under the state macros (x 500 to 1,000 um, y 250 to 750 um in
the map). Run x5 blocks the pocket too (the band from the south tap
macros' inner edges); its placement estimate overflowed by 154 against
401 for x3 (five iterations), with setup at placement -0.289 ns.

4. Global route of try 4
========================

The global route of try 4 (adjustments 0.4, 0.2, 0.15 and 0.15) ran all 50
extra iterations in 24 min 36 s and ended as given in the following
excerpt of its congestion report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          729893        382042           52.34%             0 /  0 /  0
  Metal3         1176211        565041           48.04%             0 /  0 /  0
  Metal4          992264        285203           28.74%             0 /  0 /  0
  Metal5         1249186        332282           26.60%             1 /  0 /  4
  Total          4147554       1564568           37.72%             1 /  0 /  4

Timing repair with global-route parasitics then started from a worst setup
of -3.918 ns (TNS -317.8 ns, 649 endpoints), at the tap read register
``tap_rd_q[199]``, whose tap macro's clock lead had come out short of plan
(section 3). Setup repair made no progress in its first two passes over 20
minutes, and the run was stopped by hand at 17:40 UTC, before hold repair,
the incremental route and antenna repair. The stage would have stopped on
the 4 overflows in any case, since detailed routing starts only from a
global route without overflow.

5. What the runs call for
=========================

- The tap macros' early clocks: each macro needs its clock about 0.8 ns
  ahead of its read registers on the tree as built now, where no tree net
  near the macro is early enough. The read path is the worst path after the
  tree and at global route.
- The pocket east of tap bank 2: blocked from commit 5887694 on (run x5).
- The register clock spread of 3.0 ns, mostly the late tail of a few gated
  branches (clock tree study record).
- A whole ``make signoff`` to a verdict, from a clean checkout of a commit
  whose global route has no overflow.

6. Release run 3
================

A fresh clone at commit c0ea0f3 with ``build/`` empty. Each stage that
failed was mended in the repository, the fix pulled into the clone, and
``make signoff`` called again there, so that every stage ahead of the
failed one was kept by its content stamp and only the failed stage onward
ran. The tries are given in the following table.

========== ========= ==========================================================
Try        Commit    Result
========== ========= ==========================================================
1          c0ea0f3   synthesis to the tree; the tree as in run y2 (setup
                     -0.267 ns, TNS -0.28 ns, hold +0.010 ns fast, 72,927
                     cells); global route stopped with DPL-0036 (seven
                     long-wire buffers out of the legalizer's reach)
2          1eb68ce   global route again: setup -1.155 ns before repair and
                     -0.615 ns after; the incremental route after repair
                     reported 65,526 overflows on each of Metal2 and Metal4
                     from a route without any, and the reports stopped with
                     EST-0005 after antenna repair
3          ac48a35   global route routes the repaired netlist afresh: no
                     overflow; detailed route and the final stage; the ECO
                     (commit efcbf7a, pulled in during the detailed route)
                     stopped with DRT-1010 (non-orthogonal wires on 77 nets)
                     in its detailed route
4          ee81351   final stage again (it now writes its parasitics) and
                     the ECO on them: its detailed route ran all nets again
                     and stood at 476 markers in its 14th iteration after 53
                     minutes; stopped by hand
3b         805286c   a second fresh clone with the stage folder of try 4
                     copied through the final stage (content stamps
                     matched), ``make signoff ECO_SKIP=1``: the ECO stage
                     hands the final database on unchanged; GDS, views and
                     ``signoff run`` to a verdict
========== ========= ==========================================================

The placement of try 1 is identical to that of run x5 (same DEF and
database checksums). The fresh route after repair in try 3 gave the
following figures (``8_grt_summary.txt``)::

  setup_slow_ns        -3.035
  tns_ns               -136.121
  hold_fast_ns         -0.230
  cells                73424
  utilization_pct      57.601
  core_clk_spread      2.036
  overflow             0
  incremental_overflow 131048

The worst path starts at the slice read register ``tap_rd_q[46]``, a
``sg13g2_sdfrbpq_1`` at the pin edge of tap bank 0, whose net runs 1.1 mm
to a long-wire buffer at the centre of the core and loaded it with 0.59 pF
(limit 0.3 pF) at a slew of 3.51 ns. Electrical repair in the stage runs
before the fresh route, on the first route's wires; that it missed this
load for that reason is inferred from the order of the steps and was not
traced.

Detailed route (try 3) took 50 minutes with 8 threads, two rounds of
diodes included. The router's markers by iteration were 57,753, 23,286,
20,731, 938, 47, 20, 17, 17 and 0; after the first round of diodes
(321 antenna nets) 20,393 down to 0, and after the second (61 nets)
5,087 down to 0. Seven antenna nets were left. The flow's own extraction
in the final stage (``10_final_summary.txt``) read::

  setup_slow_ns        1.259
  hold_slow_ns         -0.685
  hold_fast_ns         -0.281
  cells                75331
  core_clk_latency     1.743
  core_clk_spread      1.002
  drc_markers          0
  antenna_nets         7

Those figures did not hold. Read back from the SPEF that the same
extraction wrote, the ECO of try 4 saw setup -3.579 ns and hold -0.061
ns, and sign-off below -4.984 ns. The in-session figure was not traced
further; the ECO now reads the written parasitics.

7. Sign-off of release run 3
============================

``signoff run signoff/eq_bank.toml`` on the routed and filled database
(try 3b, ECO skipped), 6 cores. The failing checks, as printed::

  FAIL  electrical   0 of 19 items passed, 589 s
        fail slew/func/slow_1p08V_125C: 1721 pins over; worst fanout2100/A 5.23 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 588 pins over; worst _176159_/Y 798.9 fF (at most 300),
             fanout2228/X 1039 fF (at most 600)
        fail fanout/func/slow_1p08V_125C: 19 pins over; worst clkbuf_0_u_loop_unit.g_wb[0].entry_clk/X 32 (at most 8)
  FAIL  slack        36 of 39 items passed, 592 s
        fail setup/func/slow_1p08V_125C: -4.9843 ns (at least 0), u_call_scheduler.launch_index_q[5]$_DFF_PN0_/Q
             to g_lane[0].u_mac_lane.pass_cfg_q[8]$_DFF_PN0_/D; 917 of 20230 endpoints miss, by 821.5 ns in all
        fail hold/func/fast_1p32V_m40C: -0.059183 ns (at least 0), u_ring_node.req_data_q[11]$_DFF_PN0_/Q
             to u_config_table.g_entry[18].word_q[11]$_DFF_PN0_/D; 3 of 20223 endpoints miss
  FAIL  antenna      0 of 1 items passed, 914 s
        fail nets: 7 nets break an antenna rule: _005528_ on Metal3 (ratio 216.07, at most 200.00),
             _029793_ on Metal4 (ratio 478.16), _097706_ on Metal3 (ratio 316.67) and 4 more
  FAIL  clocks       12 of 16 items passed, 1138 s
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.94194 ns (at most 0.5); 108 of 108 port registers over
        fail slew/func/typ_1p20V_25C: 540.5 ps (at most 150), u_config_table.g_entry[18].word_q[11]$_DFF_PN0_/CLK;
             264 of 9349 pins over

  FAIL  rtl          5 of 6 items passed, 3043 s
        fail registers: 6 of 9363 registers' next states differ from the RTL: u_call_scheduler.g_search[0].after_found_q[0],
             u_call_scheduler.g_search[0].after_half_q[0], u_call_scheduler.g_search[0].after_index_q[0], ...
        note: compared only with scan_en = 0, test_mode = 0

The same electrical, slack and clock items fail in mode ``shift``. Among
the checks that passed: design, size, structure, bench, equiv, crossings,
coverage, placement, grid, parasitics, corners, macros, constrained,
exceptions, sdc, power, routing, ir, gatesim and lvs. The rtl check's
list of points (``rtl/points.txt``) holds the 6 registers that differ and
340 undecided ones; equiv proves the final netlist equal to the
synthesized one, so the difference enters at synthesis. Mutants passed (2
of 2, 3,640 s). The drc check had run for 95 minutes (KLayout decks) and
the verdict line had not printed when this record was written (00:05 UTC);
the verdict of this run is therefore not recorded here. Lines are shortened; the full
items are in the run's ``report.json``.

The worst setup path (``launch_index_q[5]`` to ``pass_cfg_q[8]``, from
``timing/func/slow_1p08V_125C/setup.rpt``) runs through small cells that
load long routed wires: ``sg13g2_buf_1`` fanout buffers at 252 and 379
fF, an ``sg13g2_inv_1`` at 389 fF, an ``sg13g2_a22oi_1`` at 229 fF and an
``sg13g2_nand4_1`` at 205 fF, at slews of 1.3 to 3.7 ns, 3.1 and 4.2 ns of
delay for the last two; it also carries a hold buffer
(``sg13g2_dlygate4sd3_1``, 1.16 ns). The reset tree from
``u_core_reset_sync`` has the same form (``sg13g2_buf_1`` at 427 fF), with
slack left on its recovery checks. Placement and the tree sized these
cells against estimated wires. What the run calls for, in order:

- electrical repair on global-route parasitics after the fresh route, and
  upsized fanout buffers, so that no net reaches sign-off over its slew
  or capacitance limit;
- a buffer beside each slice read register, whose size is held;
- an ECO whose electrical repair has parasitics to read (it reported
  EST-0027) and whose detailed route touches only the changed nets;
- the gated clock roots of the loop unit's write-back entries (fanout 32)
  and the configuration table's gated clock slew;
- port register skew: the port registers sit at the ends of the tree.
