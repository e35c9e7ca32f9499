.. ============================================================================
.. signoff_release6.rst : release run 6, the first verdict, and what followed
.. ============================================================================

=====================================================
Run record: release run 6, its verdict and what followed
=====================================================

1. Release run 6
================

One uninterrupted ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_CORES=8`` in a fresh clone of commit 437e4c5, with ``build/``
empty at the start and the ECO skipped (``ECO_SKIP`` defaults to 1). The
commit is the flow of release run 5 with commits 3ae90fd (setup repair at
global route with buffering, a second electrical round), 6e4aa19 (clock
leaves over 400 um split), 875e40d (rows above the state macros blocked)
and 437e4c5 (the kit's extra drc decks left out, as at a release of over
10,000 cells). It started at 05:37:54 UTC, reached sign-off at about 07:05
and printed its verdict at 07:34.

=========================== ========================================
Stage (slow corner)         Release run 6
=========================== ========================================
Setup, placement            -1.736 ns, TNS -11.7 ns
Setup after the tree        -2.849 ns, TNS -23.7 ns
Setup at global route       -2.956 ns, TNS -30.5 ns
Overflow                    0
Router markers              0
Antenna nets (route stage)  280 after the first route, 8 after two
                            rounds of diodes
Setup on the final SPEF     -2.236 ns (unscaled, section 2)
Cells, routed               76,020
=========================== ========================================

Its verdict::

   SIGNOFF FAIL eq_bank (not signed off): 22 passed; failed: drc, record;
   open: antenna, slack, clocks, electrical, goals; not applicable: lock,
   frozen, rebuilt, levels, faults

Its own scripts all passed (floorplan and slice check, scan shift, four
states, clock slew at every tree pin at both corners, grid current), and
the make target failed on the verdict. The failing checks:

======================= =================================================
Check                   Release run 6
======================= =================================================
Setup, slow             -3.139 ns, 34 of 20,230 endpoints, TNS -41.8 ns;
                        ``u_sample_in.dec_valid_q`` to the clock gate
                        ``u_sample_in.u_gate_skid1``
Hold, fast              -0.030 ns, 5 endpoints, configuration table scan
                        paths (``g_entry[46].word_q[6]`` to
                        ``g_entry[164].word_q[6]/SCD``)
