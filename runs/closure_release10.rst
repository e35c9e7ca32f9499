.. ============================================================================
.. closure_release10.rst : closure by class, trials and release run 10
.. ============================================================================

=========================================================
Run record: closure by class, its trials and release run 10
=========================================================

1. Starting point
=================

Release run 6 with the ECO printed ``SIGNOFF OPEN`` with five classes open
(``runs/signoff_release6.rst``, section 6). Release run 9, a clean
``make signoff`` of commit 0a15666 started at 10:52 UTC to carry the band
fix of commit d3027dd to drc, stopped in global route::

   Total          4147554       1415357           34.13%             1 /  0 /  1
   Error: grt.tcl, 181 global route overflows by 1

The first route and the repair round had no overflow, and the last
incremental round left one Metal3 edge at (1,641.6, 1,094.4) um over by a
single track (capacity 27, usage 28). The incremental route reroutes only
nets whose pins moved, so neither setting the cells in place again nor
taking a pin off and back rerouted anything (``rerouting 0 nets``, runs
grt9fix 1 and 2). Commit ac5c9cb moves one cell of each net through the
edge a site aside and legalizes: on release run 9's tree the first round
rerouted 7 nets and left no overflow, with setup unchanged (-1.887 ns).

2. Setup at the per-call lookups
================================

The three failing path groups of release run 6 with the ECO were lookups
over the 240 calls, whose registers spread over 1 to 1.5 mm: the sample
port decision (-3.139 ns, into the gate enables of the skid buffer, the
decision register and the staging request entries), the launch
configuration read (-2.333 ns into ``pass_cfg_q``) and the ring read
response (-1.536 ns into ``rsp_data_q``). Commit 652b341 splits them (the
specification, section 10): each call forms its own keep and wait bits,
the skid buffer and request entries are enabled from registers, the
decision register loads by enable, and both reads are registered per
group of 16 calls. Port behaviour is unchanged (bench 16 of 16, a
side-by-side simulation of old and new RTL over 10 random runs, and the
review in the design review table, row 17), and synthesis went from 55,978
to 57,226 cells.

Trial 10a placed and routed the new RTL globally with the tree changes of
section 3. The launch and ring reads left the failing list, and the worst
path was still the sample decision, now from a scheduler register::

   u_call_scheduler.g_call[90].phase_q[0]/Q
     _131858_/Y (sg13g2_a22oi_1)   0.12 pF  slew 1.56  1.23 ns
     _131903_/Y (sg13g2_nand3_1)   0.11 pF  slew 1.62  1.96 ns
     _131905_/Y (sg13g2_nor3_2)    0.05 pF  slew 0.79  1.01 ns
     _132221_/Y (sg13g2_nand4_1)   0.10 pF  slew 1.74  1.44 ns
     _132223_/Y (sg13g2_nor4_2)    0.04 pF  slew 0.81  0.96 ns
     _133245_/Y (sg13g2_nand4_1)   0.03 pF  slew 0.77  0.85 ns
   u_sample_in.dec_high_q[6]/D     -0.849 ns

