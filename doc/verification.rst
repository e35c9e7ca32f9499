.. ============================================================================
.. verification.rst : testbench and test plan of the equalizer bank
.. ============================================================================

==========================================
Fougeres-EQ equalizer bank: verification
==========================================

1. Testbench
============

``tb/eq_bank_tb.sv`` is the self-checking top-level testbench. It holds one
instance ``dut`` of ``eq_bank`` with its default parameters and drives it
only through the ports of the interface document. It was written from the
specification and the interface document, and it does not look inside the
design. Expected soft symbols and timing steps come from the reference
model's case files in ``tests/cases``.

The bench has a parameter ``LANES`` (default 1). It is passed to the
instance only where the macro ``BENCH_LANES`` is defined, because sign-off
runs the bench on the design as built, with no parameter override. A bench
built with ``LANES`` other than 1 and without the macro stops with
``BENCH FAIL``.

``core_clk`` runs at the period of the ``+period_ns`` plusarg (11.428 ns by
default) and ``ring_clk`` at 40 ns, with a phase that drifts against the
core clock. Either clock can be stopped low for a while, which stands for a
clock of any lower frequency. ``scan_en`` is held at 0. ``test_mode`` is
held at 0 apart from the ``test_mode`` run and one stretch of the
``reset_sweep`` run. Every run starts with both resets low for 200 ns. In
the ``test_mode`` run, whose clocks are stopped at first, they fall at
0.5 ns, so that the asynchronous clears see an edge.

The plusargs are given in the following table.

===================== ============= =============================================
Plusarg               Default       Meaning
===================== ============= =============================================
``+test=NAME``        ``workload``  Test to execute (section 3)
``+then=NAME,NAME``   none          Tests that follow it in the same run
``+seed=N``           1             Seed of ``$urandom``
``+cases=DIR``        tests/cases   Folder of the case files
``+ring_trace``       off           Prints every ring cycle, for debugging
===================== ============= =============================================

Each test named in ``+then`` starts after the one before it has drained and
made its closing checks. Both resets are then asserted for 200 ns, every
count and model of the bench is set as at time 0, and ``$urandom`` is seeded
again. The test then runs as it would alone, apart from the phase of the two
clocks and the contents of the memories, which no reset clears. An unknown
name, or ``test_mode`` (which must start with the clocks stopped), ends the
run with ``BENCH FAIL`` before it starts.

