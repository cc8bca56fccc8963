Queue manager
=============

The queue manager ``ecn_queue_manager`` sits in the top. It owns the free
list of the 512 frame buffer cells, the 512 descriptors, the egress queues of
the eight ports and the dispatch of queued frames to the transmit side of the
slices. It serves the four slices through the ``qreq`` and ``qrsp`` channels
and takes the port state and splice orders from the ring manager. This page
is its part of the specification, below the interface specification, which
gives what its ports show.

State
-----

Two single-port SRAMs and a set of flops hold the state.

.. list-table::
   :header-rows: 1

   * - store
     - contents
   * - link RAM (512x16)
     - ``link[c]``: bits 8:0 next cell (of the frame, or of the free list
       while c is free), bits 15:9 reference count of a flooded frame, kept
       in the entry of its head cell
   * - descriptor RAM (512x32)
     - bits 8:0 next descriptor (in its queue, or in the free list), 17:9
       head cell, 28:18 length in bytes, 29 flood, 30 twin, 31 origin (this
       copy was queued on ring port 1)
   * - free lists (flops)
     - head, tail and count of the cell list and of the descriptor list
   * - queues (flops)
     - head, tail and count of each of the ``8 x PRIORITIES`` queues
   * - dispatched state (flops, per port)
     - valid, unanswered, cancelled, skip, flood, queue index, descriptor,
       next descriptor, head cell and length of the frame in flight
   * - parked state (flops, per port)
     - valid and descriptor of a frame answered with ``whole`` whose
       ``left`` has not come
   * - request buffers
     - four entries per slice, written straight from the slice pins, each
       with a fence mark
   * - hand-over queue
     - four entries from the descriptor engine to the link engine: chain
       free, reference drop, reference count or walk, with head cell, last
       cell and cell count
   * - port view (flops)
     - ``port_up`` and ``port_blocked`` as the engines use them, and the
       pending splice

A descriptor is one copy of a frame in one queue. A frame sent to k ports
has k descriptors and one chain of cells. Only flooded frames (more than one
planned copy) use the reference count.

Operations
----------

Two engines run side by side, one per RAM. The link engine owns the link RAM
and the cell free list. The descriptor engine owns the descriptor RAM, the
descriptor free list, the queues and the dispatched state. Each engine runs
one operation at a time, so every operation sees the whole effect of the one
before it on its own side. Work that the descriptor engine passes to the
link side goes through the hand-over queue, in order.

Each engine has a pick stage that chooses its next operation in the last
cycle of the current one, from the state of that cycle, so there is no idle
cycle between operations. Because that state can still change in the last
cycle, every operation tests its own condition again in its first cycle and
ends at once, without effect, if it no longer holds.

* The link engine takes, in this order: the head of the hand-over queue, and
  an ``alloc``, ``next`` or ``discard`` at the head of a request buffer
  (round robin over the four slices).
* The descriptor engine takes, in this order: a pending splice, a cancel for
  a drained port, the end of a cancel, a dispatch (round robin over the eight
  ports), and an ``enqueue``, ``done``, ``cut``, ``whole`` or ``left`` at the
  head of a request buffer (round robin over the slices). It takes a request only while the hand-over
  queue has two free entries, one for the operation ending in that cycle and
  one for the request, so that an operation never waits for room.

A request buffer hands out its entries in order, so a request waits while
the one ahead of it waits for its engine. No request is taken before the
free lists are built.

An SRAM read issued in cycle n returns its data in cycle n+1, where it goes
into a register through at most three multiplexer levels. The kit's
slow-corner Liberty gives 6.4 ns for the 512x32 and 6.3 ns for the 512x16
from clock to data, so about 1 ns is left before the capturing register.

