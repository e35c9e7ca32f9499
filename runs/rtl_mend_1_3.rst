.. ============================================================================
.. rtl_mend_1_3.rst : mended RTL laid out again for release 1.3
.. ============================================================================

==========================================================
Run record: the mended RTL laid out again for release 1.3
==========================================================

1. Change
=========

Five faults of release 1.2's RTL were mended at their causes, and the block
was laid out again from synthesis with the frozen outline, pins, floorplan,
flow and limits of release 1.2.

=== =============================================== ===================================================
No. Fault                                            Mend
=== =============================================== ===================================================
1   A sample held in the port register or skid      Each held sample is marked when its call sees an
    buffer was judged by its call's state when it   enable event or its initialization pass's state
    left, so a stale sample of a disabled or        write while the sample waits, and a marked sample
    initializing call became phase 0 of its next    is dropped on both sides of the decision
    life                                            (``sample_in``, ``call_scheduler``)
2   A pass chosen in the cycle of a disabling       A table write with enable 0 holds back the launch
    table write launched with the disabling word    chosen in its own cycle (``config_table``,
                                                    ``call_scheduler``)
3   Symbol latency 65 cycles at three lanes         A three-lane pass reads its staging samples in its
                                                    launch cycle (``mac_lane``); one and two lanes are
                                                    proven equivalent to release 1.2
4   A ring reset alone could replay an old write:   The pop register, cleared by the FIFO's core-side
    the request register sampled ``request_pop``    reset, samples ``request_pop``, and the request
    while the FIFO clear spread                     register alone samples the pop register
5   A core reset could tear a read response as it   ``out_valid_q`` alone samples the response start;
    started: three registers sampled a start that   the idle output word is the waiting header and the
    the clear could change at their edge            data word comes from its own copy
=== =============================================== ===================================================

The common cause of 4 and 5 was a FIFO register, cleared asynchronously
from the other domain's pin, feeding registers of a domain that keeps
running and that the same reset does not clear. In the mended ring node a
running domain samples FIFO state only in ``pop_valid_q`` (core) and
``stage_valid_q`` (ring), which the same FIFO reset clears, and each of
these is sampled by one register alone, ``req_valid_q`` and
``out_valid_q``. A first mend that cleared the whole request register by
the FIFO reset was found by the skew runs to tear a legitimate write that
the table was taking at the same edge (29 of 4,576 trials of
``ring_requests``), and was replaced before any layout.

The tests that fail on release 1.2 and pass on the mended RTL are
described in the verification plan, sections 3 and 7.

2. Trial f8
===========

