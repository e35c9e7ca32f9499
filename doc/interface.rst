.. ============================================================================
.. interface.rst : ports, transfers and ordering of the equalizer bank
.. ============================================================================

==============================================
Fougeres-EQ equalizer bank: interface
==============================================

1. Ports
========

The ports of ``eq_bank`` are given in the following table, in pin order
within each group. Every transfer is sampled on the rising edge of the
clock named.

===================== ===== ======= ========== ===========================
Port                  Dir   Width   Clock      Edge
===================== ===== ======= ========== ===========================
sample_valid          in    1       core_clk   south, sample bus
sample_ready          out   1       core_clk   south, sample bus
sample_call           in    8       core_clk   south, sample bus
sample_i              in    12      core_clk   south, sample bus
sample_q              in    12      core_clk   south, sample bus
timing_valid          out   1       core_clk   south, timing-step bus
timing_call           out   8       core_clk   south, timing-step bus
timing_step           out   16      core_clk   south, timing-step bus
symbol_valid          out   1       core_clk   south, symbol bus
symbol_ready          in    1       core_clk   south, symbol bus
symbol_call           out   8       core_clk   south, symbol bus
symbol_i              out   16      core_clk   south, symbol bus
symbol_q              out   16      core_clk   south, symbol bus
ring_in_valid         in    1       ring_clk   west
ring_in_data          in    16      ring_clk   west
core_clk              in    1       clock      west
ring_clk              in    1       clock      west
core_rst_n            in    1       async      west
ring_rst_n            in    1       async      west
scan_en               in    1       static     west
test_mode             in    1       static     west
scan_in               in    8       shift      west
scan_out              out   8       shift      west
ring_out_valid        out   1       ring_clk   east
ring_out_data         out   16      ring_clk   east
===================== ===== ======= ========== ===========================

In mode ``func`` ``scan_en`` and ``test_mode`` are held at 0 and
``scan_out`` carries no function.

2. Sample bus
=============

A sample transfers on an edge where ``sample_valid`` and ``sample_ready``
are both high. ``sample_ready`` is registered and can fall in any cycle. A
source must hold ``sample_valid`` and its data until the transfer. The bus is
in order: samples are taken in the order transferred.

A sample for a call index of 240 or above, for a disabled call, or for a
call whose initialization pass has not written its state, is accepted and
dropped. The call's state is the one at the edge at which the sample
transfers, also for a sample that waits inside the block before it can be
written. Otherwise it is the next sample of the call, phases 0, 1 and 2 in
turn. The third completes a symbol, which fills one staging half. Halves are
used alternately, starting with half 0 after initialization.

``sample_ready`` falls only while a sample that cannot yet be written is held
inside the block. A sample waits in two cases:

* A sample that starts a symbol waits while both staging halves of its call
  hold complete symbols that no pass has read. A symbol's staging half is
  free again once its pass has read it, about two cycles after launch.
* A sample waits while its lane holds two staging writes, each of which goes
  out only in a cycle in which its own tap bank is free.

With one or two lanes no tap bank is busy for more than two cycles in a row,
so the second case holds ``sample_ready`` low for at most 2 consecutive
cycles. With three lanes a staging write can wait up to 44 cycles for its
bank while its lane streams taps (specification, section 6.1), and
``sample_ready`` can then stay low for up to 44 consecutive cycles. At three
lanes this bank wait is therefore a second case of a long stall, and it can
recur in every pass period while the passes of one lane follow each other.

3. Symbol bus
=============

A soft symbol transfers on an edge where ``symbol_valid`` and
``symbol_ready`` are both high. ``symbol_valid``, ``symbol_call``,
``symbol_i`` and ``symbol_q`` come from registers and hold until the
transfer. ``symbol_ready`` can change in any cycle, and no symbol is sent
twice or lost.

Symbols leave in the order in which their passes were launched. The symbols
of one call leave in symbol order. The order between calls is free and
follows the scheduler.