.. list-table::
   :header-rows: 1

   * - operation
     - engine
     - cycles
     - RAM accesses
   * - alloc
     - link
     - 2
     - read ``link[free_head]``, then write ``link[previous]`` when previous
       is valid
   * - next
     - link
     - 2
     - read ``link[cell]``
   * - discard
     - link
     - 1
     - write ``link[free_tail] = head`` (none if the list is empty)
   * - chain free (done of a single copy)
     - link
     - 1
     - write ``link[free_tail] = head``
   * - reference drop (done of a flooded frame)
     - link
     - 3
     - read ``link[head]``, then write count - 1 or free the chain
   * - reference count (flooded enqueue)
     - link
     - 1
     - write the count into ``link[head]``
   * - walk (enqueue with no copy made)
     - link
     - 2 x (cells - 1) + 1
     - walk the chain to its last cell, then free it
   * - enqueue
     - descriptor
     - 3 per copy, 2 for a copy that follows one to an empty queue
     - per copy: read the free head, write the descriptor, write
       ``desc[tail].next`` when the queue is not empty
   * - enqueue, no copy made
     - descriptor
     - 2
     - a read of the free head, then the walk is handed over
   * - dispatch
     - descriptor
     - 1
     - read the head descriptor
   * - done
     - descriptor
     - 1
     - write ``desc[free_tail].next = d``, then the chain free or
       reference drop is handed over
   * - whole
     - descriptor
     - 1
     - none; the queue head moves on and the descriptor is parked
   * - left
     - descriptor
     - 3
     - read the parked descriptor, then as a done
   * - splice
     - descriptor
     - ``PRIORITIES``
     - one write ``desc[tail_o].next = head_f`` per priority where both
       queues hold frames
   * - cancel, end of cancel
     - descriptor
     - 1
     -

A 64-byte unicast frame costs alloc and chain free on the link side, 3
cycles and 2 RAM accesses, and enqueue, dispatch and done on the descriptor
side, 5 cycles and 5 RAM accesses (4 when its queue was empty). The busier
engine therefore needs half of the 10 cycles in which the node takes such a
frame. ``PRIORITIES`` changes only the length of a splice, and throughput
does not depend on it.

When nothing waits, the answer to an ``alloc`` is on ``qrsp_valid`` 3
cycles after the request was on ``qreq_valid``, and the dispatch that follows
a ``done`` on the same port 5 cycles after the ``done``.

Enqueue
~~~~~~~

The first cycle builds the copy mask from the request's mask, and reads the
free descriptor head at once, so that the first descriptor can be written in
the second cycle:

1. A ring port in the mask that is blocked or down is replaced by the other
   ring port if that one is up and not blocked.
2. The receive port is removed. A frame with more than one port left is a
   flooded frame.
3. A port keeps its copy if it is up, not blocked, and its queue of index
   ``(pcp * PRIORITIES) / 8`` holds fewer than ``queue_limit`` frames. A
   frame in flight still counts in its queue; a parked frame does not, since
   its ``whole`` has moved the queue head on.
4. The copies carry the twin mark when both ring ports keep one and at least
   two descriptors are free, so that a twin is never left without its
   sibling.

Copies are then made in port order, while descriptors are free. A copy that
finds no free descriptor is dropped like one for a full queue. A flooded
frame hands its reference count to the link engine with its last copy. When
no copy is made, the link engine walks ``link[]`` from the head for
``ceil(length / 64) - 1`` steps to find the last cell and frees the chain,
because the enqueue request does not carry the last cell.

Dispatch and done
~~~~~~~~~~~~~~~~~

A port is dispatched when it has nothing dispatched, its slice is not
fenced, it is up and not blocked (or drained), and one of its queues holds
a frame. The highest such queue's head descriptor is read and sent with
``skip`` = 1 if the port is drained, or if the copy is a twin whose origin is
the other ring port. The descriptor stays at the head of its queue until its
done. A ``done`` frees its port for the pick in its own cycle.

The read data of a dispatch goes unchanged into the dispatched state in the
cycle after the read, with the twin and origin marks and whether the port
was drained, and the skip flag is formed from those registers. The
descriptor SRAM's data arrives about 6.8 ns after the clock at the slow
corner, so no logic may stand between it and a register. The dispatch
answer goes out from the dispatched state, at the earliest in the cycle
after the read data. The link engine's answers have the response register
of a slice first, so when the link engine answers the same slice, the
dispatch answer waits. No dispatch answer is sent while a
splice or cancel runs, so that an answer and a cancel of the same frame
never reach the slice in one cycle.

A done on a port with nothing dispatched is ignored. Otherwise the head is
popped, the descriptor is freed, one reference is dropped, and the chain
free (single copy) or the reference drop (flooded frame) is handed over. The
cells of a frame therefore return to ``FREE_CELLS`` a few cycles after its
descriptor returns to ``FREE_DESCS``, once the link engine reaches the item.
Both counts are exact for their own lists in every cycle.

The new head is the next field read at dispatch, which is stale when the
frame was the tail of its queue at dispatch and a frame was appended while
it was in flight. Every append to a queue of one frame that is in flight
therefore writes the new descriptor into the dispatched state as well
(bypass), and the bypass wins over read data that arrives in the same
cycle. Both appends do this: the enqueue and the splice.

