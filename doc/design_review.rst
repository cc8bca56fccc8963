Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows R1 to
R13 are the findings of that review. Rows S1 to S6 are the cases of a second
review, which were held for the plan and are fixed in Switch core interface.

Tests are named by their testbench run (``+test=NAME`` of the top-level
bench), by their protocol model (``make model``) or by their flow run. The status
column gives the result of the runs named in the run records: bench-1 is the
testbench on the RTL, slice-1 and top-1 the trial placements, and the models
are those of ``make model``.

The review also recomputed and found sound the 7-cycle pipeline against 9,
the flush bound, the bank, requester, link and descriptor loads, the slice
utilization, the SRAM read path, the scan ports and chain rules, the
crossing bound, the IR drop split and the pin counts on every edge. The
track load of the crossbar band is not in this list, because the plan counts
it again from the slice ports of the interface and leaves it open until the
first global route of the top (Switch core plan, section Crossbar band).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 12 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A broadcast on rx2 queued only to port 0 is lost for every port when
       port 0's queue is full, and a stalled ring neighbor holds up ports 3
       to 7 and lets a later unicast overtake it.
     - serious
     - A descriptor is one queue entry. A flood frame gets one descriptor on
       every port of its mask, a full queue drops only its own copy, and a
       reference count in ``link[head]`` frees the cells after the last copy.
     - flood, qm_messages, qm_pipeline
     - passes (bench-1, models)
   * - R2
     - With slice 1 saturated, a 64-byte frame from rx2 to tx7 is enqueued
       and read out before its last word is written, so 8 stale bytes leave
       with a good FCS.
     - serious
     - Every write returns a tagged acknowledgement and a frame is enqueued
       only after its last one. Return paths rise to 53% load.
     - unicast, workload
     - unicast passes; workload fails on throughput (bench-1)
   * - R3
     - The learn write goes out near cycle 20 of a frame whose ``tuser`` comes
       with ``tlast``, so a corrupt source is learned and evicts a valid
       entry.
     - minor
     - The learn is held until ``tlast`` and dropped on ``tuser``.
     - errors
     - passes (bench-1)
   * - R4
     - Frame H is at beat 100 on tx0 when ``rx0_link`` drops. After the
       splice, slice 0 still reports H done, its cells are freed while port
       1 replays it, and port 1's done frees them again.
     - serious
     - The splice cancels the failed port's transmit engine, which ends the
       frame with the abort beat. A done from a port with nothing dispatched,
       as after the splice, is ignored.
     - switchover, qm_messages, qm_pipeline
     - passes (bench-1, models)
   * - R5
     - With the 1,420 um slice edge facing the crossbar band, the bottom row
       needs 4,410 um and the L does not close.
     - minor
     - Slice pins are on the two 1,100 um edges.
     - floorplan check, slice and top placement
     - pin edges pass the floorplan check (slice-1, top-1)
   * - R6
     - Port 3 is 100 beats into a 250-beat frame at a core reset. After
       release, beat 101 is parsed as a new frame, and on transmit the next
       frame continues the one cut at the MAC.
     - serious
     - After a core reset each receive port discards up to the first
       ``tlast`` and each transmit port first sends one abort beat
       (``tx<p>_tuser`` added).
     - core_reset
     - passes (bench-1)
   * - R7
     - Broadcast B waits on port 0, port 0 fails, B is sent on port 1 and
       requeued to the dead port 0 from its mask for the whole outage.
     - serious
     - Per-port copies remove the mask. Ports that are down are left out of
       flood masks, and copies held on both ring ports are released at the
       splice.
     - switchover, flood, qm_messages, qm_pipeline
     - passes (bench-1, models)
   * - R8
     - Port 0 recovers and port 1 is blocked. Frames queued to port 1 are
       never sent and keep their cells, and lookups keep returning port 1.
     - serious
     - Before port 1 is blocked its queues are spliced onto port 0, and the
       ring-learned flush is ordered on closing as on opening.
     - ring_close, flush, qm_messages, qm_pipeline
     - passes (bench-1, models)
   * - R9
     - A 2,100-byte frame fills 33 cells but its 11-bit length stores 52, so
       32 cells leak, and sixteen such frames stop the switch. A MAC that
       never sends ``tlast`` does the same.
     - serious
     - A receive port cuts a frame at 2,000 bytes, drops it and returns its
       cells.
     - errors
     - passes (bench-1)
   * - R10
     - A fabric reset drops the request while a table access is pending.
       The acknowledge synchronizer resets to 0 and a new request about
       40 ns later takes the late acknowledge.
     - minor
     - The core drives a busy level, the fabric synchronizer resets to busy,
       and no request rises until busy is low.
     - fabric_reset
     - passes (bench-1)
   * - R11
     - With every slice pin on the port edge, 640 stream wires climb
       1,420 um through 50 um passages of about 124 usable tracks, and ports
       0 and 1 alone need 160.
     - serious
     - The slice takes its streams on the opposite 1,100 um edge, over the
       south strip. Only ports 0 and 1 climb, in a 100 um west margin with a
       register station north of slice 0.
     - floorplan check, top placement, top global route
     - floorplan check passes (top-1); top global route not run
   * - R12
     - The ceiling of 32,000 slice cells lets synthesis pass at 48,000, which
       would fill a 53% slice outline.
     - minor
     - No change. The ceiling bounds synthesis at twice the estimate because
       synthesis settings alone move the count by half. The outline is held
       by the 53% utilization target and by the outline added at RTL freeze.
     - floorplan check, slice placement
     - slice at 53.0% with 21,335 cells (slice-1)
   * - R13
     - With 0.45 ns clock to output, 5% derate, 250 ps uncertainty and
       setup, the top has about 4.3 ns a hop, not the 5.0 ns first stated.
     - minor
     - The plan states 4.3 ns. The farthest hop, about 2 mm plus
       arbitration, needs 3 to 3.5 ns.
     - top placement, flat timing
     - top placement misses by 1.60 ns (top-1); flat timing not run
   * - S1
     - Two switches of this design in one ring each count any test frame,
       or only their own, so every ring port ends up blocked or none is.
     - serious
     - ``CTRL.manager`` selects the role. A client sends no test frames,
       blocks nothing and forwards test frames between its ring ports. The
       manager consumes only its own (source equal to the station address)
       and drops others.
     - ports
     - passes (bench-1)
   * - S2
     - Frames enqueued to a ring port after its queues were spliced are
       stranded until that port returns.
     - serious
     - Ring-port substitution at enqueue, serialized with the splice.
     - switchover, ring_close, qm_messages, qm_pipeline
     - passes (bench-1, models)
   * - S3
     - A learn write that waits for ``tlast`` restores a ring-learned entry
       after the flush has passed it.
     - serious
     - A learn from a ring port whose source lookup preceded a flush order
       and whose write follows it is dropped.
     - flush
     - passes (bench-1)
   * - S4
     - A failed non-ring port keeps its queued frames and can take the whole
       frame buffer.
     - serious
     - A port that is down keeps no frames. Its frame in flight is
       cancelled, its queued copies are released by skip dispatch and later
       copies are dropped. Dual-homed hosts move to their alternate port by
       lookup. A frame that leaves whole keeps only its own cells until the
       MAC takes its last beat.
     - ports, release_behind_whole, release_behind_whole_ring, qm_messages,
       qm_pipeline
     - passes (bench-1; release_behind_whole tests and models in run
       release-5)
   * - S5
     - The MAC table SRAMs power up random, and no reset clears them or
       builds the free lists.
     - serious
     - After every core reset the core clears every table entry and builds
       both free lists within 600 cycles. Receive ports stay not ready and
       AHB accesses end with ERROR until then.
     - core_reset
     - passes (bench-1)
   * - S6
     - A flood frame held only on port 1 is released at a splice onto port
       0 and never sent there.
     - serious
     - A twin mark in the descriptor. Only copies with the twin mark are
       released, at dispatch on the other ring port, and other copies are
       sent.
     - ring_close, switchover, qm_messages, qm_pipeline
     - passes (bench-1, models)
   * - F1
     - A vendor block of consecutive addresses puts every first hash
       candidate in one bank, since the first bank came from address bits
       that such addresses share. Bank 0 took every first-candidate read of
       the workload.
     - minor
     - The two lowest address bits enter the first bank (Switch core
       interface, MAC table).
     - workload
     - passes (bench-2)
   * - F2
     - A bank reserves its return credit when it issues, three cycles
       before its return register, so four crossbar return words capped a
       bank near 0.7 returns a cycle and the workload at 12.30 cycles a
       frame.
     - serious
     - Six return words a bank, and six return credits in the slice.
     - workload
     - passes, 8.70 cycles a frame (bench-2)
   * - F3
     - The descriptor SRAM's read data passes four gates and a long wire
       before its first register, so the top misses placement timing by
       0.90 ns.
     - serious
     - The read data goes into the dispatched state unchanged, the skip
       flag is formed from those registers, and the answer goes out a cycle
       later, in the RTL and in the pipeline model.
     - top placement, qm_pipeline
     - top placement at -0.16 ns (top-3); model passes

