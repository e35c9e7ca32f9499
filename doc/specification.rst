.. ============================================================================
.. specification.rst : Fougeres-EQ equalizer bank specification
.. ============================================================================

==========================================
Fougeres-EQ equalizer bank: specification
==========================================

1. Design
=========

``eq_bank`` is the 240-call fractionally spaced adaptive equalizer bank of
the concentrator modem. It is hardened flat on IHP SG13G2 at 87.5 MHz with
eight single-port SRAM macros. Samples arrive at three per symbol (T/3) for
each call. When the third sample of a call's symbol has been written, one
MAC lane streams the call's 48 taps from its tap memory, forms the filter sum
and updates every tap by LMS in the same pass. The shared loop unit derotates
the sum by the call's carrier phase and hands the soft symbol to the symbol
queue. It then decides the nearest QAM point, forms the error and advances
the call's carrier and timing loops. The soft symbol goes to the trellis
decoder and the timing step goes back to the resampler.

The lane count ``LANES`` (1, 2 or 3) is a parameter of ``eq_bank``. Calls are
spread over lanes by ``lane = call mod LANES`` and ``slot = call div LANES``.
The RTL works at every lane count. The block is built with ``LANES = 1``, the
count whose first synthesis came nearest the 32,000-cell estimate, and the
figures in this document are for one lane unless stated.

1.1 Units
---------

The units and their clocks are listed in the following table.

============== ======= =========================================================
Unit           Clock   Function
============== ======= =========================================================
sample_in      core    Sample port, skid buffer, sample phase count, staging writes
call_scheduler core    Ready sets, rotating priority, interlock, queue reservation
mac_lane       core    Tap addresses, read registers, filter MAC, LMS, write-back
loop_unit      core    Derotation, slicer, error, loops, state, timing-step port
symbol_out     core    Symbol queue and symbol port
config_table   core    240 configuration words, enable events, read port
ring_node      ring    Packet decode, forwarding, response insertion
async_fifo     both    Whole-packet FIFO between the ring and core domains
tap_ram        core    Wrapper of RM_IHPSG13_1P_2048x64_c2_bm_bist
state_ram      core    Wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
sine_table     core    Quarter-wave sine table (generated)
clock_gate     both    Wrapper of sg13g2_slgcp_1
sync_bit       both    Two-flop synchronizer
reset_sync     both    Reset synchronizer with test bypass
============== ======= =========================================================

The macro wrappers tie the BIST inputs inactive and ``A_DLY`` high.

1.2 Size
--------

The planned size at one lane is 55,978 logic cells at the synthesis of the
frozen RTL (release run 6), and 57,226 after the split of the per-call
lookups (commit 652b341). The requirements estimate about 32,000 cells;
the locked limits allow twice that, and synthesis stays within it. The
share of each unit, from a generic mapping of the first full RTL recorded
in the sizing run record, is given in the following table.

===================== =========== ===============================================
Unit                  Cells       Main content
===================== =========== ===============================================
call_scheduler        14,188      per-call phase, half, waiting and interlock
                                  state for 240 calls, ready search, priority
mac_lane              13,427      two complex multipliers, accumulators, tap
                                  addressing and slices
loop_unit             11,226      derotation, slicer, two loops, state access
config_table          7,700       240 words of 12 bits with their read ports
sample_in             1,409       port, skid buffer, staging requests
symbol_out            829         eight-entry symbol queue
ring_node, FIFOs      about 500   packet decode and clock crossing
===================== =========== ===============================================

The block without its lane is about 46,000 cells, because every per-call
value lives in flops: the scheduler and the configuration table alone hold
5,963 flops in release run 10 (2,689 and 3,274), each a scan flop with its
reset and load logic. No lane count therefore comes near the estimate, and one lane is
the nearest.

2. Number formats
=================

All values are two's complement unless marked unsigned. ``Qm.f`` has ``m``
integer bits including the sign and ``f`` fraction bits. Complex values are
carried as a real and an imaginary part of the same format.

2.1 Formats
-----------

The formats of the datapath are given in the following table.

===================== ======= ======== =====================================
Quantity              Width   Format   Notes
===================== ======= ======== =====================================
Input sample          12      Q1.11    Port ``sample_i``, ``sample_q``
Coefficient           20      Q2.18    Tap word
Filter product        33      Q4.29    Exact, no rounding
Accumulator           36      Q7.29    Saturating, tap order 0 to 47
Filter output y       16      Q2.13    From the accumulator
Sine and cosine       16      Q2.14    Range -1.0 to +1.0 exactly
Soft symbol z         16      Q2.13    Port ``symbol_i``, ``symbol_q``
Decision              16      Q2.13    Odd multiple of the grid step
Decision, stored      8       integer  Decision divided by 256
Error e               16      Q2.13    Decision minus soft symbol
Derotated error       12      Q2.9     Timing detector history
LMS error             12      Q2.9     Error rerotated into the filter frame
LMS product           25      Q4.20    Exact
Carrier phase         16      unsigned One turn is 65,536
Carrier frequency     16      signed   Phase units per symbol
Timing phase          16      unsigned One sample period is 65,536
Timing frequency      16      signed   Timing units per symbol
Timing step           16      signed   Port ``timing_step``
===================== ======= ======== =====================================

2.2 Rounding and saturation
---------------------------

Every narrowing rounds to nearest with ties away from zero, and then
saturates. For a shift right by ``n >= 1`` bits the rounded value is

``rnd(v, n) = (v + 2^(n-1) - (1 if v < 0 else 0)) >> n``

with an arithmetic shift. ``rnd(v, 0)`` is ``v``. ``sat(v, w)`` clips ``v``
to the range of a ``w``-bit signed value. ``rs(v, n, w)`` is
``sat(rnd(v, n), w)``. Additions that keep their width saturate
(``sat(a + b, w)``). Phases add modulo 2^16 and never saturate.

3. Algorithm
============