Splice
~~~~~~

``splice_valid`` is registered as a pending splice, which the descriptor
engine takes before anything else. The splice from ring port f to o first
ends the frame dispatched on f, then moves f's queue of each priority behind
o's queue of the same priority, one priority a cycle. If the dispatch answer
of that frame has gone out, it is cancelled (pulse on ``qrsp_cancel``,
dispatched state cleared). If not, the dispatch is taken back without a
cancel, since the slice never saw it. Either way the frame is still the head
of f's queue, so o sends it from its start.

The engines' port view is a register that follows ``port_up`` and
``port_blocked`` one cycle late. The ring manager changes them in the cycle
of ``splice_valid``, and in that cycle the pick already prefers the splice.
An enqueue prepared before the splice therefore uses the old state and lands
on f, and its frame is moved with f's queue. An enqueue prepared after it
uses the new state and lands behind the moved frames. This holds only if the
port state and ``splice_valid`` change in the same cycle.

Drain and cancel
~~~~~~~~~~~~~~~~

A port is drained when it is a plain port and down, or a ring port that is
down while the other ring port is down or blocked. A drained port's frame
in flight is cancelled (or taken back, as above, if its answer has not gone
out), its queued copies are dispatched one by one with ``skip`` = 1, and new
copies to it are dropped at enqueue.

A cancel starts a fence on its slice. Every request already in the slice's
buffer, and every request driven in the cycle of the cancel or the four
cycles after it (up to the third cycle after ``qrsp_cancel`` is high), is
marked. While a marked request waits or the four cycles run, no port of
that slice is dispatched and no cancel ends. A done that crossed the cancel
is such a marked request.

The port answers each cancel once, with a done that crossed it, a ``cut``
(op 5) or a ``whole`` (op 6). A frame whose last beat had been offered
before the discard reached the last station leaves whole. The port answers
it with ``whole`` as soon as the last station has judged it, and sends
``left`` (op 7) when the MAC takes that beat, which can be long after the
fence. The port gets no dispatch, and its cancelled frame stays dispatched,
until the answer is taken from the buffer:

* after a drain cancel the dispatched state stays (marked cancelled), so a
  done pops the frame that did leave. A ``whole`` takes the frame out of its
  queue as a done does, but parks its descriptor number instead of freeing
  it, so the copies behind it are dispatched as skips while the MAC holds
  the last beat. The ``left`` reads the parked descriptor and frees the
  descriptor and the cells. The frame is returned to the idle head of its
  queue only when the answer is a cut and the fence has ended.
* after a splice cancel the frame has moved, so a done, ``whole`` or
  ``left`` is ignored.

Each port parks at most one frame, because the port starts no frame that
sends beats before its ``left`` has gone.

Init
~~~~

After reset both RAMs are written in parallel for 512 cycles
(``link[c] = c + 1``, ``desc[d].next = d + 1``), then both lists hold 512
entries and ``init_done`` rises.

Rules for the neighbours
------------------------

The queue manager depends on these rules. They are part of the slice and
ring manager specification.

* A transmit port answers each cancel exactly once, with a cut or, for a
  frame that leaves whole, with ``whole``. A done already sent when the
  cancel arrives is the answer. Each ``whole`` is followed by one ``left``,
  once the MAC has taken the frame's last beat, and no frame of the port
  that sends beats starts before it.
* A cancel during a skip walk ends the walk, and the port answers it with a
  cut.
* ``discard`` carries in ``length`` 64 for each cell held in the chain,
  less one, so that the cells freed are ``ceil(length / 64)``. It does not
  carry the bytes received: a frame cut at 2,000 bytes holds 32 cells, and
  64 x 32 = 2,048 does not fit the 11-bit field, while 2,047 does.
* The ring manager orders at most one splice until the queue manager has
  started it. The longest descriptor engine operation ahead of a splice is
  an enqueue of seven copies, 21 cycles.
