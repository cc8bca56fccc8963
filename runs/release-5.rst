release-5: a downed port's copies behind a frame that leaves whole are released without the MAC
================================================================================================

Cause
-----

The cancel answer of release-4 kept a downed port's whole queue, and with
it the frame buffer, for as long as its MAC held ``tready`` low, when the
drain cancel found the frame in flight with its last beat offered. The
port went from ``JUDGE`` back to ``SENT`` and reported the frame's done
only when the MAC took that beat, and the queue manager gave a port no
dispatch while the answer to its cancel was owed (``answer_owed``), so no
skip dispatch released the copies queued behind the frame. With 16 frames
queued to port 3 and its MAC stalled on the first frame's last beat,
``FREE_CELLS`` stayed at 24 for 27,041 cycles after the fall, and five of
eight frames between two other ports were dropped for lack of cells. The
same held on a drained ring port. The queue manager notes described the
wait, against Switch core interface, Port down.

Mend
----

One RTL change in three commits (d5558a1, c677778, 97fdd26):

- A port whose cancel finds the frame whole answers at once with the new
  request op ``whole`` (6), with the frame's last cell, and goes idle with
  the last beat still in the line. It takes and releases skip dispatches
  while the MAC holds that beat, and sends the new op ``left`` (7) once
  the MAC has taken it. A dispatch that sends beats, the abort beat and a
  test frame wait for the ``left``, since the abort beat owed by the
  cancel waits for it.
- The queue manager takes ``whole`` as the cancel's answer. It moves the
  queue head on as a done does but parks the frame's descriptor number
  (one frame a port), so the port is dispatched again at once. ``left``
  reads the parked descriptor and frees the descriptor and the cells (or
  drops one reference of a flooded frame). After a splice both are
  ignored, as a done is.
- c677778: the ``left`` stays owed until the queue manager's channel has
  taken it, and no dispatch starts while a request waits in the port's
  register, since a start or a cancel's cut would overwrite it (found by
  reading the RTL against the updated protocol models).
- 97fdd26: the frame and test-frame starts no longer test the owed
  ``left`` themselves, because the abort beat that the cancel leaves owed
  already holds them (found by the slice bench: the terms changed no run).

A frame that leaves whole still keeps its 8 cells and descriptor until
the MAC takes its last beat, as Port down states.

Tests
-----

Written from the interface by someone other than the RTL's author.

Top bench, run ``switchover,done_at_mac,held_dispatch,resend_after_flap,flap_sweep,release_behind_whole,release_behind_whole_ring``
(commit 93a7fd2): port 2 queues a 494-byte frame and fifteen of 2,000
bytes to port 3 (to ring port 0 with ring port 1 down, in the ring test),
the MAC takes all but the last beat of the first and stalls, and the link
falls. The fifteen copies behind it must be free within 4,300 cycles
(``FREE_CELLS`` 504, ``FREE_DESCS`` 511), eight frames from port 5 to port
6 must all be sent, and the held frame keeps its cells until the MAC takes
its last beat and then leaves once, whole. On 616fe9f::

    ERROR cycle 70804: release_behind_whole: FREE_CELLS 24 FREE_DESCS 496 at cycle 4334 after rx3_link fell, 504 and 511 expected by cycle 4300
    ERROR cycle 75308: release_behind_whole: tx6 sent 3 of the 8 frames from port 5
    ERROR cycle 94642: release_behind_whole_ring: FREE_CELLS 24 FREE_DESCS 496 at cycle 4334 after rx0_link fell, 504 and 511 expected by cycle 4300

On the mended RTL (``signoff run signoff/ecn_switch.toml --only
lock,design,bench,coverage,mutants`` at c76bed7, bench 16 of 16)::

    release_behind_whole: the 15 copies behind the held frame released 3934 cycles after rx3_link fell
    release_behind_whole_ring: the 15 copies behind the held frame released 3935 cycles after rx0_link fell
    flap sweep: 34 frames left whole, 15 were cut and sent again, 11 cut and released

``resend_after_flap`` and ``flap_sweep`` pass as before.