Run f8 was a ``make signoff THREADS=8 ROUTE_THREADS=8`` of a checkout of
``a60b4a3`` with the RTL of the first mend (request register cleared by the
FIFO reset, release 1.2's ``mac_lane``), started before the RTL was final
to see the flow's response to the change early. It was stopped in its ECO
stage once the release run had passed global route, since its RTL was no
longer the release's. Its figures beside run f7's (release 1.2's flow) are
given in the following table.

======================== ================= =================
Stage, figure            f7 (release 1.2)  f8
======================== ================= =================
Logic cells, synthesis   57,226            57,618
Tree stage setup, hold   (not recorded)    +0.010, +0.080 ns
Global route setup       -0.050 ns         -0.028 ns
Global route overflow    0                 0
Route markers, antennas  0, 2              0, 4
Final setup (slow)       +0.513 ns         +0.349 ns
Final hold (fast)        met               +0.072 ns
======================== ================= =================

Global route and the final stage landed near run f7's figures, so the
release run was started on the final RTL with the flow unchanged.

3. Release run 23
=================

Release run 23 built the layout of ``ddaf1f8`` in a clean checkout with
``make gds views THREADS=8 ROUTE_THREADS=8``, from 01:28 to 04:41 UTC on
2026-12-28. Its stage figures are given in the following table.

================== ================================================
Stage              Figures
================== ================================================
Synthesis          57,861 logic cells, 537 clock gates
Tree stage         setup -0.010 ns, hold +0.075 ns (fast)
Global route       setup -0.033 ns, hold +0.100 ns, no overflow
Route              0 markers, 1 antenna net, no short
Final              setup +0.446 ns, hold +0.053 ns (fast)
ECO                25 nets, 0 markers, 0 antenna nets, no short
================== ================================================

The route stage took 86 minutes. After the second antenna round (52
diodes) the router's cleanup iteration, which routes the tiles that still
hold violations inside their nets' guides, spent 37 minutes in a single
worker of 10.5 GB, with the other threads idle; the worker was in the
design rule engine's set-up of its region (a stack sample showed
``FlexGCWorker::Impl::init``). It then ended with no violation, and the
third round left one antenna net for the ECO. The ECO's own diode rounds
went through the same iteration, for a few minutes each. Two side trials
of the route stage, one at four threads and one with another router seed
for the antenna rounds only, were started from the global route database
when the worker stalled, and were stopped once the release run had left
the route stage; neither is in the release.

Sign-off ran from a clean checkout of ``f667f11`` on the same database,
with ``--record``, since ``f667f11`` changes ``design.json`` (the bench's
runs), which the synthesis stage lists as an input: ``make signoff`` would
have rebuilt the layout. It printed ``SIGNOFF PASS eq_bank: 29 passed``,
with setup +0.446 ns, hold +0.051 ns (slow) and +0.053 ns (fast), port
skew 0.105 ns, typical clock slew 78.6 ps at the register pins, 31.06 mW
(clock network 11.05 mW) and IR drop 0.116 %. Combining ``--release`` with
``--record`` was refused (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the record
was committed as ``d53333b`` and ``--release`` ran in a clean checkout of
it.

The project's own clock report on sign-off's extraction failed the slew of
the tree pins, as given in the following excerpt (slow corner).

::

    clock slew                              0.201    0.150  FAIL
      over the limit: u_call_scheduler.g_call[119].u_gate.u_cell/CLK     0.201
      over the limit: g_lane[0].u_mac_lane.g_bank[1].u_gate_port.u_cell/CLK  0.200
      over the limit: u_config_table_u_gate_read_u_cell_clone9/CLK       0.199
      over the limit: u_config_table_u_gate_launch_u_cell_clone8/CLK     0.199
      over the limit: u_call_scheduler.g_call[118].u_gate.u_cell/CLK     0.193
      over the limit: u_call_scheduler.g_call[112].u_gate.u_cell/CLK     0.187
    core_clk register spread                0.343    0.500  pass
    core_clk latest register arrival        2.247    2.500  pass
    ring_clk register spread                0.128    0.500  pass
    tap macro lead, least                   0.780    0.700  pass
    tap macro lead, most                    0.830    0.900  pass

The seventh pin over the limit is the input of a delay cell on bank 3's
tap macro branch (0.165 ns). At the typical corner six pins are over
(0.165 ns), and the fast corner passes. Upper clock nets lie at most
56.3 um below Metal4.

The six gate pins are all the loads of one last-level arm, net
``clock_core_l3_67_0_clk``. Its ``sg13g2_buf_16`` stands at (1634, 1487)
um, about 280 to 390 um east and 170 to 300 um north of its six clock
gates (x 1248 to 1353, y 1189 to 1321 um), and drives 0.20 pF of wire
(``report_net`` on sign-off's slow extraction). The tree stage passed its
reach check on this placement.

The FIFO reset nets reach their clear pins within 0.620 ns on the core
side (19 pins, 2.550 to 3.170 ns) and 0.530 ns on the ring side (19 pins,
1.660 to 2.190 ns), late against early at the slow corner, on the final
extraction (``scripts/reset_spread.tcl``, seen to stop on a missing
SPEF). Both are far below the 11.428 ns and 40 ns periods on which the
ring node's reset rule rests.

4. Open
=======

* ``clock_slew`` (``signoff/pending``): seven tree pins over 150 ps at
  the slow corner, six of them the gates of one arm whose driver stands
  300 um or more from them. Why the tree stage placed the driver there and
  passed the arm's reach check was not found, and no ECO step was written
  for it, so release 1.3 is not signed off.
* Release run 23 was not repeated, so the layout's repeatability at the
  release thread counts is not shown for ``ddaf1f8``.
* The router's stalled cleanup worker was not reduced to a cause, and a
  later run can meet it again.