* ``cell2`` of an enqueue is not used. The count is written into
  ``link[head]`` with a bit mask.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - done and splice on one port
     - the frame is sent again on the other ring port. The cancelled port's
       done, ``whole`` and ``left`` are ignored, so the frame can leave twice, once on each port, or
       twice on one port after a second splice brings it back.
   * - splice or drain just after a dispatch, before its answer
     - the dispatch is taken back without a cancel and the frame is sent
       from the head of its queue as if it had not been dispatched
   * - done and drain cancel on one port
     - the port's answer decides. A crossing done completes the frame, and
       so does the ``left`` after a ``whole``. After a cut, the frame is
       released with a skip dispatch (or sent, if the port is back up
       first).
   * - enqueue and splice
     - serialized. An enqueue before the splice moves with it, and one
       after it is substituted and queued behind the moved frames.
   * - enqueue and a dispatched tail
     - the bypass updates the dispatched next field
   * - enqueue and done of one flooded frame
     - the reference count goes into the hand-over queue before the
       frame's first dispatch, so it is written before any reference drop
       reads it
   * - alloc and free on a list of one or no entry
     - serialized in the link engine. A pop of the last entry leaves the
       head undefined, and the next push sets it.
   * - frames from one receive port to one queue across a splice
     - kept in order, except that a frame moved by a splice can leave after
       a later frame that was queued to its first port once that port was
       back (ring opens, port 0 recovers, ring closes)

Protocol models
---------------

Two Murphi models in ``model/`` check the protocol: one of the messages
between slices, queue manager and ring manager, in which an unexpected
message is an error, and one of the two engines cycle by cycle with their
RAMs, registers, pick stages, hand-over queue and answer stage.
``make model`` runs both with rumur. Both check:

* ownership. Every cell is on the free list or in exactly one frame, and
  every descriptor on its free list, parked or in exactly one queue. No
  port parks a second frame. The counts are
  exact and nothing is freed twice.
* data. The transmit side reads only cells of the frame it was given, and
  the frame is still stored while it is read. The last cell of a done is
  the frame's.
* order. Inside every queue, frames of one receive port keep their order,
  except after a splice as described above. A dispatched frame is the head
  of its queue. A frame is sent at most once per port unless a done crossed
  a splice's cancel.
* progress. From every state all frames can leave or be released
  (liveness), and no state is stuck. A drained port whose line holds a
  frame let go whole, with a copy queued behind it, always has an answer
  on its way that does not wait for the MAC.

The pipeline model also checks that the reference count read by a
reference drop equals the copies still queued plus the drops still waiting
in the hand-over queue, that a chain is freed only after the last copy's
done, that no cancel goes out for a dispatch that was never answered, and
that no slice gets a dispatch answer and its cancel in one cycle.

Both models start with ring port 1 blocked (ring closed) and let the ring
manager fail a ring port, fail the other one while the first is down (so
that a ring port is drained with a frame in flight), bring them back and
close the ring (splice from port 1). A cancel that meets a frame before its
last beat is in the line cuts it; one that meets it after may find it
whole or cut it, chosen freely.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time (4 threads)
     - result
   * - ``qm_messages.m``
     - 3 ports, 2 priorities, 3 cells, 3 descriptors, queue limit 2,
       channels of 1 message, port 2 receives 2 frames of 1 or 2 cells,
       port 0 one single-cell frame to port 1, 2 ring failures
     - 5,249,447
     - 169 s
     - no error
   * - ``qm_pipeline.m``
     - 3 ports, 2 priorities, 3 cells, 3 descriptors, queue limit 2,
       buffers of 2 entries, hand-over queue of 3 entries, port 2 receives
       a frame of 1 or 2 cells at priority 0 and one of 1 cell, 2 ring
       failures
     - 2,220,437
     - 221 s
     - no error

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Both models were cut down to finish within five minutes.

* The message model has channels one message deep. The frame from port 0
  is a single cell to port 1, and a frame's leaving and its done are one
  step, as are the MAC's take of a last beat held after a ``whole`` and
  the ``left``. No
  frame ends bad, so a discard comes only from a frame that ran out of
  cells. It sees the queue manager's operations as atomic, so the engine
  split and the answer timing are checked only in the pipeline model.
* The pipeline model has only port 2 receiving, so two receive ports never
  meet on one queue in it. The message model covers that on port 1. Its
  buffers hold 2 entries, not 4, and its hand-over queue 3, not 4, so the
  descriptor engine takes a request only while the queue holds at most one
  item. Credits return in the same cycle, the picks are fixed priority
  instead of round robin, the fence window is 2 cycles and the slice sees
  a cancel in the next cycle. Its ``left`` takes 2 cycles (read, then
  free) instead of 3, and a dispatch held behind a ``whole`` starts in the
  cycle of the ``left``, one cycle early.