Slice bench (commit a7000bd, new run ``whole``): the bench's last station
answers each discard on ``tx<k>_whole`` 1 or 2 cycles late, and its queue
manager model takes ``whole`` and ``left``. Cases: skips behind a frame
let go whole released while the MAC holds its last beat, on both ports;
a non-skip dispatch held until the ``left``; a held dispatch cancelled
while the ``left`` is owed, cut and released, with one ``left``; a cut
when more than the last beat is in the station. On 616fe9f five of the six
cases fail (38 errors), for example ``ERROR cycle 1331: whole_skips tx1: 0
of 3 skips behind the frame let go whole were released while the MAC held
its last beat``, and the ``transmit`` run fails three late cancels that
now get ``whole`` and ``left`` where they got a done. On the mended RTL
``signoff run signoff/ecn_slice.toml --only bench,coverage`` passes (15 of
15), the bench alone covering 99.2% of lines and 98.9% of branches.

Queue manager models
--------------------

Both Murphi models follow the new answer (commit d746852), with
``WHOLE_ANSWER`` = false for the old one, and check a new invariant: a
drained port whose line holds a frame let go whole, with a copy queued
behind it, has an answer on its way that does not wait for the MAC. With
the old answer it fails (message model 123,851 states, pipeline model
55,100). With the new one, ``make -C model THREADS=4``: ``qm_messages``
5,249,447 states in 169 s and ``qm_pipeline`` 2,220,437 states in 221 s, no
error. The pipeline model's first frame now goes to priority 0 only, to
keep its run within five minutes.

Figures measured for the interface
----------------------------------

Measured on the RTL of c76bed7 and of 616fe9f by simulating it at its
ports (Verilator, the scratch tests of release-4 beside each commit's top
bench, outside the repository). Every figure that the mend had to keep is
the same on both:

========================================================  ====================================================
figure                                                    value on both commits
========================================================  ====================================================
least ``RING_INTERVAL`` with data frames on a ring port   25 (MAC ready every cycle), 40 (every other)
cancel at a switchover, no load                           last data beat 8 cycles after the link's fall
cancel under load                                         last data beat within 22 to 28 cycles of the fall
                                                          (29 stated)
release of a downed port, 16 copies of 2,000 bytes        4,159 cycles, the MAC taking or stalled from the
                                                          first beat
flush under traffic                                       561 cycles; 1,174 to 1,201 with the table load on
                                                          one bank