A run ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` lines that
name the time, the call and the expected and seen values. A run stops after
12 errors over all its tests, and a watchdog of 1 to 5 ms of simulated time
for each test ends a run that hangs. The bench reads its case files and
writes no file.

2. Checking
===========

2.1 Symbols and timing steps
----------------------------

Every call has an expected stream, symbol ``n`` being line ``c NSYM + n`` of
the case files, counted from the call's initialization. A soft symbol
(``{symbol_q, symbol_i}``) and a timing step are compared exactly against
the next entry of their call's stream, so symbols of one call must arrive in
order and the order between calls is free. A symbol or timing step that no
sample sent for, or that arrives twice, is an error, and at the end of a run
every symbol sent must have arrived with its timing step.

The bench tracks a call's stream from the point at which it starts sending
after an initialization (the call's read response shows bit 12 clear) until
a disable or a core reset. After a disable, the symbols of the old stream
may still arrive as an exact prefix of what was sent, with as many timing
steps as symbols, until the bench closes the old stream. New samples of the
call are sent only after that, and the new stream starts at symbol 0. A core
reset ends every stream at once, and nothing of it may arrive afterwards.

The following rules are checked in every cycle.

================================ ===============================================
Rule                             Source
================================ ===============================================
Symbol port holds valid and data Interface, section 3
while ``symbol_ready`` is low
Timing steps less symbols taken  Specification, section 6.2 (queue reservation)
never exceed 8
No symbol or timing step for a   Interface, sections 3 and 4
call of 240 or above
Source holds ``sample_valid``    Interface, section 2 (bench's own rule)
and data until the transfer
================================ ===============================================

2.2 Ring
--------

The bench follows the framing of the ring input as the ring master sends
it, and keeps a model of every call's configuration word in ring order. A
word of a packet not addressed to the block must appear unchanged on
``ring_out`` three cycles after it was presented on ``ring_in``
(specification, section 8.2). Every other output slot is free. A valid word
in a free slot must be a read response: a header ``{4'h0, 2'b10, 2'b00,
call}`` followed in the next slot by its data word, in the order of the
reads. The data word must hold the modelled configuration word in bits 11:0
and zero in bits 15:13, and zero as a whole for a call of 240 or above.
Bit 12 is free while an initialization may be pending, and must be clear in
the read-back of every call that ends each run. It must be set in a read
whose data word comes within 4 ring cycles after the data word of an
applied write that enabled its disabled call. An initialization pass
launches after its enabling write is applied and writes its state words
after its tap stream, at least 49 cycles after launch (specification,
sections 6.1 and 6.3), while the read reaches the core at most 16 cycles
after the write.

Each packet for the block gets one of three outcomes from the reset rules
of the specification, section 7.3. An applied write sets the modelled word,
and an applied read requires its response. A dropped write changes nothing,
and a dropped read must not be answered. An undecided packet may go either
way, and the modelled word then holds both values until a read settles it.
The rules are given in the following table, where ``e1`` and ``r1`` are the
first ring edges after ``ring_rst_n`` and ``core_rst_n`` rise.

============================================= ===========
Packet                                        Outcome
============================================= ===========
Either word sampled while a reset pin is low  dropped
Header on ``e1`` or ``e2``                    dropped
Header later, with no idle word since ``e2``  dropped
Header on ``e3`` or later, idle word on       undecided
``e2`` only
Header after an idle word from ``e3`` on      applied
Data word on ``r1``                           dropped
Data word on ``r2``                           undecided
Data word on ``r3`` or later                  applied
Write within 8 ring cycles before             undecided
``ring_rst_n`` falls
============================================= ===========

Foreign packets follow the same ring-side rules for forwarding, always
whole. A ring reset drops every read response not yet sent. A core reset
drops every response whose header has not left on ``ring_out`` by the first
ring edge after it, and a response already started must complete. A core
reset clears every modelled word to zero.

2.3 Resets at the ports
-----------------------

The port rules of the specification, section 7.3, are checked as follows.

======================================= ========================================
Rule                                    Check
======================================= ========================================
No transfer while the core is in reset  ``sample_ready``, ``symbol_valid`` and
                                        ``timing_valid`` low while
                                        ``core_rst_n`` is low and on the first
                                        three core edges after it rises
``sample_ready`` rises no earlier than  Sampled low on those three edges
the third core edge
Ring output idle in ring reset          ``ring_out_valid`` low on every ring
                                        edge while ``ring_rst_n`` is low
Configuration after a core reset        Every call reads back zero
Configuration after a ring reset        Every call reads back its word
Ring reset with ``core_clk`` stopped    No read response and no replayed
                                        packet once the clocks run, and a
                                        packet after the release is applied
======================================= ========================================

Assertion clears every register of its domain at once (specification,
section 7.3), so the last rule holds although the core side of the FIFOs
sees no clock edge during the reset.

2.4 Test mode
-------------

With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as in mode
``func``, except that each reset pin acts on its domain directly, at
assertion and at release. The bench releases resets and changes
``test_mode`` only while both clocks are stopped, as a tester does, and
waits 6 ring cycles with the ring idle before it sends a packet. It then
checks the same rules as in mode ``func``: packets applied in ring order,
reads answered, streams exact, every word zero after a core reset and kept
after a ring reset. The port rules of section 2.3 that count clock edges
after a release are not checked in test mode.

2.5 Initialization
------------------

Samples of a call are dropped from its enabling write until its
initialization pass has written its state words (specification, section
4.2). The bench enables calls one at a time with the lane idle and sends
junk samples of the call from before the write until 24 core cycles after
its data word. A junk sample transferred later than 40 cycles after that
data word is a bench error, so every junk sample falls where it must be
dropped, and the call's stream that follows must be exact from symbol 0.

2.6 Sample port
---------------

For each call the bench counts the samples of its current stream that the
block has accepted and the symbols that it has delivered, a symbol counting
as delivered once the symbol or its timing step has appeared. Symbol ``n``
of a call can be written only after the pass of symbol ``n - 2`` has read
its staging half (interface, section 2), which is certain once symbol
``n - 2`` has been delivered. A call can therefore hold a sample that cannot
be written only while it has accepted at least ``3 D + 7`` samples, where
``D`` is the number of its symbols delivered. Such a call is said to hold.

The following rules are checked on every core edge from the fourth after a
core reset.

======================================= ========================================
Rule                                    Check
======================================= ========================================
``sample_ready`` falls only while a     With no call that holds, ``sample_ready``
sample that cannot be written is held   is low for at most 3 cycles in a row,
(interface, section 2)                  and never more than 6 cycles after the
                                        last sample transfer
A disabling write drops the held        The call stops holding at the ring edge
sample of its call (specification,      of the write's data word, and
section 4.2)                            ``sample_ready`` must be high 24 cycles
                                        later unless another call holds
A disabling write drops the samples of  A symbol whose third sample transfers
its call from the next cycle            more than 16 cycles after the data word
(specification, section 4.2)            of its call's disabling write must
                                        never appear
======================================= ========================================

The short dips allowed with no call holding stand for a staging write that
waits for its bank (interface, section 6), which the ports do not show. On
the RTL at ``LANES = 1`` every such dip in the runs for seed 1 lasts one
cycle.

Each run ends with two lines of counts: transfers of one call on
consecutive edges and the longest such stretch, cycles low while a call
holds, rises of ``sample_ready`` that end such a stall, cycles low
otherwise, and samples dropped for a call of 240 or above, for a disabled
call, during an initialization and after a disabling write.

2.7 Sample port cases
---------------------

The cases of the sample port and of the interface document, section 6,
that touch the sample decision are covered as given in the following
table. The counts are those of the runs for seed 1.

=========================================== ================ ==================================
Case                                        Runs             Evidence
=========================================== ================ ==================================
Samples of one call on consecutive edges    ``workload``,    5,979 back-to-back pairs in
at the full bus rate                        ``reenable``     ``workload``, stretches of 9.
                                                             Each frame of 720 samples
                                                             transfers in 728 cycles
Third symbol while both halves wait, then   ``queue_full``,  28,967 held cycles and 376
written when a pass reads a half            ``workload``     releases in ``queue_full``,
                                                             streams exact
Samples for a call of 240 or above, a       ``stalls``,      60, 240 and 4,320 dropped,
disabled call and a call initializing       ``double``       and no symbol for them
Enable change while a sample of the call    ``double``,      Junk samples up to 24 cycles
is in the block                             ``reenable``     after each enabling write, and
                                                             14 dropped after a disable
``sample_ready`` high with no sample held   every run        Section 2.6. A call with free
                                                             halves takes its samples while
                                                             the symbol queue is full
Ring read right behind a write of the       ``ring``         Back to back in the core, word
same call                                                    and bit 12 checked in 4 rounds
Configuration write during the call's pass  ``reenable``     Write sent 12 cycles after the
                                                             third sample, symbol and timing
                                                             step exact
=========================================== ================ ==================================

3. Runs
=======

The runs are listed in the following table in their order in the design
description. The last column names the design review findings that each
run covers.

=============== ========== ======================================================= ==========
Run             Case       Checks                                                  Findings
=============== ========== ======================================================= ==========
``workload``    workload   All 240 calls written back to back (a packet every two  3, 8, 9
                           ring cycles), read back and polled until initialized.
                           Frames 0 and 1 alone, each giving the burst figures,
                           with ``sample_ready`` never low for more than 8 cycles.
                           Frames 2 to 7 back to back at full rate. Symbols 8 to
                           10 three at a time for one call alone, so that each
                           pass waits on the call's own interlock, with calls of
                           equal low four bits in turn. Then single symbols of
                           eight calls with the block idle for the latency.
                           Prints the three figures.
``stalls``      random     Calls 0 to 47, all 16 symbols, samples of the calls     1
                           interleaved at random with random gaps and samples for
                           disabled calls and calls 240 to 255. ``symbol_ready``
                           random every cycle, its rate changing every 100 to 600
                           cycles between 0 and 100%.
``queue_full``  random     ``symbol_ready`` low while 4 symbols of 32 calls are    13
                           sent: exactly 8 timing steps, no symbol, then for 3,000
                           cycles no sample accepted, ``sample_ready`` low and no
                           timing step. Release, then six more holds of 600 to
                           2,000 cycles.
``double``      random     All 240 calls enabled one at a time with junk samples   2, 4
                           and an immediate read (section 2.5). Two frames in
                           which half the calls send two symbols back to back.
                           The first symbols of all 240 calls must finish within
                           the burst limit (section 4).
``reenable``    random     Disable and enable of six calls with ``symbol_ready``   4, 16
                           low and samples sent while disabled. Enable 0 to 65
                           cycles after a call's last sample, with its pass in
                           flight, once with ``symbol_ready`` low. Configuration
                           changed during a pass and restored before the next.
                           With all 8 queue entries reserved, two symbols of a
                           call with free halves taken at once, and a third
                           symbol of another call held until that call is
                           disabled, none of its waiting symbols delivered.
                           Two symbols of a call sent 0 to 28 cycles after its
                           disabling write. Every restarted stream exact from
                           symbol 0. Followed in the same run by the five
                           tests described below.
``extremes``    extremes   Calls 0 to 15, all symbols, full-scale samples that     6
                           saturate the accumulator and coefficients.
``converge``    converge   Calls 0 to 5, all symbols. Calls 4 and 5 ramp the       15
                           carrier frequency until the loop frequency saturates
                           upwards and downwards.
``core_reset``  random     Core reset of 300 ns in mid-traffic with foreign ring   14
                           packets, block packets during it, a sample held on the
                           port across the release, a write whose data word lands
                           on ``r1`` (dropped) and one on ``r3`` (applied). All
                           calls read back, then reconfigured and run again.
``ring_reset``  random     Ring reset of 250 ns in mid-traffic with packets on     5, 14
                           the way, core traffic exact throughout. Two more
                           resets with a packet starting on ``e1`` and on ``e2``
                           (dropped) and one after the first idle word (applied).
                           Three ring resets with ``core_clk`` stopped, after
                           three reads, and a write after the release.
``reset_sweep`` converge   Core, ring and both resets of exactly 120 ns, asserted  5, 14
                           in each of ring cycles 0 to 13 of a write and a read to
                           one call, from a random state of traffic, readiness
                           and configuration. After each, the affected calls are
                           read back, and all 240 after cycle 13. Ends with a
                           reset in test mode and a last exact run.
``ring``        workload   Writes and reads in ring order, calls 240 to 255,       3
                           opcodes 2 and 3, broken packets, a data word that looks
                           like a header, foreign traffic of every address, and
                           read responses held back by a busy ring. Eight rounds
                           of three packets held in the ring FIFO while
                           ``core_clk`` is stopped, in four of which a read
                           right behind an enabling write of its call must
                           report bit 12 set.
``test_mode``   random     Power-up in test mode with both clocks stopped, ring    5
                           packets and exact streams. A core reset and a ring
                           reset alone in test mode, then back to mode ``func``
                           through a reset and a last exact run (section 2.4).
=============== ========== ======================================================= ==========

The results on the RTL at its default ``LANES = 1`` are given in the
following table, for seed 1. Every run also passed with seeds 2 to 6. The
core cycles are counted from the release of the resets of each test. The
wall times are those that Verilator reported for each run of one bench
check of the sign-off command, which ran four at a time, and they vary with
the load of the machine.

=================== ============ ========== =======
Run                 Core cycles  Wall time  Result
=================== ============ ========== =======
``workload``        178,368      9.8 s      pass
``stalls``          45,946       2.7 s      pass
``queue_full``      41,319       2.4 s      pass
``double``          58,011       3.4 s      pass
``reenable``        24,598       4.2 s      pass
``held_samples``    6,185
``disable_race``    26,822
``latency``         7,140
``own_pass``        4,711
``init_flight``     6,598
``extremes``        23,401       1.5 s      pass
``converge``        97,927       5.3 s      pass
``core_reset``      12,460       0.6 s      pass
``ring_reset``      17,038       0.8 s      pass
``reset_sweep``     41,438       2.2 s      pass
``ring``            12,411       0.7 s      pass
``test_mode``       14,047       0.7 s      pass
Total               618,420      34.2 s
=================== ============ ========== =======

The wall time and result of ``reenable`` are those of its whole run, with
the five tests that follow it.

In the sign-off of release run 16 at commit 420b256 (``SIGNOFF PASS``),
on the RTL of commit 652b341 and the bench of commit f963780 (the locked
bench, unchanged since), the bench
passed all 16 items, the gate-level
bench all 24 (8 runs on the synthesized netlist, each from seeds 1 to 3
and from all ones), coverage reached 99.7 % of lines and 98.6 % of
branches, and the mutants check caught 96.7 % of all and 95.0 % of control
mutants, with the two survivors of section 6.

Five more tests check the sample decision, a disabling write that meets a
launch, and the latency at every lane count. The design description holds
at most twelve runs, so they follow the ``reenable`` test in its run
(``+test=reenable +then=held_samples,disable_race,latency,own_pass,init_flight``),
each from a reset of both domains (section 1). Each can also be run alone
with ``+test=NAME``. ``scripts/bench_lanes.sh`` builds the bench with
``LANES = 3`` and the same Verilator options, runs the five alone, and exits
non-zero unless every run ends with ``BENCH PASS``. Its output goes to
``BENCH_LANES_DIR``, by default ``build/bench_lanes``. The tests are
described in the following table.

================= ========== ====================================================
Test              Case       Checks
================= ========== ====================================================
``held_samples``  random     With ``symbol_ready`` low, the symbol queue and both
                             staging halves of call 8, 12 or 16 fill, so that the
                             call's next sample waits in the block. A sample of
                             another call transfers right behind it: of call 9
                             while disabled, enabled and initialized while the
                             sample waits; of call 10 inside a partial symbol,
                             disabled and enabled again while it waits; of call
                             11 24 cycles after its enabling write, with its
                             initialization pending. After the release each of
                             the three calls must deliver 4 symbols exact from
                             symbol 0, so the waiting sample must be dropped.
``disable_race``  workload   Calls 0 (word ``081``, then ``ffe``) and 209
                             (``ed7``, then ``000``). In each round the call is
                             enabled, delivers 3 or 8 symbols and sends two
                             samples of the next, and the disabling write
                             follows. The third sample transfers from 3 cycles
                             before the ring edge of the write's data word, one
                             cycle later in each round, until the symbol is no
                             longer delivered. A delivered symbol and timing step
                             must be those of the old word. The sweep is made in
                             each half of the core period in which that edge
                             falls, and it fails unless a round that delivers is
                             followed by one that does not.
``latency``       workload   One symbol of each of 20 calls on every lane, on
                             even and odd slots, each with the block otherwise
                             idle. Every latency (interface, section 7) must be
                             at most 64 cycles.
``own_pass``      random     Calls 0, 53, 104, 129, 186 and 239 in turn, each
                             sending 5 symbols back to back with the block
                             otherwise idle. The first sample of symbol ``n``
                             waits until the pass of symbol ``n - 2`` launches,
                             which follows the state write of the pass of
                             symbol ``n - 3``, so from the fourth symbol on,
                             samples of the call wait inside the block while its
                             own pass writes its state. Every stream must be
                             exact, and the test fails unless ``sample_ready``
                             fell while each call held.
``init_flight``   random     Calls 2, 61, 104, 129, 170 and 233 are enabled in
                             turn. For each such call ``c`` the calls
                             ``c + LANES`` and ``c + 2 LANES`` of its lane are
                             live and idle, the first of them having written its
                             state last. Three symbols of the first and one of
                             the second are sent 24 cycles after the data word of
                             the enabling write, while the initialization pass
                             is in flight. The first's third symbol waits for
                             its halves, which no pass can read before the
                             initialization ends, and the other samples wait
                             behind it. Both streams must be exact, then ``c``
                             must deliver a symbol exact from symbol 0, and the
                             test fails unless ``sample_ready`` fell while the
                             first call held.
================= ========== ====================================================

The sweep of ``disable_race`` relies on the ring period being 3.5 core
periods to within 0.01 %. Within one half of the core period the write then
reaches the configuration table in the same core cycle in every round, so
the last round that delivers and the first that does not bracket the launch
chosen in the cycle of the table write. The raced symbols are those at
which the reference model gives different timing steps for the two words.

4. Figures
==========

The workload run prints the figures of the interface document, section 7,
as follows.

``FIGURE lane_cycles_per_symbol N``
  For each of frames 0 and 1, and each lane, the span from the lane's first
  to its last symbol transfer divided by its symbols less one, rounded up.
  The largest value is printed.

``FIGURE burst_cycles N``
  For frames 0 and 1, from the edge of the frame's first sample transfer to
  the edge of its last symbol transfer, with ``symbol_ready`` high. The
  larger value is printed.

``FIGURE symbol_latency_cycles N``
  For calls 0, 1, 2, 3, 118, 119, 238 and 239, one symbol each with the
  block idle, from the edge on which the third sample transfers to the first
  edge with ``symbol_valid`` high for that symbol. The largest value is
  printed.

The lane count is not visible at the ports. The bench takes it as the
smallest count, of 1 to 3, for which the symbols of each lane group
(``call mod LANES``) in a burst lie at least 49 cycles apart, since no lane
can finish two passes closer than its 49 read cycles. The limits are given
in the following table. At one lane the burst cannot meet the frame budget
(specification, section 6.1), and its limit is taken from the 64-cycle
latency and the 59-cycle pass limit, 64 + 239 x 59.

=========================== ================= =========== ===============
Figure                      Limit             LANES = 1   LANES = 2
=========================== ================= =========== ===============
``lane_cycles_per_symbol``  59                53          53
``burst_cycles``            7,200 (14,165 at  12,733      6,376
                            one lane)
``symbol_latency_cycles``   64                64          64
=========================== ================= =========== ===============

The ``LANES = 2`` column was measured with the parameter set in a local copy
of the bench, outside the project's runs.

Sign-off holds the one-lane burst to the requirements' case, a burst that
spills into the second frame and ends within it (2 x 10,937 = 21,874
cycles), which the bench's own limit of 14,165 cycles lies within.

5. Not covered
==============

The following are not checked by the bench.

* A configuration change that takes effect at a later launch. The case
  files hold one configuration word per call, so a changed word is written
  during a pass and restored before the next, which checks only that the
  pass keeps the word read at its launch.
* The drop of a block packet at a full ring FIFO while the response FIFO is
  full. Every read frees two consecutive output slots of its own, so the
  response FIFO drains as fast as reads arrive and the case is not reached.
* The order of launches between calls and lanes, and the rotating priority,
  beyond what the burst figures show.
* Port values while their valid is low, ``scan_out``, and scan shift.
* The exact cycle at which a write takes effect, beyond ring order. A
  sample transferred within 16 cycles after the data word of its call's
  disabling write may be written or dropped.
* How often ``sample_ready`` dips for a cycle with no sample held. A block
  whose ready fell after every sample for a cycle or two would pass
  section 2.6, and at one lane the burst figure does not show the lost
  bus cycles.
* Reset behaviour in test mode beyond the rules of section 2.4, such as a
  reset released while a clock runs.
* Saturation of the timing loop's frequency and step. The converge case
  saturates the carrier loop's frequency both ways, but the timing detector
  cannot be driven hard enough for long enough within its 300 symbols.
* At ``LANES = 3``, a sample of a call enabled while the sample waits behind
  a staging write that waits for a free bank. No short run held the bus long
  enough for the call's initialization to finish before the sample moved on.
* The runs of section 3 at ``LANES`` other than 1, except the five tests
  that follow ``reenable``, and those five at ``LANES = 2``.

6. Mutants
==========

The sign-off mutants that the runs do not catch are listed in the following
table. Each change leaves every port value the same in every cycle, so no
test through the ports can catch it.

============================== ===============================================
Mutant                         Why no port shows it
============================== ===============================================
Load enable of a job entry's   The sine and cosine register of the entry then
sine and cosine stuck at 1     loads in every cycle in which the capture slot
(``loop_unit``)                points at it. The capture angle and the capture
                               slot load on the same edge, so the value loaded
                               is the one the entry already holds, or belongs
                               to an initialization job that never reads it.
``enable & write`` stuck at 1  Every read of the tap macro becomes a write with
at a tap macro                 the bit mask at zero, which changes no bit, and
(``tap_ram``)                  the macro returns the stored word as before.
============================== ===============================================

7. Reset skew runs
==================

Either reset pin clears both sides of both ring node FIFOs, so a pin of one
domain clears registers of the other domain while that domain runs. RTL
simulation clears every flop at the same instant, which no reset net does.
The reset skew runs simulate ``ring_node`` alone with the clear reaching
groups of flops at different times, and with each flop seeing a signal that
changes between edges at its own offset from the edge. They are run by
``scripts/ring_skew_sim.sh`` in Icarus, which ends with ``RING SKEW PASS``
or ``RING SKEW FAIL``. The option ``--rtl DIR`` (or ``RING_SKEW_RTL``)
runs them on the units in another folder, and the output goes to
``RING_SKEW_OUT``, by default ``build/ring_skew``.

7.1 Model
---------

``tb/ring_reset/skew_patch.py`` writes a copy of ``ring_node``,
``async_fifo`` and ``sync_bit`` into the output folder. In the copy each
clocked block takes its clear through a transport delay of its own, so that
the block is one leaf of its reset net. Each flop bit takes its next value
through a transport delay of its own, which places that bit's setup window.
A signal that changes shortly before an edge is then taken as new by some
flops and as old by others. The FIFO entries on gated clocks,
``clock_gate``, ``reset_sync`` and the clock gate cell model of the scan
bench are copied unchanged.

Blocks are named by the first register that they assign. The bench
``tb/ring_reset/ring_skew_tb.sv`` sets the clear delay of each block on a
FIFO reset net through a fixed leaf name, so the same bench runs on the RTL
of release 1.2 and on later RTL. The request leaf is the core-side register
that samples ``request_pop``, which is the block of ``pop_valid_q`` or,
where there is none, that of ``req_valid_q``. The patch stops with an error
when a leaf has no block, when the request leaf does not sample
``request_pop``, or when a block on a FIFO reset net is not a leaf.

The bench holds one ``ring_node`` with the reset synchronizers of
``eq_bank``, and a model of the configuration table's request and response
pipeline. The model samples every bit of the request port through a delay
of its own, as the table's flops would. ``req_valid`` and ``req_write`` are
sampled three times, for the write gates, the read stage and the event
register of the table, which gives 57 sampled bits. The delays are given in
the following table.

=========================== ===============================================
Flops                       Delay
=========================== ===============================================
Reset leaves, late group    S, 0.3 or 0.05 ns
Reset leaves, other group   0
Flop bits                   W x p for every bit of ``ring_node`` and
                            ``async_fifo`` and every sampled bit at the
                            table, where p in [0, 1) follows the
                            golden-ratio sequence over the bits, or
                            W x (1 - p) in the reverse order
Synchronizer bits           W / 2 x p, plus 0, W / 4 and W / 2 for pointer
                            bits 0, 1 and 2, mirrored in the reverse order
=========================== ===============================================

W is 0.2 ns. The groups on each FIFO reset net are given in the following
table.

=========== ================= ================================= =================================
Pin         Net               Group A                           Group B
=========== ================= ================================= =================================
ring_rst_n  fifo_core_rst_n   Request FIFO read pointer,        Request FIFO write pointer
                              response FIFO write pointer,      synchronizers, response FIFO read
                              request leaf                      pointer synchronizers
core_rst_n  fifo_ring_rst_n   ``stage_valid_q``, response FIFO  Response FIFO write pointer
                              read pointer, request FIFO write  synchronizers, request FIFO read
                              pointer                           pointer synchronizers
=========== ================= ================================= =================================

7.2 Trials
----------

A trial starts with both clocks stopped and both resets low. The clocks
start at a fixed phase (first core edge after 2 ns, first ring edge
after 7.3 ns), the resets rise after 120 ns, and calls 0 to 3 are written
and read, so that every FIFO entry holds a known word. The traffic of the
case follows, one pin is asserted alone for 120 ns at the swept time, and
the packets sent after its release must be served. A first trial without
the reset gives the reference edge, and every trial must repeat its first
response up to the assertion. The cases are given in the following table.

================= ============ ===================================== ==========================================
Case              Pin          Traffic at the assertion              Sweep of the assertion
================= ============ ===================================== ==========================================
``ring_drained``  ring_rst_n   Writes to calls 10 to 14 applied, the 572 steps of 0.02 ns over the ``core_clk``
                               FIFO empty with both pointers at 5    period up to a core edge
``ring_response`` ring_rst_n   Three read responses held behind      As above
                               foreign packets
``ring_requests`` ring_rst_n   A write every three ring cycles       572 steps of 0.02 ns up to the core edge
                                                                     at which the table takes a write
``core_response`` core_rst_n   Three reads answered back to back on  3,200 steps of 0.025 ns, from 60 ns before
                               an idle ring                          to 20 ns after the edge that starts the
                                                                     first response
``core_requests`` core_rst_n   Writes alternating with foreign       1,600 steps of 0.025 ns over the
                               packets                               ``ring_clk`` period up to the edge that
                                                                     pushes a write
================= ============ ===================================== ==========================================

Each case is run eight times: S at 0.3 and 0.05 ns, group A or group B
late, and both orders of the sampling delays. The 40 runs hold 52,128
trials.

7.3 Checks
----------

The checks are given in the following table. The drop rules of
section 2.2 apply to packets sent during and after a reset.

=============================== ================================================
Check                           Rule
=============================== ================================================
Request taken by the table      The call and, for a write, the word of a packet
                                that was sent and not yet applied, with
                                ``req_high`` and ``req_low`` selecting the call.
                                Packets apply in ring order and at most once.
FIFO empty at a ring reset      In ``ring_drained``, no request from the
                                assertion until the data word of the first
                                packet after the release
Packets in the FIFO             No packet whose data word came before an
                                assertion is taken by the request register
                                later than S + W after it
Words on ``ring_out``           A forwarded word in its slot, or a header
                                ``{4'h0, 2'b10, 2'b00, call}`` of a pending read
                                followed in the next slot by its data word.
                                A header alone only where a ring reset cuts it.
Responses                       A response queued before an assertion starts
                                no later than the first ring edge after the
                                assertion plus S + W, and every response that
                                no reset drops is sent
Table flops                     At a core edge with ``core_rst_sync_n`` high,
                                the write gates, read stage and event register
                                see the same request (none, read or write)
Unknowns                        No X on ``ring_out_valid`` at a ring edge or on
                                ``req_valid`` at a core edge
=============================== ================================================

7.4 Results
-----------

The failing trials of the eight runs of each case are given in the
following table. Both columns come from the runs of 2026-12-28, one on the
RTL of release 1.2 (``ring_node.v`` MD5 ``4c4a611568a14875a102f9435c7714a5``)
and one on the RTL with ``ring_node.v`` MD5
``de479121933fd00b187626118b45be8e``, whose other four units are as in
release 1.2. The runs took 142 s and 152 s on four jobs.

================= =================== ================ ================
Case              Trials              Release 1.2      Later RTL
================= =================== ================ ================
``ring_drained``  4,576               70               0
``ring_response`` 4,576               35               0
``ring_requests`` 4,576               70               0
``core_response`` 25,600              24               0
``core_requests`` 12,800              0                0
================= =================== ================ ================

On release 1.2 the ring reset lets the request register take the FIFO's
head entry as the pointers clear, for assertions 0.10 to 0.40 ns before a
core edge. In ``ring_drained`` the table then takes "write call 11, word
0x0b1" again. The core reset tears the response that starts at the swept
edge: a header with call bits lost (``081a`` for call 30), a header whose
opcode is lost, or a data word mixed from the next response (``01c7`` for
``03c5``). ``ring_response`` fails only with group B late.

On the later RTL every case passes. A copy of it in which ``req_valid_q`` is
cleared by ``fifo_core_rst_n`` in place of ``core_rst_sync_n`` fails
``ring_requests`` in 58 trials, for assertions 0.02 to 0.48 ns before the
edge at which the table takes a write. Every one of them is found by the
table flop check alone, since the same copy passes every case without it.

7.5 Not covered
---------------

* Metastability. Every flop takes the old or the new value, never X, and no
  synchronizer resolves late.
* Orders beyond the two sampling orders. The delays are fixed within a run,
  and each reset net is skewed as two groups, not leaf by leaf.
* Table flops on the other request bits. ``req_call``, ``req_high``,
  ``req_low`` and ``req_data`` are sampled once each, and each of the three
  flops on ``req_valid`` and ``req_write`` stands for a group with one delay.
* Skew between the ``core_rst_sync_n`` leaves of ``ring_node`` and of the
  table, which clear at the same instant.
* Skew at release, which is delayed like assertion but not swept against
  the clock edges, and skew among the flops of ``reset_sync``.
* One traffic pattern per case at one phase of the clocks. The phase of the
  other clock moves only with the sweep.