Rows F1 to F3 were found after the reviews, by the bench's workload and the
top's placement. The two-engine queue manager, the crossbar's head
registers and the six-word return buffer came after the reviews as well,
and have not had a review of their own.

Findings raised against commit 84489a8 are rows C1 to C5. Their status
gives the run or test that covers each, and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 12 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - The CPU stores one byte to set one field of a control register. The
       register port wrote all 32 bits of ``hwdata``, whose lanes outside
       the byte are undefined on AHB-Lite, so every other field took
       undefined data.
     - serious
     - A transfer of any size but a word, or to an address that is not a
       word's, ends with the two-cycle ERROR response and reaches no
       register (Switch core interface, Register port). This changed the
       RTL after freeze, and the unread-input allowance for ``hsize`` and
       the two low address bits went.
     - registers
     - passes (bench at commit 29dda36); fails with the refusal removed
   * - C2
     - Static IR drop was reported only as passing.
     - minor
     - The worst static drop of each rail, and their sum against 3% per
       rail, are printed from sign-off's own report (make report-ir) and
       given in Integration notes, Power grid.
     - report-ir
     - given at both levels: the top's VDD 0.569% and VSS 0.583% (release-2,
       commit 9b5e57d), the block's 0.641% and 1.430% of 3%
   * - C3
     - The top places 47,770 cells against 29,295 at synthesis, with no
       breakdown.
     - minor
     - Cells by class and the clock tree's share of power are counted from
       the final database (make report-cells).
     - report-cells
     - slice counted; top counted on its final database (release-2,
       commit 9b5e57d: 2,657 clock tree buffers and inverters, 744 in
       balancing chains, 11,703 repair and ECO buffers, 1,442 hold
       buffers, 6,929 tie cells; the top's own 67.9 mW, of which the
       clock 28.8 mW, with the slices' views carrying no power)
   * - C4
     - The slice's Liberty view reads the worst boundary path at +0.079 ns
       where flat timing reads +0.049 ns.
     - minor
     - The view's input arcs carry no derate and its output arcs derate the
       slice's clock latency as data (Integration notes, Slice budgets in
       the four positions). The error of the view at the top is measured
       by make report-view-error.
     - report-view-error
     - cause measured at the slice; at the top (release-2, commit
       9b5e57d) the view is optimistic by 0.022 to 0.029 ns on the
       slices' output paths at setup (Integration notes)
   * - C5
     - The latency record came from an old commit, by hand.
     - minor
     - make latency writes it afresh from the bench, with the command and
       commit, and fails short of 48 pairs or over 9 cycles.
     - latency
     - passes (release-2, commit 9b5e57d: 48 pairs and targets, worst 7
       cycles); the committed copy names that run and commit
