.. ============================================================================
.. design_review.rst : review findings of the equalizer bank plan
.. ============================================================================

========================================
Fougeres-EQ equalizer bank: design review
========================================

1. Findings
===========

The plan was worked through case by case against the requirements, and each
case below failed on the plan as first written. The table gives the case,
its severity, the change made in the specification and the testbench run or
flow run that shows the change. Runs of the testbench are named by their
``+test`` plusarg (see the verification plan).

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
     - Each staging word holds two samples, one per symbol parity, written
       through the bit mask. The bus stalls only when a call has two
       complete symbols waiting.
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