Six gates without a strong size cost 7.4 ns on wires within the 2.5 ns
slew limit, and setup repair left them. Commit 909c2e1 repairs every net
to 30 % of the slew limit in the tree stage, ahead of setup repair (run
ctsslew, on trial 10a's placement)::

   [INFO RSZ-0034] Found 3672 slew violations.
   [INFO RSZ-0039] Resized 1757 instances.
   [INFO RSZ-0038] Inserted 4041 buffers in 2209 nets.
   setup after repair to 30 % of the slew limit: -1.045 ns
   setup after repair: 0.040 ns

The figures of the three runs are given in the following table.

=========================== ============== ============== ==============
Slow corner                 Release run 9  Trial 10a      ctsslew
=========================== ============== ============== ==============
RTL                         before split   split          split
Setup after the tree        -2.225 ns      -1.104 ns      +0.037 ns
TNS after the tree          -13.3 ns       -36.7 ns       0
Setup at global route       -1.887 ns      -0.849 ns      -0.087 ns
TNS at global route         -18.6 ns       -38.3 ns       -0.151 ns
Overflow                    1              0              0
Cells at global route       74,131         74,825         78,641
=========================== ============== ============== ==============

3. Clock slew
=============

Read with sign-off's typical SPEF, release run 6 with the ECO had 128
clock nets with a pin over 150 ps. Two causes account for most of them:

* 27 wires from a clock gate (``sg13g2_slgcp_1``, one size) to the root
  buffer of its local tree, which the tree placement had drawn 80 to 300
  um away, up to 293 ps;
* leaves of configuration words, whose 13 registers sit beside the read
  logic of their own bits, 600 to 900 um apart: 100 of the 408 clock nets
  wider than 600 um broke the limit, against 1 of the 243 between 400 and
  600 um, up to 382 ps.

Commit 8599c1e puts each root buffer back beside its gate and cuts any
leaf below the builder's tree wider than 400 um into buffered halves. A
first version also cut nets that drove its own halves and never
converged (3,420 buffers, 368 cuts in each of the last two passes); the
committed one excludes them and added 70 buffers in trial 10a. Cloning the
configuration gates instead was counted and left out: clusters of 150 um
gave 1,981 gates and even 500 um gave 737, each a sink of the always
running tree.

4. Cell growth
==============

A tie cell for each constant pin made 1,459 tie cells in release run 6,
1,146 of them on the macros' test inputs. Commit 8599c1e lets pins within
40 um share one tie cell, up to 8: 1,459 to 224 on release run 6's
placement. ``scripts/cell_kinds.tcl`` counts the cells of a database by
kind; release run 6 with the ECO had 76,045 cells: 56,112 logic, 3,665
clock buffers, 125 clock delay cells, 540 clock gates, 1,460 hold
buffers, 10,930 repair buffers, 1,459 tie cells and 1,754 antenna diodes.

5. Ports and ECO
================

Placement now buffers every signal port but the clocks (commit 18c66c9):
on release run 6's slices 121 of 157 ports lacked a buffer before and 2
(the clocks) after, with the slice check passing. The ECO's repair had
run with no wire model (``EST-0027``) and could only resize, which left
the 4.889 ns slew of release run 6 on a net it had not held; commit
d87d36a estimates placement parasitics first and reads the scaled
extraction over them. Taking the antenna diodes off during repair and
putting them back was tried four times on release run 6's final
database and failed each time (``EST-0104``, ``EST-0019``, and twice a
crash in ``repair_antennas`` on renumbered diodes with over 100 antenna
nets left), so the nets that only their diodes take over the fanout
limit stay held.

6. Release run 10
=================

``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`` in a fresh
clone of commit d87d36a, with ``build/`` empty at the start, from 13:08:46
UTC. It ran through the final stage in 66 minutes, with the figures given
in the following table (each stage's own summary, slow corner for setup
and fast corner for hold).

=========================== ==================================================
Stage                       Release run 10
=========================== ==================================================
Synthesis                   57,226 cells
Placement                   -0.709 ns after repair (13:29)
Tree                        +0.036 ns, TNS 0, hold +0.077 ns, 78,397 cells
                            (13:35); 1,239 tie cells shared away, 82 split
                            and 70 wide-leaf clock buffers
Global route                -0.101 ns, TNS -0.252 ns, hold +0.100 ns, no
                            overflow in any round (13:42)
Detailed route              0 markers, 4 antenna nets after the diode
                            rounds (14:13)
Final, scaled extraction    +0.407 ns, TNS 0, hold +0.029 ns, 79,614 cells,
                            1,523,145 um2, 59.38 % (14:15)
=========================== ==================================================

The ECO found 4 capacitance violations on nets it holds, nothing to size
or buffer, and no net changed by its counts, so it routed nothing and
stopped on its own check::

   ECO touched 0 nets
   Error: eco.tcl, 356 the ECO left unrouted nets

One net, ``g_lane[0].u_mac_lane.base0_q[10]``, had lost its wire in the
session, and the route stage's 4 antenna nets were passed on unrepaired.
Commit 598b9a8 counts every net without a wire as touched, runs the
antenna rounds whenever ``check_antennas`` finds a net, routes once more
if a net is still unrouted, and gives a ``sg13g2_buf_8`` beside its
driver to every net whose extracted slew passes 2.0 ns. The same tree was
brought to that commit and ``make signoff`` run again from 14:19; the
stages from synthesis to the final stage were kept, their inputs being
unchanged, and the ECO, the GDS, the views and sign-off ran afresh.

7. Sign-off of release run 10
=============================

The ECO of commit 598b9a8 routed the one net without a wire, made two
diode rounds (4 antenna nets, then 5 after the reroute, then 1) and ended
with 0 router markers, setup +0.417 ns and hold +0.028 ns on its own scaled
extraction. The views were written and read back (``views_ports: PASS``),
and sign-off printed, at about 15:24 UTC::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net2165 on Metal3 at
         g_lane[0].u_mac_lane.g_bank[3].u_tap_ram.u_macro/A_DIN[38]
         (ratio 364.59, at most 200.00)
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row
         eq_bank:electrical: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 316.86 ps (at most 150),
         u_config_table.g_group[6].launch_word_q[5]$_DFF_PN0_/CLK;
         2 of 9961 pins over
   FAIL  goals        4 of 5 items passed
         fail die_area_um2/max: 7.9767e+06 (at most 7.8873e+06)
   SIGNOFF FAIL eq_bank (not signed off): 24 passed; failed: antenna,
   electrical, goals; open: clocks, record

The project's own checks all passed (floorplan and slice check, scan
shift, four states, clock report, grid current). The classes of release
run 6 with the ECO compare with release run 10 as given in the following
table.