A symbol pass is launched only with a free entry in the eight-entry symbol
queue. While ``symbol_ready`` is low the queue fills, launches stop, staging
halves fill, and finally the sample bus stalls. No symbol is lost, and the
taps advance only for symbols that will be delivered.

4. Timing-step bus
==================

``timing_valid`` is high for one cycle for each symbol, with
``timing_call`` and ``timing_step`` valid in the same cycle. The bus has no
ready. A symbol's timing step appears after its soft symbol has entered the
symbol queue, whether or not the decoder has taken it, so timing steps keep
coming while ``symbol_ready`` is low, until the launches stop. Timing steps
leave in the order of their symbols, which is launch order.

5. Ring
=======

Packets, forwarding and responses are specified in the specification's
section on the ring. A write takes effect in the configuration table at the
fifth ``core_clk`` edge after the ``ring_clk`` edge that follows the one
taking its data word, or one ``core_clk`` edge later where the ring FIFO's
pointer synchronizer resolves late. With no earlier packet waiting in the
ring FIFO, this is at most one ``ring_clk`` cycle and six ``core_clk``
cycles (108.6 ns) after the ``ring_clk`` edge that takes the data word. A
later read of the same call returns the new word. ``ring_out_data`` has no
meaning while ``ring_out_valid`` is low.

A response carries the configuration word and, in bit 12, the call's
pending initialization. The bit is 1 from the enabling write until the
initialization pass has written its state words. A disabling write that
cancels an initialization that has not launched clears the bit at once, so
a read behind the write on the ring returns 0. A launched initialization
pass keeps the bit at 1 until it writes its state words, whether or not the
call is disabled meanwhile.

6. Where requests meet
======================

The outcome where two requests meet on one address or resource is given in
the following table.

================================== ==================================================
Case                               Outcome
================================== ==================================================
Sample for a half while the other  Written through the bit mask, the other half is
half waits for its pass            kept; the pass reads only its own half
Third symbol while both halves     The sample waits inside the block and
wait                               ``sample_ready`` falls until a pass reads a half
Staging write and tap stream on    The staging write takes the lane's free bank;
one lane                           with two banks a lane, it waits for a free cycle
Next pass of a call before its     Held by the error interlock until the state write
state write                        enters the write buffer
Enable while a pass is in flight   Initialization waits on the interlock, then runs;
                                   the old pass's symbol and timing step are
                                   delivered first
Disable while a pass is in flight  The pass completes and delivers; no new pass
Disable, then enable, while the    The old state write enters the buffer first and the
old state write is buffered        initialization's state write after it, so the new
                                   state is the one kept
Configuration write while the      The pass uses the word read at its launch; the
call's pass is in flight           new word applies from the next launch
Two lanes ready in one cycle       One launch per cycle; the lane that launched less
                                   recently goes first
State read and buffered write      The read takes the port; the write waits; a read
in one cycle                       of a buffered call returns the newest buffered
                                   entry
Two ring packets for one call      Applied in ring order
Ring read and write of one call    Applied in ring order; the read returns the word
                                   as written by the packets before it
Ring packet for the block during   Dropped whole, together with packets in the FIFO
either reset
Read response when the ring is     Waits for two consecutive idle output slots
busy
================================== ==================================================

7. Figures
==========

The testbench's workload run prints three figures, defined as follows.

* ``lane_cycles_per_symbol``: the mean number of cycles between consecutive
  symbols of one lane while that lane is never idle, over a burst.
* ``burst_cycles``: cycles from the first sample of a burst in which every
  enabled call (240) delivers one symbol until the last of those symbols
  transfers, with ``symbol_ready`` high.
* ``symbol_latency_cycles``: the largest number of cycles from the edge at
  which a symbol's third sample transfers to the first edge at which
  ``symbol_valid`` is high for that symbol, for symbols sent with the block
  otherwise idle.