Slew, slow              65 pins (worst 4.881 ns against 2.507 ns, at an
                        antenna diode's net); typical corner 7 pins
Capacitance, slow       12 pins (worst 776.6 fF against 600 fF; a
                        configuration table register at 445.1 fF
                        against 300 fF)
Antenna                 8 nets (worst ratio 260.44 on Metal4)
Clock slew, typical     382.2 ps against 150 ps on 194 of 9,349 pins
                        (configuration table leaves)
Port skew               passes
drc                     2 NW.b1 markers, at (2783.72, 512.91) and
                        (1175.16, 512.91) um
record                  ``runs/signoff.csv has no row for eq_bank``
Burst of 240 calls      12,733 cycles against 7,200 (one lane)
======================= =================================================

Every other check passed: design, size, structure, bench, equiv, crossings,
coverage, placement, grid, parasitics, corners, constrained, exceptions,
sdc, power, routing, gatesim, macros, rtl, ir, lvs, mutants. Sign-off took
29 minutes; drc, the longest check, took 1,731 s with the main decks only.

NW.b1. The markers lie at the outer corners of the two state macros, at
the west end of ``u_state_ram0`` and the east end of ``u_state_ram1``. The
blocked band of commit 875e40d ran from x = 1,175.04 to 2,783.68 um, as
wide as the macros, and fill cells stood just past its ends in the first
row (``FILLER_133_2426`` at 1,174.56 to 1,175.04 um, ``FILLER_133_5779``
at 2,784.00 um), 1.565 um from the macros' NWell corners; inside the band
the final database holds no cell, fill included (counted on the ECO's
database of section 6). Commit d3027dd carries the band a side halo
(10.08 um) past each end.

record. Sign-off compares its main figures with ``runs/signoff.csv``,
which the project had not yet written (``signoff run --record``).

2. Parasitics at each corner
============================

The flow's own extraction read setup better than sign-off on every routed
run (release run 5: -3.266 against -4.426 ns). Sign-off extracts once with
the same rules file (``IHP_rcx_patterns.rules``, byte for byte the
platform's) and the technology LEF's via resistances, and writes each
corner's SPEF with ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF``
at the fast one, where the flow wrote ``1 PF``. On release run 5's final
database, read in one OpenROAD session:

======================================== ============ ===========
Parasitics                               Setup, slow  Hold, fast
======================================== ============ ===========
Flow's SPEF, unscaled                    -3.266 ns    -0.028 ns
Flow's SPEF with the corners' scale      -4.426 ns    -0.008 ns
Sign-off's SPEF                          -4.426 ns    -0.045 ns
Sign-off's report                        -4.426 ns    -0.008 ns
======================================== ============ ===========

(The third row read sign-off's slow SPEF for both corners.) Commit
a6eb7f8 writes the scaled copies (``flow/scripts/spef.tcl``) in the final
stage, whose reports and the ECO read them; ``write_corner_spefs`` fails
on a SPEF without a ``*C_UNIT 1 PF`` line (tried on such a file).

3. Trial ECOs on release run 5
==============================

Both ran ``flow/scripts/eco.tcl`` with 4 threads and ``ECO_SKIP=0`` on
release run 5's final database, with the scaled SPEFs of section 2.

Trial 1 (commit a6eb7f8): electrical repair on the extracted wires found
211 fanout, 9 slew and 10 capacitance violations and inserted 286 buffers
in 225 nets (the route stage's antenna diodes count as loads in its
fanout check, and not in sign-off's); setup repair was left out, since the
miss stayed over 1 ns; hold repair inserted 2 buffers. The ECO touched 517
nets, whose detailed route reached 0 violations in its fourth iteration.
The first antenna round found 44 nets; after 72 diodes repair had flagged
all 1,792 guides of those nets as congested, which the detailed router
refuses (DRT-0352), and the ECO now writes such guides again unflagged.
The next route reached 0 violations, the second round found 4 nets (10
diodes), and 1 antenna net remained with 0 markers. Sign-off on its
database (``--only slack,electrical,antenna,clocks``):

======================= ======================= =========================
Check                   Release run 5           Trial 1
======================= ======================= =========================
Setup, slow             -4.426 ns, 50 endpoints -5.964 ns, 97 endpoints
Slew, slow              31 pins                 716 pins (worst 8.10 ns)
Capacitance, slow       11 pins                 114 pins (worst 1,865 fF
                                                at ``fanout14769/X``)
Antenna                 8 nets                  1 net (ratio 302.15)
======================= ======================= =========================

The ECO's new fanout buffers drove up to 1.87 pF once routed. The resizer
had judged the nets that it made without parasitics (EST-0027: no
estimate, so no wire), and in the earlier trial of commit 6e4aa19 the
legalizer, with every unchanged cell locked, had moved cells by up to
149.8 um; the displacements of trial 1 were not read.

Trial 2 repaired on placement estimates (the fitted wire values) instead:
285 buffers in 212 nets, 496 nets touched, 0 markers, 1 antenna net, and
its own scaled extraction read setup -7.911 ns, through fanout buffers at
1.1 and 1.3 pF and slews up to 10.3 ns. Sign-off did not run on it. Which
of the two causes (the count of diodes as loads, or legalization far from
the loads) gives the distant buffers was not settled then, and the
estimate change was not committed.

A count on release run 5's final database settled the first: all 242
nets over 8 loads were within 8 without their antenna diodes, so every
fanout repair of the ECO served only the diodes. Trial 3 (commit 2b6797a)
holds those nets as dont-touch while it repairs, on the extracted wires as
in trial 1. Repair then resized 3 cells and added 1 buffer and 2 hold
buffers; 21 nets were rerouted to 0 markers, and the two antenna rounds
cleared the 8 antenna nets of the route stage. Sign-off on its database
(``--only slack,electrical,antenna,clocks``):

======================= ========================= =========================
Check                   Release run 5             Trial 3
======================= ========================= =========================
Setup, slow             -4.426 ns, 50 endpoints,  -2.836 ns, 50 endpoints,
                        TNS -62.7 ns              TNS -43.7 ns
Hold, fast              -0.008 ns, 1 endpoint     passes
Slew, slow              31 pins                   14 pins (worst 2.941 ns)
Capacitance, slow       11 pins                   7 pins (worst 730.7 fF)
Antenna                 8 nets                    none
Port buffers            not read (8 of 19 items   79 ports without a buffer
                        passed, as in run 6)
Port skew, clock slew   fail                      fail (unchanged)
======================= ========================= =========================

The port buffer item had failed in release run 6 too (68 ports, such as
``core_rst_n`` and ``sample_q[10]``, meet registers with no buffer),
unnoticed under the electrical row until this trial. Its worst setup path
is still the sample port's, from ``dec_high_q[5]`` to ``count_q[1]``. The
ECO now runs in ``make signoff`` (``ECO_SKIP`` defaults to 0).

4. Run z5: early registers delayed only where it helps
======================================================

In release run 6 the worst path after the tree started at
``u_sample_in.dec_valid_q``, clocked at 3.30 ns, of which 0.80 ns came from
the delay chain ``all_clock_15_d0`` (``sg13g2_dlygate4sd3_1``) and
``all_clock_15``: the register was 0.8 ns early, and commit 3ae90fd delays
every register over 0.6 ns early, with no regard to its launch paths.
Commit 40fc8e4 delays such a register only if its capture slack is under
0.5 ns and its launch slack after the delay stays above its capture slack.
Run z5 took release run 6's placement through global route with 8 threads:

======================== ================= =================
Figure (slow corner)     Release run 6     Run z5
======================== ================= =================
Early registers delayed  501 (84 buffers,  15 (8 buffers,
                         163 delay cells)  15 delay cells)
Setup after the tree     -2.846 ns         -2.384 ns
Setup at global route    -2.956 ns         -2.330 ns
TNS at global route      -30.5 ns          -22.8 ns
Hold at global route     0.092 ns (fast)   0.079 ns (fast)
======================== ================= =================

The worst path of z5 runs from ``u_sample_in.dec_high_q[7]`` on the gated
decision clock (3.44 ns) to the clock gate ``u_gate_skid0`` (2.23 ns)
through three ``sg13g2_nand4_1`` cells, each driving about 0.1 pF at 1.7
to 1.8 ns: the sample port's per-call lookups over registers spread across
the die, for which the kit has no stronger NAND4.

5. Release run 8
================

A fresh clone of commit d3027dd, started at 07:42:08 UTC with the same
command, stopped in the placement stage at about 08:05:

::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  _174395_
   [ERROR DPL-0036] Detailed placement failed.

The wider band changed global placement, and after setup repair one cell
lay beyond the legalizer's default reach (500 sites, 100 rows), the fault
that global route had met in run y2 and release run 3. Commit bd34451
gives the placement stage's legalizer the same reach of 1,000 as global
route. No release run of the wider band has yet reached sign-off, so its
effect on NW.b1 is unchecked. Release run 7 (commit 40fc8e4) was stopped
by hand in its tree stage to make room for it.

6. Release run 6 with the ECO
=============================

The tree of release run 6, copied after its final stage, took the final
stage, ECO, Makefile, ``runs/signoff.csv`` and ``signoff/pending`` of
commit 2b6797a, and ran ``make
signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`` from 08:37 UTC. Every
stage through the route was kept; the final stage ran again for its scaled
SPEFs, and the ECO ran with 8 threads. It read sign-off's figures before
it started (setup -3.139 ns, hold -0.030 ns), held 199 nets that only
their diodes take over the fanout limit, resized 5 cells, added 3 buffers
and 9 hold buffers, rerouted 42 nets to 0 markers, and one antenna round
(13 diodes on 9 nets) left no antenna net. The ECO's database was written
at 08:50.

======================= ========================= =========================
Check                   Release run 6             With the ECO
======================= ========================= =========================
Setup, slow             -3.139 ns, 34 endpoints,  -3.139 ns, 33 endpoints,
                        TNS -41.8 ns              TNS -40.4 ns
Hold, fast              -0.030 ns, 5 endpoints    passes
Slew, slow              65 pins                   43 pins (worst 4.889 ns)
Capacitance, slow       12 pins                   10 pins (worst 776.7 fF)
Port buffers            68 ports                  68 ports
Antenna                 8 nets                    passes
Clock slew, typical     382.2 ps, 194 pins        382.2 ps, 197 pins
drc                     2 NW.b1 markers           the same 2 markers
record                  no ``runs/signoff.csv``   passes, within 2 % of
                                                  release run 6's figures
======================= ========================= =========================

The worst slew pin is still ``_184660_/C`` on the net of ``ANTENNA_146``:
the diode takes that net over the fanout limit, so the ECO held it out of
repair. The setup paths are untouched: the worst runs from
``u_sample_in.dec_valid_q`` on its 0.8 ns clock delay chain (section 4).

Its verdict::

   SIGNOFF FAIL eq_bank (not signed off): 22 passed; failed: antenna,
   record; open: drc, slack, clocks, electrical, goals

Both failures were pending rows under which nothing failed any more
(``remove the row``); the project's own scripts passed. With the rows
that this database calls for, the same ``make signoff`` ran again in that
tree from 09:26, every stage kept:

::

   SIGNOFF OPEN eq_bank (not signed off): 24 passed; open: drc, slack,
   clocks, electrical, goals; not applicable: lock, frozen, rebuilt,
   levels, faults

The make target then ran the project's own scripts, which all passed
(floorplan and slice check, scan shift, four states, clock slew at every
tree pin at both corners, grid current), and ended with exit status 0 at
10:00. Sign-off's figures: 76,045 cells (1,408,922 um2, 58.6 % of the
core), 10.41 m of wire, 37.7 mW on the workload, IR drop 0.07 %, hold
+0.034 ns, drc 2 markers (main decks, 1,830 s). The open items are the
rows of ``signoff/pending``.

This is the ECO of commit 2b6797a on release run 6's routing, not a clean
run of one commit: commits 40fc8e4, d3027dd and bd34451 change the
floorplan, the tree and placement, and have run only through placement
(CI trial of commit bd34451, which passed).
