.. ============================================================================
.. signoff_clean.rst : release runs 4 and 5 from clean checkouts
.. ============================================================================

=====================================================
Run record: release runs 4 and 5 from clean checkouts
=====================================================

1. Runs
=======

Each run was one uninterrupted ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_CORES=8 ECO_SKIP=1`` in a fresh clone, with ``build/`` empty at
the start. The ECO was skipped in both, because its detailed route had not
converged in release run 3, so the routed and filled database was signed
off as it stood.

- **Release run 4**, commit 7ee2a91, the flow of release run 3.
- **Release run 5**, commit 62d8871: the fitted wire estimates, the
  slice register buffers, no ``sg13g2_buf_1`` in repair, the clock net
  splitting and port register delay, and global route decided on the
  repaired incremental route (runs z1 and z2, wire estimates record), with
  the call scheduler's redundant mask registers removed.

Release run 5 started at 02:13 UTC and reached sign-off at 03:55. The
stages of both runs are compared in the following table (slow corner). The
route stage reads its own in-session extraction, which reads setup far
better than sign-off does (release run 3, section 6 of its record); the
ECO stage reads the final stage's SPEF back, and that figure is given
instead.

=========================== ======================= =======================
Figure                      Release run 4           Release run 5
=========================== ======================= =======================
Setup, placement            -0.289 ns               -1.364 ns (fitted)
Setup after the tree        -0.267 ns, TNS -0.29    -2.632 ns, TNS -21.1
Setup at global route       -1.477 ns, TNS -286.2   -2.584 ns, TNS -40.8
Overflow                    0                       0
Router markers              0                       0
Antenna nets (route stage)  12                      8
Setup on the final SPEF     -5.495 ns               -3.266 ns
Hold on the final SPEF      -0.015 ns               -0.028 ns
Cells, routed               75,401                  75,233
=========================== ======================= =======================

The estimates of release run 4 were the platform's and those of release
run 5 the fitted ones, so its earlier stages read worse while its routed
block is better.

2. Sign-off
===========

The checks that failed are compared in the following table. Every other
check passed in both runs, with the exceptions named below the table.

======================= ================================ ================================
Check                   Release run 4                    Release run 5
======================= ================================ ================================
Setup, slow             -7.132 ns, 1,561 of 20,230       -4.426 ns, 50 of 20,230
                        endpoints, TNS -2,763 ns         endpoints, TNS -62.7 ns
Hold, fast              -0.010 ns, 3 endpoints           -0.008 ns, 1 endpoint
Slew, slow              1,919 pins (worst 5.80 ns)       31 pins (worst 4.19 ns)
Capacitance, slow       608 pins (worst 839 fF)          11 pins (worst 731 fF)
Fanout                  19 clock roots (32 against 8)    none
Antenna                 12 nets                          8 nets (worst ratio 338.5)
Port skew, slow         0.938 ns, 108 of 108 registers   0.677 ns, 8 of 108 registers
Port skew, typical      0.610 ns, 45 registers           passes
Clock slew, typical     407.4 ps, 214 pins               403.9 ps, 250 pins
rtl                     6 registers differ               passes
======================= ================================ ================================

The worst setup path of release run 5 runs from ``u_sample_in.dec_high_q``
to ``u_sample_in.count_q[1]``. It had missed by 2.63 ns after the tree,
where the capturing register was clocked at 2.20 ns and the launching one
at 3.44 ns. Commit 3ae90fd delays the registers clocked far ahead of the
mean for this reason. The clock slew misses are configuration table
leaves whose registers spread over about 1 mm and whose estimated slew
stayed under the split limit. Commit 6e4aa19 splits every leaf that
spreads over 400 um as well (run z4, not yet signed off).

3. Verdict, drc and what did not run
====================================

Neither run printed a verdict line.

- The sign-off process of release run 4 (10.5 GB) was stopped by the
  kernel's out-of-memory killer about 3 h into the sign-off, while two of
  the drc decks (``extra0`` and ``extra4``) had run for 2 h 35 min. Release run
  5 and a trial of the ECO were running on the same 47 GB machine. Its
  ``make signoff`` went on with the project's own scripts, which all
  passed on its databases (floorplan and slice check, scan shift, four
  states, clock slew at every tree pin in both corners, grid current), and
  failed on the missing report.
- The drc decks of release run 5 started at 04:11 UTC and had not finished
  when this record was written, so its sign-off is given without drc and
  without the project's own scripts, which run after it.

The drc decks of release run 4 that had finished (``front``, ``back``,
``wells`` and ``extra1``, ``extra2``, ``extra3``, ``extra5``) wrote their
marker databases before the stop. All were empty but the wells deck, which
reported 2 markers of NW.b1 (PWell width of 1.8 um between NWell regions
of different nets), at y = 512.1 to 513.7 um over each state macro
(x = 1,175 to 1,960 um and 1,998 to 2,785 um):
between the state macros' NWell and that of the first cell row above
them, 1.565 um apart. The north and south halo of 1.0 um that every macro
keeps for its pin edge (floorplan script) is too small there. The decks
``extra0`` and ``extra4`` gave no result. The wells deck of release run 5
reported the same 2 markers, and its ``front``, ``back``, ``extra1``,
``extra2`` and ``extra5`` decks none, before the work landed. The floorplan
now blocks the two
rows above the state macros (511.9 to 520.5 um), where fill stays out as
it does from the blocked south band; this has been run only through
placement and the placement checks (CI trial of commit 875e40d).

A release run therefore needs close to 2 h to reach sign-off and over
2.5 h in sign-off, and must run alone. The ECO was skipped in both runs.
The trial ECO on the final database of release run 5 is given in
section 4.

4. Trial ECO on release run 5
=============================

``flow/scripts/eco.tcl`` of commit 6e4aa19 ran with 4 threads on the final
database and SPEF of release run 5, in a folder of its own. Electrical
repair inserted 286 buffers in 219 nets and took setup on the read-back
SPEF from -3.266 to -2.365 ns; setup repair was left out, since the miss
was over 1 ns; hold repair inserted 5 buffers. With the unchanged cells
locked, legalization moved 292 cells (at most 149.8 um, where release run 3
moved cells by up to 202 um with every cell free), and the ECO touched 511
nets (release run 3: 1,472). Its incremental global route warned of
congestion (GRT-0115). The detailed route began at 24,558 violations after
its first iteration, mostly shorts on Metal3 and Metal5, and reached 0 in
its fourth, 25 minutes after it started. The rerouted nets then broke the
antenna rule on 49 nets, and after 81 diodes the second detailed route
stopped at once:

::

   [INFO GRT-0015] Inserted 81 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The ECO is therefore skipped unless ``ECO_SKIP=0`` is given (commit
5f773ad), and the final database is handed on. Sign-off did not run on the
trial's database, which was never completed.
