.. ============================================================================
.. design_review.rst : review findings of the equalizer bank plan
.. ============================================================================

=========================================
Fougeres-EQ equalizer bank: design review
=========================================

1. Findings
===========

The plan was worked through case by case against the requirements, and each
case below failed on the plan as first written. The table gives the case,
its severity, the change made in the specification and the testbench run or
flow run that shows the change. Runs of the testbench are named by their
``+test`` plusarg (see the verification plan). Findings 18 to 33 come from
a review of the release 1.1 clock tree plan (specification, section 12.2),
made apart from the plan's writing, against the requirements and the plan;
the plan was revised for each. The tree as built (section 12.2) differs
from the plan where the run record of the designed tree gives the reason,
and the last column names the runs of that record that cover each finding.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``symbol_ready`` registered before use: the output registers load on
       the edge that captures ready, so a symbol is sent twice or lost when
       ready toggles.
     - critical
     - ``symbol_ready`` drives the output load enable and the queue pop
       through one gate, within 5.39 ns. It is the one input exempt from the
       input register rule.
     - run ``stalls`` (ready random every cycle); port timing of
       ``symbol_ready`` at both corners
   * - 2
     - A call's next-symbol sample waits for the pass to read its staging
       word, so the sample bus stalls and a worst-case frame takes 12,480
       cycles against 7,200.
     - major
     - Each symbol parity has its own staging bits, written through the
       bit mask. The bus stalls only when a call has two complete symbols
       waiting.
     - run ``double``; figure ``burst_cycles``
   * - 3
     - A four-phase ring-to-core handshake takes five to six ring cycles,
       while the ring can bring a packet every two, so two of three
       configuration writes are lost.
     - major
     - Four-entry asynchronous FIFO of whole packets with Gray pointers.
     - run ``workload`` (back-to-back writes to all 240 calls, read back);
       check ``crossings``
   * - 4
     - Enabling a call lets the initialization pass overwrite a staging
       sample that arrived first, and a parked result of a disabled and
       re-enabled call overwrites the new state.
     - major
     - Initialization writes only taps and state words and waits on the
       error interlock. Samples of the call are dropped until it ends, and
       counting then starts at phase 0.
     - run ``reenable``
   * - 5
     - A ring reset alone in mid-crossing clears the held data while the
       core's synchronizer has already passed the request, so the core
       writes zeros to call 0.
     - major
     - FIFO storage has no reset and is loaded only into free entries.
       Either reset clears both pointers and their synchronizers at once.
     - runs ``ring_reset`` and ``reset_sweep``
   * - 6
     - 48 full-scale complex products need 38 bits, so a plain 36-bit
       accumulator wraps and the soft symbol flips sign.
     - minor
     - The accumulate saturates at 36 bits, in the model's tap order.
     - run ``extremes``
   * - 7
     - ``LANES`` is chosen by cell count and may come out 1 or 3, where the
       bank map and schedule only work with three banks a lane.
     - major
     - The specification and the RTL cover one, two and three lanes, with a
       bank map and schedule for each.
     - synthesis at ``LANES`` = 1, 2 and 3 in the run records
   * - 8
     - With a four-cycle write-back delay, back-to-back passes collide on one
       bank, so the period is 53 and not 52. At 60 cycles the burst ends at
       7,204 cycles.
     - minor
     - The period is ``49 + d`` and the limit is 59 cycles.
     - figures ``lane_cycles_per_symbol`` and ``burst_cycles``
   * - 9
     - Two lanes launching in one cycle both read the single-port state
       macros, and the arbitration cycle takes the last cycle of the latency
       budget.
     - minor
     - One launch per cycle over all lanes, one arbiter with reads first,
       and a two-entry write buffer with forwarding. The soft symbol leaves
       after derotation, ahead of slicing.
     - run ``workload``; figure ``symbol_latency_cycles``
   * - 10
     - The east macro column ends at 3,850.48 um in a 3,850 um core, so the
       floorplan has an illegal macro.
     - minor
     - The core is sized from the macro and cell areas, and macros are
       placed from the far edges with the slivers blocked.
     - flow run through placement with the floorplan check
   * - 11
     - The configuration table and the scheduler fill 69% of the north gap
       before repair and clock buffers.
     - minor
     - A region of about 0.45 mm2 over the north gap and the channel centre.
     - placement density and congestion at global route
   * - 12
     - The sample field cannot sit over a macro, since Metal1 to Metal4 are
       blocked there, so slices cannot line up with the sample pins by
       position.
     - minor
     - Slices line up with the south pins by bit order, bit 0 at the west.
     - floorplan check of pin and slice order
   * - 13
     - With ``symbol_ready`` held low, both lanes keep launching on the
       ready set and the interlock alone. Each pass advances the taps and
       cannot pause, so once the symbol queue is full the next results are
       lost.
     - critical
     - A symbol pass is launched only with a reserved entry of the
       eight-entry queue, freed when the decoder takes the symbol. Waiting
       calls then stall the sample bus.
     - run ``queue_full``
   * - 14
     - A reset of one domain alone left the FIFO pointers of the other side
       standing, or cleared them a cycle apart, so stale packets (an enable
       of a call, say) were replayed after the reset.
     - major
     - Either reset clears both FIFO sides, pointers and synchronizers, at
       once through one reset synchronizer per side fed by both reset pins.
     - runs ``core_reset``, ``ring_reset`` and ``reset_sweep``
   * - 15
     - The initial tap values were not given. With all taps at zero a
       64-point call decides only the inner points, and LMS settles at a gain
       of 0.19, where it never leaves them.
     - major
     - Initialization sets tap 24 to a real coefficient of 1.0 and every
       other value to zero. The slicer grid is the input's nominal scale.
     - run ``converge``; the model's convergence test for every size
   * - 16
     - A loop-unit state write that sits in the write buffer can land after
       the state words of the call's new initialization, so the new call
       starts with the old phases and error.
     - major
     - The initialization pass sends its state words through the same write
       buffer, in order, after any buffered write of the call.
     - run ``reenable``
   * - 17
     - Review of the split per-call lookups (sample port decision, launch
       and ring reads in two stages). No case failed. Worked by hand on the
       RTL: enable and disable writes while a sample of the call is in the
       skid buffer or under decision; a ring read right behind an enabling
       write and right before a write of the same call; back-to-back reads
       with three responses claimed; launches in consecutive cycles at
       ``LANES`` = 2 and 3; a configuration write in the launch cycle and
       the cycle after; the skid buffer at two held entries with a transfer;
       a core reset alone in mid-traffic; ``scan_en`` on the new clock gates.
     - none
     - None needed. The scheduler's enable copy differs from the table only
       in the event cycle, where the sample is dropped; every group register
       samples at the edge of the former single-stage read; the response
       claim counts all three read stages.
     - runs ``reenable``, ``stalls``, ``double``, ``ring`` and
       ``core_reset``; a lockstep simulation against the previous RTL was
       not completed
   * - 18
     - Clock tree plan of release 1.1: A tap of the planned H-tree
       drives at most 64 loads (8 sub-taps of 8), while the central
       regions of equal area hold up to 125 gate loads and the
       eastern ones 3 to 18.
     - critical
     - Taps stand at the centres of 16 groups of at most about 56
       loads formed from the placed design, and each level's
       branches are routed to equal length (specification, section
       12.2, item 3).
     - tree-stage runs b4 to b19 (groups of equal count, balanced by pad
       buffers and sizing, not taps of equal wire); release run 18's
       clock report (spread)
   * - 19
     - Clock tree plan of release 1.1: The notch gates lie up to 951
       um from their taps. With equal-length detours a notch tap
       drives about 0.93 pF, with 0.38 ns of slew, and arrives about
       0.2 ns late.
     - critical
     - The notch gets its own matched branch north from the centre
       (item 3).
     - no notch branch: the notch's gates form groups of their own;
       release run 18's clock report (latest arrival, slew)
   * - 20
     - Clock tree plan of release 1.1: Leaves formed by count carry
       up to 106 fF (per-word gates) and 179 fF (the table's read
       and launch groups), whose registers would arrive at about
       2.60 ns with the derate.
     - major
     - Leaves are formed by load, at most about 60 fF on a buf_4 and
       150 fF on a buf_8 (item 5).
     - runs b4 to b19 (leaves sized for 0.18 ns by load, leaf delays
       0.127 to 0.216 ns in run b19)
   * - 21
     - Clock tree plan of release 1.1: The spread estimate covered
       wire mismatch only. The load ranges at tap, sub-tap, root and
       leaf allow up to 0.45 ns.
     - major
     - Dummy loads and sizing equalize each level, and the spread is
       reported on the placed tree before routing (item 4).
     - runs b7 to b19 (pad buffers and sizing, spread on the placed tree
       0.39 to 0.41 ns); release run 18's clock report
   * - 22
     - Clock tree plan of release 1.1: The latest-arrival margin was
       overstated (port load 27 fF, trunk load 116 fF, tap load 250
       fF, sign-off RC), and Metal5 cannot carry the north-south
       level.
     - major
     - The derivation is redone with those loads and the layers'
       directions (about 2.39 ns with the derate). The lever named
       is a buf_16 at heavy sub-taps.
     - release run 18's clock report (latest arrival at the slow
       corner)
   * - 23
     - Clock tree plan of release 1.1: Nothing holds the trunk and
       H-tree wires on Metal5. On Metal3 a 985 um stage takes about
       0.35 ns.
     - major
     - Guides are held to the planned layers and the routed layers
       are checked, or the runs get a buffer every 500 um (item 2).
     - release run 17 (wide wires on Metal2 and Metal3, 0.20 ns of slew,
       opens); commit 05955a6 routes the upper clock nets on Metal4 and
       Metal5; release run 18
   * - 24
     - Clock tree plan of release 1.1: Hung on a tap, a tap macro
       can lead its read registers by only 0.46 to 0.52 ns. Release
       1.0.1 led by as little as 0.671 ns, which the clock report's
       0.5 ns tolerance passed.
     - major
     - Macro branches come from level-3 nets with a matched dummy
       load, and the report judges the lead within 0.1 ns (item 7
       and Checks).
     - release run 20's clock report on sign-off's extraction (leads
       0.792 to 0.845 ns, with the ECO's branch aim of the run record of
       the designed tree, sections 9 and 12), a clean run of commit
       4b51664; release run 19 without the branch aim failed at banks 1
       and 3 (0.989, 0.904 ns).
       Branches come from the trunk and level 1, not level 3 (runs b13
       to b19), with no dummy load
   * - 25
     - Clock tree plan of release 1.1: ring_clk has 185 registers,
       84 of them under 4 gates. They need 17 loads on one buffer,
       and the gated ones would arrive about 0.6 ns after the
       ungated.
     - major
     - ring_clk is built on the core pattern with matched elements
       (item 8).
     - release run 18's clock report (ring_clk spread)
   * - 26
     - Clock tree plan of release 1.1: Merging a clone whose enable
       fails adds a level. Every gate's clock also moves about 0.66
       ns ahead of its registers, so every enable check moves.
     - major
     - Every gate's enable is timed on the placed tree. A failing
       clone hangs a level higher or gets a duplicated enable
       register (item 5).
     - release runs 17 and 18: enables repaired and timed at the tree
       stage and judged by sign-off's gating checks
   * - 27
     - Clock tree plan of release 1.1: Slew is neither derived nor
       checked. A slgcp_1 passes 150 ps at about 21 fF, a buf_4 at
       83 fF and a buf_8 at about 170 fF.
     - major
     - The tree rules carry load limits for each cell, and the clock
       report checks slew at every tree pin at three corners (item 5
       and Checks).
     - release run 20's clock report on sign-off's extraction (as in
       release run 19): every tree pin within 0.147 ns (slow), 0.118 ns
       (typical) and 0.111 ns (fast); release runs 17 and 18 had failed
       at 45 and 14 pins
   * - 28
     - Clock tree plan of release 1.1: The 4.4 mW power saving
       counted every buf_16 as clocked every cycle and left out
       internal energy. The cell counts were low.
     - major
     - The baseline clock power is split by instance into
       always-clocked and gated cells before the saving is
       estimated, and the counts are corrected (Cells and power).
     - clock baseline record, section 5 (split); power estimate of run
       b10; sign-off power of release runs 17 and 18
   * - 29
     - Clock tree plan of release 1.1: The ungated branch put a
       delay cell in the clock path of port registers, and its delay
       does not track the gate's over the corners.
     - minor
     - A slgcp_1 with its enable tied high is the matched element
       (item 6).
     - runs b1 to b19 (60 tied-high gates on core_clk, 2 on ring_clk);
       sign-off's equivalence and rtl checks of release run 18
   * - 30
     - Clock tree plan of release 1.1: Hold was not addressed.
       Balancing removes today's skews, and the 2,248 hold buffers
       were sized for them.
     - minor
     - The tree replaces the tree stage in a rebuild from placement,
       and hold is repaired on it at both corners (Targets).
     - sign-off hold of release runs 17 and 18
   * - 31
     - Clock tree plan of release 1.1: The state macros would lead
       the registers by an unplanned 0.6 ns.
     - minor
     - Their arrival is planned on their input budgets and reported
       (item 7).
     - the state macros hang on the open gates and arrive with the
       registers; release run 18's clock report
   * - 32
     - Clock tree plan of release 1.1: Facts in the plan were wrong:
       the notch's extent, the registers per word gate (12), the
       port load, the delay element's delay, the cell count and the
       layers' directions.
     - minor
     - Corrected in the plan.
     - none needed
   * - 33
     - Clock tree plan of release 1.1: The clock report measures
       spread from the mean, not last minus first, and has no
       ring_clk spread, slew or 0.1 ns lead tolerance. Legalization
       could move the H-tree.
     - minor
     - The report's checks are extended (Checks), and the H-tree is
       placed and fixed before global placement (item 9).
     - the clock report's checks and its leaf-delay fault (signoff
       checks of release run 18); the tree is placed after global
       placement and legalized, with moves of 22.7 um at most (run
       b10)
   * - 34
     - Floorplan of release 1.1: the band under the state macros, from
       tap bank 2 to bank 5 and 380 um high, held no cell, about
       0.90 mm2. With the channels, slivers and cut rows 12.25 % of the
       core could take no cell beyond the macros and their halos.
     - major
     - The state macros stand on a pin escape channel of five rows
       (18.9 um) that holds no rows, sized for the 34 pin nets under
       one macro on Metal3; the area above them and the pockets beside
       them are placeable (specification, sections 11.2 and 11.3). The
       floorplan check limits the blocked core to 4 %.
     - trials f1 to f5 of the south band's run record (no global-route
       overflow in any); the floorplan check fails on release run 20's
       floorplan (12.25 %) and passes on trial f1's (1.08 %)
   * - 35
     - South band trials: a partial placement blockage of 25 % over the
       pockets beside the state macros kept every cell out, as a hard
       blockage does.
     - minor
     - The pockets are left open. The floorplan check counts a partial
       blockage at the share that it blocks.
     - trials f3 and f5 (no cell in the capped pockets; 29.0 and
       34.9 % of the open pockets filled in f1)
   * - 36
     - South band trials: with the south band open the clock gates'
       centre lay about 250 um further south and the trunk grew from
       1,737 to 2,016 um. On trial f1's final extraction the trunk's
       end net, which also carried a tap macro branch, and a level-2
       node driving eight arms reached 0.165 and 0.166 ns of slew at
       the slow corner.
     - major
     - A node whose feed and arm buffers pass 150 fF gets a twin
       driver at every level, the trunk's end included, and the
       trunk's end net takes no macro branch (specification, section
       12.2, items 4 and 9).
     - trial f6 (the tree of the release flow on trial f1's placement)
   * - 37
     - South band trials: the tree stage aimed the tap macro branches
       at 0.8 ns, and the ECO's branch step cannot lengthen a short
       lead.
     - minor
     - The branches are aimed at 0.9 ns where a tree net is early
       enough, and the step takes the long ones back into the window
       (specification, section 12.2, item 9).
     - trial f1: leads 0.834 to 1.105 ns on the final extraction and
       0.777 to 0.834 ns after the branch step
   * - 38
     - South band trials: a placement density of 0.32, which spreads
       the cells over the larger area as 0.40 did over release 1.1's,
       lengthened the wire by 9 % and added about 950 repair buffers.
     - minor
     - The density stays 0.40, and the cells gather where the logic
       meets the south pins and the macros.
     - trials f4 and f5 against f1 and f3
   * - 39
     - Release 1.2, runs f1 and f6: the tree stage printed two last-level
       arms beyond their reach and went on to routing, and the run record
       put both slew misses (0.153 and 0.152 ns at the slow corner) on
       those arms. They hung on another arm, five gates spread over
       499 um that the model kept within reach and that the router joined
       in a chain (820 um of wire to the far gate for 554 um straight);
       the arms beyond the model's reach read 0.110 and 0.072 ns.
     - major
     - A gate group that spans more than 450 um, or that no shift within
       its driver's budget brings within reach, is split into arms of
       their own; a node takes up to four drivers; an arm still beyond
       reach stops the tree stage with an error (specification, section
       12.2, item 5). The run record names the arm of each slew miss from
       a per-net reading.
     - tree trials t1 to t4 and the stop on trial f1's placement
       (``make tree-stop-probe``) of the south band's run record
   * - 40
     - Release 1.2, run f6: the sign-off run of ``make signoff`` was
       killed by the out-of-memory killer while a ``--record`` run of the
       same database ran beside it.
     - minor
     - The peak memory of one sign-off run is measured
       (``scripts/peak_memory.sh``), and sign-off runs are not run side by
       side unless both fit; the release flow's order follows from the
       figure (the south band's run record).
     - the record run of release 1.2
   * - 41
     - Release 1.2, run f6: the trunk's second net, with two tap macro
       branches, read 0.142 ns of slew at the slow corner, 8 ps under
       the limit (release 1.1 had 3 ps at its worst pin).
     - minor
     - Every tree net is aimed at 140 ps at the slow corner on the final
       extraction and on sign-off's; the trunk's first net takes the
       branches, every other net one (specification, section 12.2,
       item 9).
     - the per-net slews of release 1.2's full run (the south band's run
       record)
   * - 42
     - Release 1.3, release run 23: the six clock gates of last-level arm
       ``clock_core_l3_67_0`` read 0.165 to 0.201 ns of slew at the slow
       corner. The arm's node had its centre inside tap bank 1's macro and
       was pushed to the macro's nearest side, 150 um north of the arm's
       gates; the reach model, at 0.155 fF/um for the driver's load, kept
       the arm (611 um to its far gate) within a reach of 690 um, while
       global route gave it 1,087 um of wire at 0.20 fF/um.
     - major
     - A node inside a macro stands where its farthest gate is nearest; the
       reach model takes 0.21 fF/um with half the spread wire at the far
       end, arms are planned at 0.120 ns less 20 um; every arm and branch
       is judged again on its legal place at the end of the tree stage
       (specification, section 12.2, items 4 and 5).
     - ``make arm-reach-probe`` on run 23's placement; tree trials t6 and
       t7 and run f10 (release 1.3's run record)