======================= ============================= =============================
Sign-off                Release run 6 with the ECO    Release run 10
======================= ============================= =============================
Setup, slow             -3.139 ns, 33 endpoints       +0.417 ns
Hold, fast              +0.034 ns                     +0.028 ns
Slew and capacitance    43 and 10 pins over           none over at any corner
Unbuffered ports        68                            none
Clock slew, typical     382.2 ps on 197 pins          316.86 ps on 2 pins
Antenna                 0 nets                        1 net
DRC (main decks)        2 NW.b1 markers               clean
Die                     3,959.04 x 1,992.06 um        3,981.6 x 2,003.4 um
Cells                   76,045                        79,641
Power, workload         37.7 mW                       38.5 mW
IR drop                 0.07 %                        0.08 %
Verdict                 SIGNOFF OPEN                  SIGNOFF FAIL
======================= ============================= =============================

Release run 10's 79,641 cells are 57,653 logic cells, 3,098 clock
buffers, 19 clock delay cells, 542 clock gates, 1,992 hold buffers, 15,107
repair buffers, 155 port buffers, 220 tie cells and 855 antenna diodes
(``scripts/cell_kinds.tcl``). The register clock arrivals at the slow
corner run from 2.250 to 4.076 ns (clock report), against 2.321 to 3.624
ns in release run 6 with the ECO; the configuration table holds both ends.

The views' port comparison (``views/port_timing.rpt``) set the Liberty
models beside the routed block; a few of its lines (ns from the clock pin;
M-B model less block, M-S model less sign-off)::

   Corner Port               Figure     Clock        Model    Block  Sign-off     M-B     M-S
   slow   sample_i[0]        setup      core_clk    -1.343   -1.343    -1.511  -0.000   0.168
   slow   sample_i[0]        hold       core_clk     1.460    1.460     2.000  -0.000  -0.540
   slow   timing_step[15]    clock_max  core_clk     3.507    3.497     4.230   0.011  -0.723
   slow   timing_step[15]    clock_min  core_clk     3.397    3.388     3.724   0.009  -0.327
   slow   symbol_ready       setup      core_clk     1.714    1.714     1.810   0.000  -0.096
   slow   symbol_ready       hold       core_clk     0.749    0.749     1.162   0.000  -0.413
   slow   ring_out_data[0]   clock_max  ring_clk     2.074    2.049     2.430   0.025  -0.356
   slow   ring_out_data[0]   clock_min  ring_clk     2.038    2.015     2.166   0.023  -0.128
   fast   sample_i[0]        setup      core_clk    -0.704   -0.704    -0.726  -0.000   0.022
   fast   sample_i[0]        hold       core_clk     0.740    0.740     0.928   0.000  -0.188
   fast   ring_in_data[0]    setup      ring_clk     0.219    0.219     0.181   0.000   0.038
   fast   ring_in_data[0]    hold       ring_clk    -0.183   -0.182    -0.084  -0.000  -0.099

8. The outline
==============

The floorplan still sized the core from each synthesis at 52 %
utilization, so the 2.2 % larger netlist of the lookup split gave a larger
die than the outline fixed at RTL freeze and locked as a goal. Commit
1426b0b holds the core to the frozen 521 rows and 8,206 sites: on release
run 10's synthesis the floorplan gives 3,959.04 x 1,992.06 um at 52.51 %
utilization. The CI trial of commit 1426b0b placed it at that outline
(52.51 % at the floorplan, 56.49 % placed, slice check passing). Trial 11,
a fresh clone of commit 8adf7dd (the flow of 1426b0b) run with ``make grt``
and then ``make final`` at 8 threads, gave the figures in the following
table; its ECO, sign-off and views have not been run.

=========================== =========================== ===========================
Stage (slow corner)         Release run 10              Trial 11
=========================== =========================== ===========================
Die                         3,981.6 x 2,003.4 um        3,959.04 x 1,992.06 um
Placement                   -0.709 ns                   -0.201 ns
Tree                        +0.036 ns, TNS 0            -0.084 ns, TNS -0.341 ns
Global route                -0.101 ns, TNS -0.252 ns    -0.086 ns, TNS -0.278 ns
Overflow                    0                           0
Cells at global route       78,786                      79,355
Utilization at global route 59.32 %                     60.09 %
Detailed route              0 markers, 4 antenna nets   0 markers, 2 antenna nets
Final, scaled extraction    +0.407 ns, hold +0.029 ns   +0.323 ns, TNS 0, hold
                                                        +0.041 ns, 80,140 cells
=========================== =========================== ===========================

9. Not run or not closed
========================

* No run has signed off the block at the frozen outline with the changes
  of this record; trial 11 reached the stages given in section 8.
* The antenna net of section 7 and the launch read's gated clock tree
  stand in ``signoff/pending``.
* ``runs/signoff.csv`` was not written again, since release run 10's die
  missed the outline.
* The register clock spread was not reduced: the tree is still built with
  no insertion delay, and gated registers arrive later than free ones.