sustained workload, latency (sign-off's bench)            9.62 cycles a 64-byte frame, 7 cycles
========================================================  ====================================================

With the MAC stalled on the first frame's last beat, 616fe9f freed nothing
in 8,037 cycles, and c76bed7 freed the 480 cells behind it in 3,901 cycles
(15 copies at 8 a cell and 3 a copy give 3,885) and the held frame 12
cycles after the MAC took its beat. The scratch ``cancel_load`` test
needed frames of at least 18 bytes at a queue limit of 16, since its
model cannot mark shorter broadcasts as optional after a link change; that
holds on both commits.

Layout
------

Both levels were built again from synthesis in the clone under
``/var/cache``, the slice at 4 threads and the top at 11. The slice builds
on the RTL of d5558a1 and c677778 were stopped for the commits that
followed them. The third took the slice from synthesis to its views between 01:44 and 02:27
(21,670 cells at synthesis, against 21,774 on the RTL of release-4). Its
sign-off failed on one capacitance check::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input12512/X 300.9 fF (at most 300)

``input12512`` is a ``buf_1`` port buffer on the ``station`` bus, whose
nets are long. The ECO rounds upsize only drivers that their own extraction
puts over the limit, and the second round's extraction had this one under
it while it listed three of its neighbours on the bus. The slice's rounds
now also run ``repair_design -cap_margin 3`` (commit d0215a6): the first
round found 24 drivers within the margin and buffered 26 nets, the second
10 and 11. The slice was rebuilt from its first ECO round (03:06 to 03:23),
and its sign-off then passed electrical with every other check.

The top's placement on the first slice's early views gave -0.821 ns at
``u_qm.qrsp_cell[16]`` (the link SRAM's read data through the answer
multiplexer, -0.221 ns in release-4). Its global route stopped twice in the
timing repair with a wrapped edge usage::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (244, 406) usage=65535 limit=2800

first with the design and timing repairs in one incremental route, then
with the design repair's route closed before the timing repair's. The
timing repair now runs outside an incremental route, on the routes as they
stand, and the design is routed again after it (commit 34990f7). Setup
went from -0.898 ns before the repair to +0.001 ns on the repair's own
parasitics and to -0.243 ns (TNS -7.0 ns) on the new routes, with hold at
+0.026 ns and no overflow; release-4 read +0.009 ns there. The worst paths
are the queue manager's descriptor engine pick, from a queue count to a
request buffer's read index (-0.24 ns) and from ``temp_port`` to a
dispatched next field (-0.21 ns). The detailed route was started on them,
since the ECO rounds of release-4 took -0.501 ns to +0.100 ns on their own
timing.

Slice sign-off
--------------

On the final slice of commit 34990f7's flow (RTL of 97fdd26)::

    SIGNOFF PASS ecn_slice: 28 passed                        (plain, --record, to 03:58)
    SIGNOFF PASS ecn_slice: 29 passed                        (release, 04:32 to 05:01, commit 6b6c020)

    figures: synth_cells=21667 power_mw=44.612 setup_slack_ns=0.07724
             hold_slack_ns=0.044156 bench_cycles_per_frame=9.62
             bench_latency_max_cycles=7

Mutants at the slice: 28 of 30 and 20 of 20 (survivors: the ``IDLE`` case
match for ``cell_number`` and ``dst_hit[1]`` inverted in the lookup). At a
release only the slice's own bench counts, which is the top bench as the
slice's design file lists its runs. The first release run (04:05) caught
25 of 30 with it and failed, since that list still held the runs of
release-3: ``whole_owed`` stuck at 0 is caught only by ``resend_after_flap``.
The list now holds the runs of the top's design file (commit 6b6c020),
and the second release run caught 26 of 30 (survivors: the left's
acceptance never clearing ``whole_owed``, which the bench allows since it
does not require the abort beat after a frame let go whole, the two above,
and ``pcp[1]`` stuck at 1 on a ring port, which the slice's extra bench
catches). Commit 8372d02, after that run, adds two cases to the extra
bench (a cut held dispatch stays cut; an own test frame is checked at one
delay whatever its length), which catch two mutants that only the top
bench caught before; the landing check runs them. Static
IR (``make report-ir``): VDD 0.935 mV (0.078%), VSS 9.83 mV (0.819%), SRAM
array supply 0.013 mV. Floorplan check on the final slice: pass, 55.4% of
the core. Scan shift on the final netlist: 4 chains of 1,210, 1,210, 1,210
and 1,207 flops.

.. image:: ecn_slice_release5.png

The final slice of this run, drawn from its GDS by KLayout (``make
layout-picture LEVEL=ecn_slice``).

Mutants at the top
------------------

On c76bed7 (``signoff run signoff/ecn_switch.toml --only
lock,design,bench,coverage,mutants``) the benches catch 26 of 30 and 18 of
20, which meets the bar, and the row of ``signoff/pending`` that listed
the miss of release-4 was removed. Survivors: ``tag_busy[19]`` of slice 2,
``ended`` of station 3 never reset, port 2's reset synchronizer's first
stage stuck at 1, and the buffer SRAM's read during a write (reasons in
release-4); control survivors 91 and 95 as before. The ``src_static``
mutant was set aside by rule and redrawn.

Top layout
----------

The top's detailed route on the final slice's views went 25,034, 13,941,
12,194, 1,051, 708, 692, 512, 447, 408, 183, 31, 3 and 0 violations, and
its antenna rounds ended at 0 (to 04:37). The first ECO round started from
-0.623 ns of setup (TNS -18.6 ns) and +0.018 ns of hold on the routed top's
extraction (release-4's first round started from -0.501 ns). It buffered
16 slice outputs (``bret_dst``, ``bret_valid``, ``xreq_bank`` and
``xreq_valid``, slews of 0.63 to 1.35 ns), added or removed 29 clock delay
buffers, sized setup to +0.108 ns on its own timing (24 cells up, 8 pin
swaps) and hold to +0.050 ns (79 buffers), and routed 205 nets again to 0
markers with no antenna round (to 05:11). The second ECO round, the
open-net stage, the final database and the top's sign-off had not run when
this record was written, and the stages up to the first round's database
are kept in the build folder.

Still open
----------

- The top of this RTL: ECO rounds, final database, sign-off plain and at
  release, flat timing, the own checks and the hand-off.
- The first slice build's sign-off failure on one driver's capacitance is
  mended by a margin in the ECO rounds, not by the extraction that the
  rounds read, which still reads under sign-off's on long port nets.
- The top bench does not require the abort beat after a frame let go
  whole, so a port that never clears its owed left survives as a mutant.