* Neither model runs the initialization, the queue index mapping of
  ``pcp``, frames over 2 cells, or more than 3 cells and descriptors.
* Neither model drains plain port 2, which receives only, or times the
  last station's answer on ``tx<k>_whole``. A cancel of a held dispatch is
  modelled as the cut of a frame being sent. The pipeline model's port
  waits for that answer without the four-cycle bound and, with a credit,
  drives its cut in the cycle after the cancel.

Findings
~~~~~~~~

Each counterexample below is a testbench case. The first three came up
while the models were written and changed the design or this page. The
mechanisms of the others were in the design before the models checked
them. Each was taken out of a copy of the model (``SPLICE_BYPASS``,
``FENCE``, ``ANSWER_HOLD``, ``WITHDRAW``, ``HANDOVER_ORDER``,
``CANCEL_ANSWER`` or ``WHOLE_ANSWER`` set false, or
the splice placed after requests in the pick) to show the counterexample
that it prevents.

.. list-table::
   :header-rows: 1

   * - model
     - counterexample
     - stimulus
     - decision
   * - messages
     - a frame is sent twice on plain port 2
     - frame to port 2 is dispatched and its done issued, port 2 goes down
       before the done is served (drain cancel, done ignored), port 2 comes
       back and the frame is sent again
     - a drain cancel keeps the dispatched state until the fence ends, and
       a crossing done completes the frame
   * - messages
     - a frame is sent twice on ring port 0
     - ring closed, frame on port 0 done just as port 0 fails (splice to
       port 1, done ignored), port 0 recovers, the ring closes and the
       splice brings the frame back to port 0
     - accepted, since a frame caught by a splice is replayed. The window is
       the few cycles before the discard reaches the last station.
   * - messages
     - frames of port 2 leave port 0 out of order
     - frames A and B from port 2 to port 0, A queued, port 0 fails (A to
       port 1), port 0 recovers, B queued to port 0, the ring closes and A
       lands behind B
     - accepted and stated as the order rule across a ring change
   * - both
     - the done after a splice pops to a stale next descriptor
     - ring open, a flooded frame from port 2 is in flight on port 0 as the
       only entry of its queue, port 1 fails (or the ring closes), done on
       port 0
     - the splice writes the dispatched next field (splice bypass)
   * - both
     - a stale done frees a frame that is being walked (messages) or a
       frame is sent twice (pipeline)
     - frame to port 2 done as port 2 goes down, the cancel ends at once,
       the frame is skip-dispatched, and the stale done frees its cells
       while the slice walks them
     - fence on the slice until every marked request is served
   * - pipeline
     - an enqueue overtakes the frames of the splice it follows
     - ring closed, frames A and B from port 2 to port 0, A queued, port 0
       fails while B's enqueue waits. With the splice taken after requests,
       B is substituted to port 1 and A is moved behind it.
     - the pick takes a pending splice first
   * - pipeline
     - a slice gets a dispatch answer and its cancel in one cycle
     - frame from port 2 to port 0 dispatched, port 0 fails so that the
       splice runs in the cycle in which the answer would go out
     - no dispatch answer while a splice or cancel runs
   * - pipeline
     - a cancel goes out for a dispatch that the slice never saw
     - as above, with the answer held back
     - a dispatch whose answer has not gone out is taken back without a
       cancel
   * - messages
     - a frame is sent twice on ring port 1 while it is drained
     - ring port 0 fails (splice), a frame from port 0 to port 1 has every
       beat in the line when port 1 fails, the cancel finds it whole and no
       done comes, the cancel ends, port 1 recovers and sends it again
     - each cancel is answered with a done, a cut or a ``whole``, and the
       port gets no dispatch and its frame is not returned until the
       answer
   * - both
     - a drained port's queue waits for the MAC (123,851 states in the
       message model, 55,100 in the pipeline model, with ``WHOLE_ANSWER``
       false)
     - ring port 0 fails, frames from port 2 are substituted to port 1,
       the first has every beat in the line when port 1 fails, and the
       cancel finds it whole. With the done as the answer, nothing behind
       it is released until the MAC takes the last beat.
     - a frame that leaves whole is answered at once with ``whole`` and
       parked, and its ``left`` frees it once the MAC has taken the beat
   * - pipeline
     - a reference drop reads a count that is not yet written
     - flooded frame from port 2, its copy dispatched and done while the
       count still waits behind another item in a hand-over queue without
       order
     - the hand-over queue keeps its order