Each symbol ``n`` of a call has three samples ``s0``, ``s1`` and ``s2`` in
arrival order. The pass for symbol ``n`` uses the call's taps ``k = 0 .. 47``
with coefficient ``c(k)`` and the delay-line sample ``x_old(k)`` stored with
it, the LMS error ``e_lms`` of symbol ``n - 1`` and the call's loop state.

3.1 Filter and LMS update
-------------------------

The new delay line is

* ``x_new(0) = s2``, ``x_new(1) = s1``, ``x_new(2) = s0``
* ``x_new(k) = x_old(k - 3)`` for ``k = 3 .. 47``

The filter sum uses the stored coefficients and the new delay line.
With ``p(k) = c(k) * x_new(k)`` (complex, exact), the accumulators start at
zero and for ``k = 0 .. 47`` in order

* ``acc_i = sat(acc_i + re p(k), 36)``
* ``acc_q = sat(acc_q + im p(k), 36)``

and the filter output is ``y = rs(acc, 16, 16)`` for each part.

The LMS update uses the old delay line. With ``m`` the configured step
exponent (step ``2^-(m+3)``) and ``u = e_lms * conj(x_old(k))``:

* ``re u = re e_lms * re x_old(k) + im e_lms * im x_old(k)``
* ``im u = im e_lms * re x_old(k) - re e_lms * im x_old(k)``
* ``c_new(k) = sat(c(k) + rnd(u, m + 5), 20)`` for each part

The write-back stores ``c_new(k)`` and ``x_new(k)`` in tap ``k``. This is
delayed LMS: the error of symbol ``n - 1`` corrects the coefficients that
produced it, one symbol late.

3.2 Derotation and soft symbol
------------------------------

The carrier phase ``phi`` (state word 0) selects the table index
``j = phi[15:8]``. The table holds ``T(i) = round(16384 * sin(2 pi i / 256))``
for ``i = 0 .. 64``, rounded half away from zero. With ``q = j[7:6]`` and
``r = j[5:0]``:

========= ============== ==============
``q``     sin(j)         cos(j)
========= ============== ==============
0         ``T(r)``       ``T(64 - r)``
1         ``T(64 - r)``  ``-T(r)``
2         ``-T(r)``      ``-T(64 - r)``
3         ``-T(64 - r)`` ``T(r)``
========= ============== ==============

The soft symbol is ``z = y * exp(-j phi)``:

* ``z_i = rs(y_i * cos + y_q * sin, 14, 16)``
* ``z_q = rs(y_q * cos - y_i * sin, 14, 16)``

The soft symbol leaves on ``symbol_i`` and ``symbol_q``.

3.3 Decision and error
----------------------

The constellation has ``L`` levels per axis (L = 2, 4, 8, 16 for 4, 16, 64
and 256 points) with grid step ``g = 2^(12 - log2 L)`` (2048, 1024, 512,
256). On each axis the decision index is
``i = clip(z >> (log2 g + 1), -L/2, L/2 - 1)`` (arithmetic shift, which
rounds down) and the decision is ``d = (2 i + 1) * g``. The stored decision
is ``D = d / 256``. The error and its two narrow forms are

* ``e = sat(d - z, 16)`` for each part
* ``e_tim = rs(e, 4, 12)`` for each part (derotated error)
* ``re e_lms = rs(re e * cos - im e * sin, 18, 12)``
* ``im e_lms = rs(re e * sin + im e * cos, 18, 12)``

using the same ``phi`` as the derotation.

3.4 Carrier loop
----------------

The phase detector is ``P = im z * re D - re z * im D`` (22 bits). With
``gc`` the configured carrier gain exponent:

* ``freq' = sat(freq + rs(P, 2 gc + 8, 16), 16)``
* ``phi' = (phi + freq' + rs(P, gc + 3, 16)) mod 2^16``

3.5 Timing loop
---------------

The detector uses the previous decision ``D1`` and previous derotated error
``e1`` from state word 1:
``T = re D * re e1 + im D * im e1 - re D1 * re e_tim - im D1 * im e_tim``
(22 bits). With ``gt`` the configured timing gain exponent:

* ``tfreq' = sat(tfreq + rs(T, 2 gt + 6, 16), 16)``
* ``step = sat(tfreq' + rs(T, gt + 2, 16), 16)``
* ``tphase' = (tphase + step) mod 2^16``

``step`` leaves on ``timing_step``. The resampler adds it to its
interpolation phase, in units of 2^-16 of a sample period.

3.6 New state
-------------

State word 0 becomes ``phi'``, ``freq'``, ``tphase'`` and ``tfreq'``. State
word 1 becomes ``e_lms``, ``e_tim`` and ``D``.

3.7 Initial values
------------------

Enabling a call runs an initialization pass. It writes every tap word with
zero samples and zero coefficients, except tap 24, whose real coefficient is
1.0 (262,144). Both state words are written as zero. Tap 24 holds the third
sample of the symbol eight symbols back, so the equalizer has a delay of
eight symbols. The grid of section 3.3 is the input's nominal scale, so the
centre tap's unity gain matches the slicer from the first symbol for every
constellation size.

4. Configuration
================

4.1 Configuration word
----------------------

Each call has a 12-bit configuration word in the configuration table. Its
fields are given in the following table. Ring packets carry it in a 16-bit
word whose bits 15 to 12 are zero.

====== ============ ===================================================
Bits   Field        Meaning
====== ============ ===================================================
0      enable       1: the call runs
2:1    size         0: 4 points, 1: 16, 2: 64, 3: 256
5:3    step         LMS step exponent ``m``, step 2^-(m+3)
8:6    carrier      Carrier loop gain exponent ``gc``
11:9   timing       Timing loop gain exponent ``gt``
====== ============ ===================================================

A pass uses the configuration word as it stands when the pass is launched.
A write that changes only the size or the gains therefore takes effect from
the call's next pass launch.

4.2 Enable and disable
----------------------

A write that sets enable on a disabled call requests an initialization pass.
Until the initialization pass has written its state words, every sample of
the call is accepted and dropped. The next sample after that is phase 0 of
the call's first symbol, written to staging half 0.

A write that clears enable stops new passes of the call and drops its
samples from the next cycle. Its sample phase, staging parity and waiting
symbols are cleared. A pass of the call already launched completes, and its
symbol and timing step are delivered. A pending initialization pass that has
not launched is cancelled.

No pass is launched with a word whose enable bit is 0. A write with enable 0
holds back every launch in the cycle in which the table takes it, and a
write that disables a call holds them back in the three cycles after that
as well.

Enabling the call again requests a new initialization pass. It waits on the
error interlock, so it launches only after the state write of any pass still
in flight.

5. Memories
===========

5.1 Tap word and staging word
-----------------------------

A tap word holds one tap. A staging word holds two samples of one phase, one
for even symbols (half 0) and one for odd symbols (half 1). With three lanes,
two of a slot's staging words instead each hold phases 0 and 2 of one half
(phase 0 in bits 23:0, phase 2 in bits 47:24), and the third holds phase 1
of both halves, so that a pass reads its three samples from its two banks
in one cycle. Bit 0 is at the west of every macro. The layouts are given in
the following table.

======== ============================= ==================================
Bits     Tap word                      Staging word
======== ============================= ==================================
19:0     coefficient, real             half 0 sample real (11:0),
                                       half 0 sample imaginary (23:12)
39:20    coefficient, imaginary        half 1 sample real (35:24),
                                       half 1 sample imaginary (47:36)
51:40    sample, real                  unused (47:40 of half 1 above)
63:52    sample, imaginary             unused (63:48)
======== ============================= ==================================

A staging write sets only its own 24 bits through the bit mask (bits 23:0
or 47:24). Bits 63:48 of a staging word are never written and are ignored.

5.2 Tap maps
------------

Each lane owns ``6 / LANES`` tap banks. Lane ``l`` owns macros
``l * (6 / LANES)`` onwards. For a call in slot ``s`` the words are placed
as in the following table, where ``b`` is the bank within the lane.

======= ================================ ===================================
LANES   Tap k                            Staging word p (p = 0, 1, 2)
======= ================================ ===================================
1       b = k mod 6,                     even calls: b = p, odd: b = p + 3,
        address 8 s + k div 6            address 1920 + s div 2
2       b = k mod 3,                     b = p, address 17 s + 16
        address 17 s + k div 3
3       b = k mod 2,                     p = 0 and 2 of half h at
        address B(b, s) + k div 2        b = s mod 2, offset 24 + h;
                                         p = 1 at the other bank, offset 24
======= ================================ ===================================

With three lanes ``B(0, s) = 25 s + ceil(s / 2)`` and
``B(1, s) = 25 s + floor(s / 2)``, so that even slots have 26 words in bank
0 and odd slots 26 in bank 1. Every map uses addresses 0 to 2039 of 2047.

5.3 State words
---------------

State macro 0 holds state word 0 and state macro 1 holds state word 1, each
at address ``call``. Both macros are always accessed together as one
128-bit entry. The layouts are given in the following table.

======== ============================= ==================================
Bits     State word 0                  State word 1
======== ============================= ==================================
15:0     carrier phase ``phi``         LMS error, real (11:0),
                                       LMS error, imaginary (23:12)
31:16    carrier frequency ``freq``    derotated error, real (35:24)
47:32    timing phase ``tphase``       derotated error, imaginary (47:36)
63:48    timing frequency ``tfreq``    decision D, real (55:48),
                                       decision D, imaginary (63:56)
======== ============================= ==================================

SRAM contents are undefined at power-up and are not changed by either reset.

6. Pass and schedule
====================

6.1 Pass
--------

A pass reads the call's three staging samples (its parity half) in its launch
cycle, then taps 0 to 47 in order, one a cycle. The write-back of tap ``k`` follows its read by
``d`` cycles. An initialization pass has the same schedule, with the
initial words of section 3.7 written in place of the computed ones.

=================== ====== ====== ======
Item                L = 1  L = 2  L = 3
=================== ====== ====== ======
Write delay ``d``   4      4      5
Pass period         53     53     54
=================== ====== ====== ======

``d`` is not a multiple of the bank count per lane where that matters. With
six banks four banks are free in every cycle of the tap stream, and with
three banks (``d = 4``) every cycle has one read bank, one write bank and one
free bank. A staging write goes to the bank of its own word. With six or
three banks, staging reads included, no bank is busy for more than two
cycles in a row. With two banks (``d = 5``, odd) the read and the write are
always on different banks. Both banks are then busy in the 43 cycles in
which the reads and write-backs of a pass overlap, and each bank also in the
cycle next to that stretch. A staging write can therefore wait up to 44
cycles for its bank.

A lane launches its next pass no earlier than one pass period after the
last, so that the first staging read never meets the last write-back. The
period limit is 59 cycles. The first symbol of a 240-call burst leaves about
64 cycles after the burst's last sample of the first call, and
64 + 119 x 59 = 7,085 cycles fits the 7,200-cycle burst target at two lanes.
At three lanes, with 80 calls a lane, the burst takes about
64 + 79 x 54 = 4,330 cycles, and the same 7,200-cycle target applies. At one
lane the burst takes about 64 + 239 x 53 = 12,731 cycles and spills into a
second frame.

6.2 Scheduling
--------------

A call is ready on its lane when it has at least one complete symbol in
staging, or an initialization request, and no pass of it is in flight
(error interlock). Each lane serves its ready calls in rotating priority by
slot, starting after the slot it served last. At most one pass is launched
in each cycle over all lanes. A symbol pass is launched only with a free
entry of the symbol queue, which it reserves. The entry is freed when the
decoder takes the symbol. An initialization pass reserves no entry.

6.3 Error interlock
-------------------

A call's pass sets its interlock at launch. The interlock clears when the
pass's state write enters the state write buffer (section 6.4). An
initialization pass sends its state words through the same buffer, so the
new state is always written after the last state of the call's previous
life.

6.4 State access
----------------

The two state macros have one port between them, and one arbiter. In each
cycle the port does either the state read of a launching pass or one write
from the two-entry write buffer. A read goes first. The loop unit and
initialization passes put writes into the buffer in order. A read of a call
returns the newest buffered entry of that call where there is one, else the
macro contents. The loop unit holds its result while the buffer is full.

6.5 Latency
-----------

The latency budget counts cycles from the clock edge at which a symbol's
third sample is transferred to the first edge at which ``symbol_valid`` is
high for that symbol, without contention. It is at most 64 cycles at every
lane count, since every lane count reads a pass's staging samples in its
launch cycle. The plan is given in the following table. The exact figure is measured by the
testbench.

==================================== ========
Step                                 Cycles
==================================== ========
Port register, decision, staging     4
Ready search and launch              3
Staging and tap reads                49
Last product to last accumulate      4
Narrowing, derotation, queue, port   3
Total                                63
==================================== ========

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are given in the following table.

========== ========== ============= ================== =======
Clock      Port       Period        Uncertainty        Mode
                                    (setup, hold)
========== ========== ============= ================== =======
core_clk   core_clk   11.428 ns     0.34 ns, 0.05 ns   func
ring_clk   ring_clk   40 ns         1.0 ns, 0.05 ns    func
both       both       50 ns         1.0 ns, 0.05 ns    shift
========== ========== ============= ================== =======

The two clocks are asynchronous. Sign-off is at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold also at the fast corner
(1.32 V, -40 C).

7.2 Modes
---------

Mode ``func`` has ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` has
both at 1 and both clock ports at 20 MHz. ``test_mode`` bypasses the reset
synchronizers. Every clock gate takes ``scan_en`` on its test input. Scan is
full, with muxed-D scan flops in eight chains. Chains 0 to 6 hold
``core_clk`` flops and chain 7 holds ``ring_clk`` flops. No chain mixes
clocks or ends on the first stage of a synchronizer.

7.3 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through ``reset_sync`` in its domain. Either reset also clears
both sides of the ring FIFO and of the response FIFO, so that no stale entry
can be replayed. The effects are given in the following table.

=========================== ================================ ================================
Item                        core_rst_n alone                 ring_rst_n alone
=========================== ================================ ================================
Configuration table         Cleared: every call disabled     Kept
Per-call state, lanes, loop Cleared                          Kept, passes go on
Symbol and timing ports     Idle, ``symbol_valid`` low       Go on
Sample port                 ``sample_ready`` low             Goes on
Ring forwarding             Goes on                          Cleared, ``ring_out_valid`` low
Packets for the block       Dropped, also those in the FIFO  Dropped, also those in the FIFO
Read response on the ring   Completes once started           Dropped
SRAM contents               Kept (undefined)                 Kept
=========================== ================================ ================================

Each reset must be held low for at least 120 ns (three ``ring_clk``
periods, over ten ``core_clk`` periods). Each domain leaves reset on the
second rising edge of its own clock after the reset pin rises.

A reset net reaches its registers at slightly different times, and the
FIFO clear from the other domain's pin can land anywhere in the running
domain's clock cycle. A running domain therefore samples FIFO state only in
registers that the same FIFO reset clears: the pop register on the core side
and the response stage on the ring side. A value that one of them takes
while the clear spreads is cleared again long before the next edge, as long
as each FIFO reset net reaches all its registers well within one period of
their clock. Each of the two is sampled by one register alone, the request
register and the output valid register, which the other domain's pin does
not clear. A clear that lands on their edge can therefore keep or drop a
request or a response, but only whole.

The outcomes at the ports after release are as follows.

* ``sample_ready`` is low until the core has left reset and rises no
  earlier than the third ``core_clk`` edge after ``core_rst_n`` rises.
  Every call is then disabled, so samples are accepted and dropped.
* After ``ring_rst_n`` rises, the ring node takes a header only after an
  idle word sampled at the third ``ring_clk`` edge after release or later. A
  packet that starts at one of the first three edges is dropped whole, with
  every packet that follows it without an idle cycle between.
* After ``core_rst_n`` rises, a packet for the block whose data word is
  taken by the ring input register at the first ``ring_clk`` edge after
  release or earlier is dropped whole. Packets whose data word is taken from
  the second edge on are served.
* A read response counts as started once its header has left on
  ``ring_out``. A response still waiting in the node is dropped by either
  reset. A core reset asserted at the edge that would start a response
  either lets the whole response leave or drops it whole.

8. Ring
=======

8.1 Packets
-----------

A packet is two 16-bit words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high on both: a header and a data word. A valid word that
follows an idle cycle or a complete packet is a header. A header followed by
an idle cycle is a broken packet. The header fields are given in the
following table.

======= ============ =============================================
Bits    Field        Meaning
======= ============ =============================================
15:12   address      Destination on the ring
11:10   opcode       0: write, 1: read, 2: read response, 3: none
9:8     reserved     0
7:0     call         Call index
======= ============ =============================================

The data word of a write holds the configuration word in bits 11:0. The data
word of a read is ignored. The block's ring address is 5 (parameter
``RING_ADDRESS``). A read response is addressed to 0, the ring master, with
opcode 2, the call index of the read, and the data word holding the
configuration word in bits 11:0 and the call's pending initialization in
bit 12.

8.2 Forwarding and responses
----------------------------

Every word of a packet that is not addressed to the block, broken packets
included, is forwarded to ``ring_out`` three ``ring_clk`` cycles after it
is presented on ``ring_in``. The third cycle lets the node see the next
input word before it decides to fill two idle slots with a response. A packet addressed to the block is removed from the ring, and its
slots leave idle. A write to a call of 240 or above, or a packet with opcode
2 or 3, is dropped. A read of a call of 240 or above is answered with zero
data.

A packet addressed to the block enters a four-entry FIFO of whole packets
into the core domain. The core drains one entry each cycle of ``core_clk``,
so the FIFO cannot fill while reads can be answered. A read is answered by a
response packet that waits in a four-entry response FIFO into the ring
domain and is sent in the first two consecutive idle output slots. The
configuration table writes the response into that FIFO two ``core_clk``
cycles after it takes the read. The response header can leave from the sixth
``ring_clk`` edge after the edge that takes the read's data word, or from the
seventh where a pointer synchronizer resolves late. With the ring otherwise
idle it leaves at that edge, and it is presented on ``ring_out`` 7
``ring_clk`` cycles after the read's data word was presented on ``ring_in``.
Reads that are taken but not yet written count against the free entries.
While no entry is left for one more read, the core stops draining read
packets, and a packet that then arrives at a full ring FIFO is dropped.

9. Ports
========

The ports are given in ``doc/interface.rst`` with their timing and
transfer rules. Every output is driven from a register, and every input
except ``symbol_ready`` lands in a register with no logic before it.
``symbol_ready`` drives the load enable of the symbol output registers and
the queue pop through one gate.

9.1 Port budgets and electrical environment
-------------------------------------------

The budgets are given in the following table. The resampler abuts the block,
so its pins see a short net. The decoder sits across a routing channel, so
the symbol bus sees a longer net and a larger load.

=============== ============ ============= ============== ==========
Interface       Input delay  Output delay  Driver         Load
=============== ============ ============= ============== ==========
Sample bus      4.6 ns       4.6 ns        sg13g2_buf_2   5 fF
Timing-step bus                4.6 ns      sg13g2_buf_2   5 fF
Symbol bus      5.7 ns       5.7 ns        sg13g2_buf_4   20 fF
Ring in         18 ns                      sg13g2_buf_2   10 fF
Ring out                     18 ns         sg13g2_buf_2   10 fF
Scan ports      20 ns        20 ns         sg13g2_buf_2   10 fF
=============== ============ ============= ============== ==========

The budgets leave the following time inside the block at the slow corner,
after the setup uncertainty.

* Sample input: 11.428 - 4.6 - 0.34 = 6.49 ns from pin to register.
* Symbol output: 11.428 - 5.7 - 0.34 = 5.39 ns from clock to pin.
* ``symbol_ready``: 5.39 ns from pin to the load enables it drives.
* Ring ports: 40 - 18 - 1.0 = 21 ns.

10. Timing budgets
==================

The tap read is the binding path. The 2,048-word macro gives data about
9.1 ns after its clock at the slow corner, or about 9.5 ns with 5% OCV,
against 11.428 - 0.34 ns and the scan flop's setup. The read register takes
the macro pin with no logic between. The tap macros' clock pins are driven
about 0.8 ns ahead of the lane registers, which widens the read window and
covers most of the macro inputs' hold time at the slow corner. The control
and address inputs need at most 0.85 ns of setup, so the early clock still
leaves over 9 ns for them. The state macros read in about 5.2 ns.

The per-call registers of the scheduler and the configuration table spread
over 1 to 1.5 mm of the core, so a read over all 240 calls takes most of a
cycle by itself. Such a read is followed by a register or by a few gates
only, as follows.

* The configuration table reads the launch word and a ring read in two
  stages. A register for each group of 16 calls takes the group's word at
  the edge that ends the launch or request cycle, and the groups are ORed in
  the next cycle. A write in the following cycle is therefore not seen by
  the read. The lane takes the launch word in pass cycle 0 and uses it from
  cycle 1.
* Each call forms two decision bits next to its own registers. The first is
  set when a sample of the call is kept (the call is enabled and has no
  initialization pending), the second when it must wait (kept, at phase 0,
  with both staging halves waiting). The sample port ORs each bit over the
  selected call and adds only the enable event and the lane's request
  entries. For this the scheduler keeps its own copy of every call's enable
  bit. The copy follows the table one cycle late, in the cycle of the call's
  enable event, in which every sample of the call is dropped.
* The skid buffer and the staging request entries write every offered
  sample into a free entry and move their write side only for a sample that
  is pushed or taken, so that their clock gates are enabled from registers.
  The decision register loads by enable rather than through a clock gate,
  because its enable settles late in the cycle and a clock gate's enable is
  checked against the gate's early clock.

11. Floorplan
=============

11.1 Outline
------------

The outline is a 2:1 rectangle with its long edge south, sized for 52%
utilization (cells and macros over the core) at the first synthesis. The
macros take 6 x 784.48 x 626.7 + 2 x 784.48 x 118.78 = 3.136 mm2. With
about 0.75 mm2 of cells the core is about 3,866 x 1,933 um.

RTL freeze is declared on the RTL of commit c881b19, with ``LANES = 1``.
Its synthesis (55,886 logic cells, 897,576 um2 without ABC's buffers) gave
the outline given in the following table, at 52.00 % utilization.

=============== ==========================
Quantity        Value
=============== ==========================
Core            3,938.88 x 1,969.38 um
Die             3,959.04 x 1,992.06 um
Core origin     (10.08, 11.34) um in the die
=============== ==========================

From the freeze on, a change to the RTL needs a reason from a report, a
review or a failing test, named in its commit.

11.2 Macros
-----------

The macros are placed flush with the core edges, in core coordinates, with
the slivers left at the edges blocked. Orientation R0 puts a tap macro's
pins on its south edge and MX on its north edge, so every bus keeps bit 0 at
the west. ``W`` and ``H`` are the core's width and height.

The tap macros are numbered by their global bank index
``lane * (6 / LANES) + bank``, so the table holds at every lane count. With
one lane the indices are the lane's banks 0 to 5.

============== ============ ============ ==============================
Macro          Global bank  Orientation  Lower-left (um)
============== ============ ============ ==============================
tap macro      0            R0           (0, H - 626.7)
tap macro      1            R0           (824, H - 626.7)
tap macro      4            R0           (W - 1608.5, H - 626.7)
tap macro      3            R0           (W - 784.5, H - 626.7)
tap macro      2            MX           (0, 0)
tap macro      5            MX           (W - 784.5, 0)
state macro    0 and 1      MX           side by side, centred, 18.9 um up
============== ============ ============ ==============================

Every tap macro pin faces the central channel. With one lane the read
registers of each bank sit at that bank's pin edge and the lane's
multipliers and accumulators in the middle of the channel, between the west
banks 0 to 2 and the east banks 3 to 5. With two lanes lane 0 takes the
west and lane 1 the east. The loop unit
sits in the middle above the state macros. The scheduler and the
configuration table take the north gap between the macro pairs and the
centre of the channel below it, in a region of about 0.45 mm2. The sample
and symbol stages sit above the state macros near the south pins. The state
macros stand on a pin escape channel of five rows (18.9 um) that holds no
rows and no cells. The nets of the south pins under them run along it on
Metal3 to the macros' ends or the gap between them, because the state
macros block every vertical routing layer. The ring node sits at the west
edge.

11.3 Pins
---------

The south edge carries the wide buses, bits ascending west to east, in the
order sample bus, timing-step bus, symbol bus. Within each bus the order is
the port order of ``doc/interface.rst``. No pin faces a macro on the core
edge. The 68 pins under the state macros and the one under their gap are
kept reachable by the pin escape channel (section 11.2). The west
edge holds ring in, the clocks, the resets and the scan ports. The east edge
holds ring out.

11.4 Slices
-----------

The lanes' registers that meet a macro data pin are placed in bit slices
before global placement: the tap read registers, the write-data registers,
the multiplier and accumulator pipelines and the coefficient write-back. A
slice register lies under its macro pin's column where the column is free,
in bit order with bit 0 at the west. A scan flop (about 17 um wide) does not
fit the 11.24 um bit pitch of the macro pins, so each 64-bit register takes
two rows at its bank's pin edge. A slice register must stay within two rows
of its planned row, in bit order, and repair must move none.

12. Power grid and clock tree
=============================

Metal1 rails carry the cells. Metal5 straps run east to west, over each macro
to join its Metal4 supply pins, and TopMetal1 straps run north to south
across the whole block and carry the block's supply pins. TopMetal2 is left
to the chip. Static IR drop is held within 3% per rail, and the grid within
the technology LEF's DC current limits. Signal routing uses Metal1 to Metal5.

12.1 Clock tree of release 1.0.1
--------------------------------

This is the tree that commit 420b256 builds; from release 1.1 section 12.2
replaces it. ``core_clk`` enters at the middle of the west edge. The tree is built in the
following order, and each step is a query on the placed netlist, so the same
script serves any netlist with the instance names of this specification.

1. The read registers of each tap macro get a clock gate of their own, a
   clone of the lane's read gate placed at the group's centre, so that no
   gated tree spans the whole channel. The registers are taken in the
   order of their names, so that the clone nets, and the trees built for
   them, do not depend on where the process put its objects in memory.
2. The tap macros' clock pins are taken off the net while the tree is
   built, so that the builder does not balance them with the registers.
3. The builder runs a ``sg13g2_buf_16`` trunk from the west pin to the
   centre of the sinks and branches from there, with a buffer at most every
   500 um, leaf clusters of at most 8 sinks (the library's fanout limit)
   within 60 um, and no insertion delay added to balance the gated branches
   against the free ones. Every clock gate is a sink of this tree and has a
   local tree of its own below it.
4. The tree cells are drawn to the centroid of the pins they connect, to
   keep the trunk off the state macros, and the root buffer of each gated
   tree then goes back beside its gate, because a ``sg13g2_slgcp_1`` cannot
   drive a long wire within the slew limit.
5. Leaves with more than 8 sinks, or whose slew or spread is too large, are
   split into clusters, and any leaf below the builder's tree that spans
   more than 400 um is cut into buffered halves. The configuration table
   needs this most: the 13 registers of a word sit beside the read logic of
   their own bits, 600 to 900 um apart. Last, every sink farther than
   600 um from the buffer or gate that drives it gets a chain of
   ``sg13g2_buf_8`` along the straight line from that driver, one every
   600 um at most, with its neighbours within 120 um: a leaf of the launch
   read's gated tree drove two group registers 1,150 um away at 316.9 ps
   of clock slew at the typical corner (release run 10).
6. The port registers, those reached from a data port through buffers or
   logic (the latter taken from the timer's own objects), are clocked
   within 0.1 ns of the mean register arrival, by delay cells on their own cluster buffers, and registers
   clocked more than 0.6 ns ahead of the mean are delayed where their
   capture paths gain more than their launch paths lose.
7. Each tap macro gets a buffer beside its clock pin, driven through delay
   cells from a nearby ungated net, so that it switches a planned 0.8 ns
   ahead of its read registers.
8. After routing, the ECO measures the port registers again on the
   extracted wires, and each one clocked more than 0.3 ns before its
   clock's mean gets delay cells in front of its clock pin, to about 0.1 ns
   below the mean: in release run 13, seven registers of the symbol port,
   each with one ``sg13g2_dlygate4sd2_1``; in release run 16, where the
   tree stage had found them, none.

``ring_clk`` reaches only the ring node at the west edge and gets a small
local tree.

The gated registers arrive later than the free ones by the gate and its local
tree, since no insertion delay balances them. The clock report gives the
arrival of every register by unit, and of the port registers and macros, at
each corner. In release run 16 (its ECO database at commit 420b256) at the
slow corner the 9,776 ``core_clk`` registers were clocked from 2.171 to
4.192 ns (mean 3.078 ns), the 108 port registers from 2.957 to 3.256 ns
(sign-off: within 0.170 ns of the mean), and the tap macros led their read
registers by 0.671 to 0.832 ns against the planned 0.8 ns. The widest unit
is the configuration table (2.241 to 4.192 ns), whose launch read group
registers hang under one gate across the table. The clock slew at the
typical corner was at most 105.8 ps.

12.2 Designed clock tree (release 1.1)
--------------------------------------

From release 1.1 both clocks are built by the project's own tree builder
(``flow/scripts/clock_tree.tcl``) in place of the tool's tree and the
repairs of section 12.1, which the 1.0.1 commit keeps building. Every
register sees the same stages from its clock pin: a root buffer, a trunk,
three levels of arms, a clock gate, a gate root and a leaf.

**Targets** (slow corner, sign-off extraction, the project's clock report,
derates included): ``core_clk`` register clock spread, last minus first,
at most 0.5 ns, the tap macros' planned lead aside; each tap macro's
clock 0.8 ns ahead of the mean arrival of its read registers, within
0.1 ns; latest register arrival at most 2.5 ns; ``ring_clk`` spread at most 0.5 ns; clock slew
within 150 ps at every pin of the tree at the slow, typical and fast
corners, with every tree net aimed at 140 ps at the slow corner on the
final extraction and on sign-off's; sign-off's power on the workload at most 36.0 mW. Port registers
meet the port skew limit through the balance of the tree, with no delay
cell on their clock pins and no register clock change in the ECO.

**Structure.** The tree stage builds it on the placed netlist in this
order.

1. *Gate clones.* The registers of each clock gate are cut into clusters
   of at most 64 registers within 450 um (half perimeter), at the widest
   gap along the longer side of a group that is too wide and at the median
   of one that is too large. The gate keeps the cluster nearest to it and
   each other cluster gets a clone with the same clock, enable and test
   enable. Every gate and clone then stands at the centre of its cluster.
   On release run 16's placement this gave 172 clones of 537 gates.
2. *Open gates.* The registers and state macros on no gate are clustered
   the same way, and each cluster hangs on a ``sg13g2_slgcp_1`` whose
   enable and test enable are tied high, so that ungated and gated
   registers see the same cells at every corner (60 on ``core_clk`` and 2
   on ``ring_clk``).
3. *Local trees.* Each gate drives a root buffer beside it, and the root
   drives leaves of at most 8 registers, cut at the median along the longer
   side. Root and leaf take the size (``sg13g2_buf_4``, ``_8`` or ``_16``)
   whose delay on the estimated load comes nearest to 0.18 ns, within a
   load of 50, 100 and 200 fF, so that a light and a heavy leaf take about
   the same time.
4. *Levels.* The gates of a clock are split into groups of equal count,
   four-way at each level and eight-way at the last, until no group holds
   more than 8 gates (levels of 4, 4 and 8 for the 765 gates of
   ``core_clk``). Each group's node stands at the centre of its gates;
   where that centre lies inside a macro, the node stands at the point of
   the macro's sides from which its farthest gate is nearest along the
   route, not on the side nearest the centre (in release run 23 node 66
   stood on tap bank 1's east side, 150 um north of all the gates of two
   of its arms, one of which broke the slew limit). A node has one ``sg13g2_buf_16`` arm for each child, which drives the
   wire to the child's node or, at the last level, to its gates. Every arm
   above the last level gets the same number of repeaters, enough for
   700 um between buffers, so that every gate sees the same stages; the
   arms before the eight-way level, whose ends carry eight arm buffers, get
   a repeater every 450 um.
5. *Slew reach.* The last level has no repeater. Each of its arms is
   bounded by the longest wire whose far end stays within 0.120 ns of slew
   at the slow corner, less 20 um for legalization. Every wire is taken at
   0.21 fF/um, what global route gave the last-level arms of 750 um and
   more in release run 23, and the far path at 0.6 ohm/um with its vias;
   the driver's slew grows with its whole net, and half the wire among the
   gates hangs at the far end. Release run 23's model (0.155 fF/um for the
   driver's load, no spread wire at the far end, 0.130 ns) kept an arm of
   611 um to its far gate within a reach of 690 um; global route gave it
   1,087 um of wire and 0.205 ns, and sign-off's extraction 0.201 ns. The
   new model puts that arm beyond its reach (0.146 ns). An arm beyond
   its reach has its buffer moved along the arm until it reaches, and the
   wire behind it joins the parent node's net. Lengths are counted round
   the macros, since Metal4, the only upright clock layer, is blocked over
   them. The arms of one driver share its shift budget. A gate group is
   split in two across its longer side, each half an arm of its own from
   the same node, where its gates span more than 450 um (half perimeter,
   the limit of a gate's own registers), where no shift within the budget
   brings its farthest gate within reach, or where the shifts of a node's
   arms together pass what its drivers can carry. The router joins a
   widely spread group in a chain: in run f6 of release 1.2 the arm of
   five gates over 499 um reached its far gate by 820 um of wire and saw
   0.153 ns of slew there on sign-off's extraction. A node whose buffer
   would then drive more than 200 fF or more than 8 arms, or whose feed
   wire and arm buffers alone come to more than 150 fF, gets twins of that
   buffer on the same input, up to four drivers, which share its arms. The
   150 fF rule holds at every level, the trunk's end included: with the
   south band open the trunk's end net and a level-2 node of eight arms
   reached 0.165 and 0.166 ns of slew (trial f1 of release 1.2). An arm
   that is still beyond its reach, a single gate too far for any shift,
   stops the tree stage with an error that names the arm, its farthest
   gate and the figures. At the end of the stage, after legalization and
   repair, every last-level arm and every tap macro branch net is judged
   again from its driver's legal place to its farthest load (arms at
   0.120 ns, branches at 0.130 ns, the load of a branch's delay cell
   within 50 um of it), and one beyond its reach stops the stage.
   ``make arm-reach-probe`` shows both checks stopping on release run
   23's arm with its buffer where that run put it, and the stage passing
   on the same placement. The ECO stage makes the same check once it has
   legalized its cells, since its branch step resizes the buffer beside
   each tap macro and may add a cell after it; on release run 23's final
   database the check finds 20 nets beyond their reach, among them that
   arm and the branch nets of banks 3 and 4 (796 to 808 um, reach
   758 um).
6. *Trunk.* A ``sg13g2_buf_16`` 8 um inside the clock pin drives the trunk
   to the centre of all the gates, with repeaters at most 700 um apart.
   ``ring_clk`` has six gates and needs no level: its root drives them.
7. *Layers.* The clock nets above the leaves are routed on Metal4 and
   Metal5 (``set_routing_layers -clock``). Left to Metal2 and Metal3, the
   arms of release run 17 jogged through up to 21 single vias of 20 ohm,
   and their far ends reached 0.20 ns of slew at the slow corner.
8. *Balance.* After legalization each last-level arm that leads the latest
   by more than one stage gets ``sg13g2_buf_4`` pad buffers at its start,
   one for each 0.17 ns, and the last buffer of each early arm of the
   levels above takes the smaller size whose extra delay comes nearest to
   its lead. Last-level arms stay ``sg13g2_buf_16``. The tree cells are
   then fixed, so that later stages hold them as they hold the slices.
9. *Tap macros.* Each tap macro gets a branch from the latest net of the
   trunk or the first level whose branch can arrive by its aim, a lead of
   0.9 ns over the mean arrival of its own read registers on the tree as
   built. The aim is 0.1 ns long of the target, since the ECO's branch
   step can shorten a lead but not lengthen one, and the tree stage's
   estimate has erred by -0.103 to +0.197 ns at a bank. The trunk's end
   net, which drives the first-level arms, takes no branch; the trunk's
   first net takes branches up to the fanout limit, and every other net
   one (in run f6 the trunk's second net, with two branches, reached
   0.142 ns). The branch is a ``sg13g2_buf_16`` at the end of that net, with
   repeaters within the slew reach (0.130 ns by the model of item 5), and a buffer beside the macro's clock
   pin, so that its long wire is a net above the leaves. Delay cells go in
   ahead of the branch while it is more than 0.3 ns early, and the last
   step (no cell, ``sg13g2_buf_2``, ``_4``, ``_8`` or
   ``sg13g2_dlygate4sd1_1``) and the size of the buffer beside the macro
   are chosen by trial on the estimate. The state macros are loads of the
   open gates and arrive with the registers.
10. *Repair.* Timing is repaired on the new tree (setup at the slow corner,
    hold at both), with the tree held. No leaf is split, no chain is added
    and no register's clock is delayed afterwards, and the ECO changes no
    clock cell but the tap macro branches' own (below).

**Against the plan.** The plan of this section, as reviewed (findings 18
to 33 of the design review), differed in these points, each changed for
the reason given.

* Groups of equal count from the centre out, in place of an H-tree to 16
  taps with sub-taps: it has one level fewer, and the arms' unequal
  lengths are made up by pad buffers and sizing (item 7) instead of wires
  routed to equal length, which the router cannot be held to.
* No separate notch branch: the notch's gates fall into groups of their
  own at the second and third levels.
* No dummy loads: sizing and pad buffers balance the levels with less
  load on the always-clocked tree.
* The router's clock layer range in place of guides held to Metal4 and
  Metal5 for the upper levels alone, since the global router takes no
  layer range for a single net. Wires of twice the width and spacing were
  tried in release run 17 and dropped, since the extraction left their
  drivers apart from their loads. The placement estimate uses the clock
  wire values fitted to sign-off's extraction of release run 18 (0.55
  ohm/um and 0.155 fF/um).
* Last-level arms bounded by a slew reach, with moved buffers and twin
  drivers, in place of a fixed length between buffers: a fixed 900 um
  left the far gates of release run 18 at 0.209 ns.
* Tree cells placed after global placement and legalized, not before it:
  legalization moved them by 2.7 um at the median and 22.7 um at most.
* Macro branches from the trunk and level-1 nets, where the plan took
  level-3 nets: a branch from a later net arrives too late once its wire
  to the macro is counted (runs b13 to b16 of the run record).

**Branch aim in the ECO.** Before any repair the ECO measures each tap
macro's lead on the final stage's extraction and, where it lies outside
0.8 +/- 0.05 ns, gives the buffer beside the macro another size and puts
one cell after it (``sg13g2_buf_2``, ``_4``, ``_8``,
``sg13g2_dlygate4sd1_1`` or ``_sd2_1``), the choice whose lead comes
nearest 0.8 ns (``flow/scripts/branch_tune.tcl``). No other tree cell
changes after the tree stage.

**As built.** Release run 19 (commit ab0cfba, without the ECO's branch
aim) clocked the 9,776 ``core_clk`` registers from 1.912 to 2.310 ns at
the slow corner on sign-off's extraction (spread 0.398 ns) and the 185
``ring_clk`` registers within 0.093 ns, with every tree pin within
0.147 ns of slew at the slow corner (0.118 ns typical, 0.111 ns fast) and
sign-off's workload power at 30.71 mW. The tap macro leads were 0.822 to
0.989 ns, out of the window at banks 1 and 3, since the read registers of
bank 1 were clocked 0.13 ns later than the tree stage estimated. With
the ECO's branch aim (commit 36861e2, run 19c on release run 19's final
database) the leads were 0.792 to 0.845 ns and every target of this
section was met on sign-off's extraction. Release run 20, a clean run of
commit 4b51664 and the build of release 1.1, wrote the same ECO database
as run 19c (md5), so these figures are its own. On the placement of
release 1.2, with the state macros on the pin escape channel, run f6
(commit 9c4ff90) met every target of this section but the slew at the
slow corner, 0.153 ns at two gate clock pins on an arm that the router
had chained. Release run 22, a clean run of commit 4060aef and the build
of release 1.2, with the split and the stop of item 5, clocked the
``core_clk`` registers from 1.944 to 2.307 ns (spread 0.362 ns) and the
``ring_clk`` registers within 0.081 ns, with every tree pin within
0.148 ns of slew at the slow corner (0.118 ns typical, 0.100 ns fast),
tap macro leads of 0.733 to 0.812 ns and sign-off's workload power at
30.99 mW, on sign-off's extraction. Two tree nets stay over the aim of
140 ps there: a level-2 driver of five arms (0.148 ns) and a tap macro
branch net behind a delay cell (0.141 ns).

