release-4: a frame that left whole at a cancel is not sent again
================================================================

Cause
-----

A frame whose last beat the MAC took around the drain cancel of a port
going down was sent a second time, whole, on the same port when the link
came back before the frame was released. A cancel that reached the
transmit port in state ``SENT`` (every beat in the line, the done waiting
for the line to empty) moved it to ``DRAIN`` with no done and pulsed the
discard, but the discard reaches the last station 2 or 3 cycles later, and
a last beat offered to the MAC before then still leaves. A cancel in
``DONE`` cleared the port's done while it waited for a credit. In both
cases the queue manager kept the frame at the head of its queue, returned
it when the fence ended, and dispatched it again once the port was up.

Mend
----

One RTL change in three commits (4cf4014, 49528a6, and the queue manager's
answer wait in the first):

- The last station answers each discard on the new slice input
  ``tx<k>_whole`` when the frame's last beat had been offered before the
  discard arrived. A cancel in ``SENT`` moves the port to ``JUDGE``, which
  waits four cycles for that answer (three on ports 2 to 7, four on the
  ring ports through their relay): with it the frame goes back to ``SENT``
  and ends with its done when the MAC takes the beat, without it the frame
  is cut.
- A cancel leaves a port in ``DONE`` alone; its done stands.
- A transmit port answers each cancel once, with the done or with the new
  request op ``cut`` (5), and the queue manager gives that port no dispatch
  and returns no cancelled frame until the answer is taken. The rule that a
  crossing done must come within three cycles of the cancel is gone.
- 49528a6: a cancel in the cycle in which ``SENT`` reports its done is
  answered by that done (found by the slice bench, below).

Tests
-----

Written from the interface by someone other than the RTL's author.

Top bench, run ``switchover,done_at_mac,held_dispatch,resend_after_flap,flap_sweep``
(commit 2f31cd0):

- ``resend_after_flap`` follows the failing input cycle by cycle: port 7
  sends 167 bytes to a host on port 2, ``rx2_link`` falls with 38 of 42
  beats taken and rises 6 cycles later.
- ``flap_sweep``: 60 tries of one frame (60 to 400 bytes, random source
  port and priority) on ports 2 to 7 and on drained ring ports 0 and 1,
  the link falling from 12 beats before the frame's end to 4 cycles after
  it and staying down 2 to 40 cycles, with the MAC ready every cycle, every
  other cycle or at random.

On 42a80b0, before the mend::

    tx2 beats taken, in cycles from the link fall: 39 at 0, 40 at 1, 41 at 6, last 42 at 7, abort at 10, last 42 at 92
    ERROR cycle 25913: resend_after_flap: tx2 sent frame id 122 again (167 bytes whole, ending at cycle 25600) after the MAC took its last beat at cycle 25515
    ERROR cycle 25969: resend_after_flap: PORT_COUNT2 sent rose by 2, one frame left whole
    ERROR cycle 31681: flap try 8 (tx4, 247 bytes, 4 beats left, down 4 cycles, tready random): tx4 sent frame id 147 again (247 bytes whole, ...)
    ERROR cycle 46582: flap try 42 (tx0, 60 bytes, 4 beats left, down 3 cycles, tready high): tx0 sent frame id 181 again ...
    flap sweep: 33 frames left whole, 17 were cut and sent again, 10 cut and released

Nine of the 60 tries sent a frame twice (seeds 2 to 7: 7 to 11). On the
mended RTL both pass::

    tx2 beats taken, in cycles from the link fall: 39 at 0, 40 at 1, 41 at 6, last 42 at 7, abort at 14
    flap sweep: 34 frames left whole, 15 were cut and sent again, 11 cut and released

The bench cannot choose ``PRIORITIES`` (sign-off allows no parameter
override, and its model is built for 2), so the sweep runs at
``PRIORITIES`` = 2 only.

Slice bench (commits 5ddf68c, cc36bc2): its queue manager model now holds
a port's dispatches after a cancel until its one answer, accepts a cut only
as such an answer, takes a done after a cancel as the answer, and fails on
a second answer or none within 64 cycles. Fifteen more cancels in the
``transmit`` run (beats still in the station, 0 to 2 cycles after the last
beat left it, in the cycle of the frame's done) failed on 4cf4014 with
``ERROR cycle 12245: tx1 answered the cancel of cycle 12237 a second time,
with a cut``, which 49528a6 mends.

Figures measured for the interface
----------------------------------

Measured on the RTL of f2ecdf3 by simulating it at its ports (Verilator,
scratch tests beside the top bench, outside the repository), against the
figures that the mend had to keep:

========================================================  ====================================================
figure                                                    value
========================================================  ====================================================
least ``RING_INTERVAL`` with data frames on a ring port   25 (MAC ready every cycle), 40 (every other); 24 and
                                                          39 send no data frame
cancel at a switchover, no load                           last beat taken 8 cycles after the link's fall, at
                                                          most 9 beats after it (line full), abort beat 11
                                                          to 15
cancel under load (7-copy enqueue swept against the       reaches the port's output 28 cycles after the fall
fall)                                                     (29 stated)
release of a downed port                                  8 cycles a cell and 3 a copy (plus 15); 4,157 cycles
                                                          for 16 copies of 2,000 bytes to the last descriptor
flush under traffic                                       564 cycles; 1,179 to 1,199 with the table load on
                                                          one bank
sustained workload, latency (sign-off's bench)            9.62 cycles a 64-byte frame, 7 cycles
========================================================  ====================================================

The same runs showed that test frames falling due during a data frame
leave as one: at ``RING_INTERVAL`` 25 only 120 of 160 due test frames left.
Switch core interface says a test frame is sent every ``RING_INTERVAL``
cycles; that holds only for an interval longer than a data frame, and the
document has not been changed here. Not measured: the 7 cycles from
``ring_status[1]`` rising to the cancel when the ring closes, and any
``PRIORITIES`` other than 2.

Queue manager models
--------------------

Both Murphi models follow the answer rule (commit 1ce83c5). With the old
port and queue manager (``CANCEL_ANSWER`` = false) the message model
finds the defect::

    Assertion failed: qm_messages.m:603.5-79: frame sent twice on one port
    ring port fails r 0, qm splice, frame from port 0 to port 1 dispatched,
    tx step p 1 (SENT), ring port fails r 1, qm drain cancel p 1,
    slice takes a cancel whole, qm cancel ends p 1, ring port recovers r 1,
    qm dispatch p 1, tx step, tx frame leaves p 1
    263,919 states, 2 s

With the answer rule, ``make -C model THREADS=4``: ``qm_messages``
3,940,732 states in 110 s and ``qm_pipeline`` 2,086,209 states in 191 s,
no error. With the new port but without the gate on the return of a
cancelled frame, both models again send a frame twice on one port.

Layout
------

Built in the clone under ``/var/cache`` with the slice at 4 threads and
the top at 11. The first build of the slice (RTL of 4cf4014) was dropped
when the slice bench found the double answer; the top had then reached its
detailed route. The second (49528a6) took the slice from synthesis to its
views in 36 minutes (19:24 to 20:00).

Its sign-off failed ``slack`` on recovery alone::

    fail recovery/func/slow_1p08V_125C: -0.02733 ns (at least 0), rst_n to mgmt_rdata[28]$_DFF_PN0_/RESET_B; 27 of 2045 endpoints miss, by 0.3098 ns in all

The path runs from ``rst_n`` through 16 buffers of the reset tree (2.49 ns)
to the management read data, whose registers sit on the early ``port``
clock tap. The second ECO round's own timing read +0.028 ns on it, so with
the slice's setup margin of 0.0 ns nothing was repaired. In a scratch
session on that round's database, repair took the path as its worst
endpoint once the margin covered the gap. The slice's rounds now aim for
0.08 ns and size weak paths as the top's do (commit f2ecdf3): the first
round took the worst setup path from -0.176 to +0.041 ns on its own
timing, the second to +0.066 ns (``u_bank.u_engine.second_index[2]``
recovery).

Flat timing of release-3 put the same kind of path (the top's reset
synchronizer to ``u_slice0/.../RESET_B``) at +2.48 ns: ``rst_n`` reaches
the slices about 2.8 ns after their registers' clock, against the 5.0 ns
that the slice's input budget allows. The budget was left as it is.

Slice sign-off
--------------

On the final slice of f2ecdf3's flow, in the clone at f2ecdf3::

    SIGNOFF PASS ecn_slice: 28 passed                        (plain, --record, to 21:25)
    SIGNOFF PASS ecn_slice: 29 passed                        (release, 21:33 to 22:01)

    figures: synth_cells=21774 power_mw=44.633 setup_slack_ns=0.010838
             hold_slack_ns=0.050196 bench_cycles_per_frame=9.62
             bench_latency_max_cycles=7

Mutants at the slice: 28 of 30 and 20 of 20 (survivors: a lost reset of
``src_alternate_valid`` and the ``IDLE`` case match for ``cell_number``).
Static IR (``tests/report/ir_share.py``): VDD 1.05 mV (0.088%), VSS 8.91 mV
(0.742%), SRAM array supply 0.013 mV. Floorplan check on the final slice:
pass, 55.5% of the core. Scan shift: 4 chains of 1,205, 1,205, 1,205 and
1,202 flops.

.. image:: ecn_slice_release4.png

The final slice of this run, drawn from its GDS by KLayout (``make
layout-picture LEVEL=ecn_slice``).

Top layout
----------

The top was built beside the slice: synthesis (29,465 cells) and placement
on the slice's early views by 19:36, the clock tree and global route on its
final views by 20:58 (setup -1.072 to +0.009 ns by repair, 350 hold buffers
to +0.050 ns, no overflow). Its detailed route went 38,213, 13,798, 13,023,
2,369, 1,417, 1,152, 1,084, 1,047, 762, 371, 140, 55, 36, 36, 3, 3 and 0
violations (to 22:00), and the first antenna round (4 nets) went 2,060,
266, 190 and 0.

The run was stopped in the first ECO round's detailed route (22:41), to
give the landing checks an idle machine. The round had buffered slice 0's
outputs ``bret_dst[0]`` and ``bret_dst[1]`` (slews 0.65 and 0.77 ns), added
or removed 26 clock delay buffers, sized setup from -0.501 to +0.100 ns on
its own timing (22 cells up, 7 pin swaps) and freed 302 nets of their
wires. The routed database ``8_route`` of this run is the top's latest;
the ECO rounds, the open-net stage, the final database and the top's
sign-off have not run on this RTL.

Mutants
-------

The RTL change moved the draw at the top. On 7e2885b (``signoff run
signoff/ecn_switch.toml --only lock,design,bench,coverage,mutants``) the
benches caught 24 of 30 and 18 of 20. With the test below, the landing
check on a clean clone of d3bf848 (``env -u HOME CI=true bash .ci/run``,
from 22:41) caught 25 of 30 and 18 of 20, one short of the bar of 26, and
its other ten steps passed (``check: 10 passed, 1 failed``).
``signoff/pending`` lists the miss; with the row, the same step on a clean
clone of 48edce7 ends ``SIGNOFF PARTIAL`` with mutants open. The
survivors:

- ``u_slice3...src_static`` never reset, written by each lookup before
  the learn decision reads it, so its reset value is never read. The
  landing runs of release-3 set it aside by rule; on this RTL the tool's
  analysis did not end, also on an idle machine.
- ``u_slice2.u_client.tag_busy[19]`` stuck at 1: another free tag is
  taken, which changes an output only with 31 of 32 tags busy; a scratch
  bench saw at most 11.
- ``u_tx_station3.ended`` never reset: ``whole`` counts only in
  ``JUDGE``, and by then the frame's first beat has cleared the flag.
- ``u_rx_north0.u_credit.available[1]`` stuck at 0 in ``available != 0``:
  the relay north of slice 0 stops with 2 credits left, so port 0 buffers 2
  beats fewer than port 1. The new test ``receive_depth`` (commit ce150c7,
  run ``ring_close,receive_depth``) sends each port twelve 14-byte frames
  at a beat a cycle and requires ports 0 and 1, and ports 2 to 7, to take
  their bursts alike and at least the slice's 8 beats before ``tready``
  falls. Without the mutant: rx0 and rx1 take 14 beats before the fall and
  44 in 240 cycles, ports 2 to 7 10 and 40. With it::

      ERROR cycle 15600: rx1 took 14 beats before tready fell and 44 in all, rx0 took 12 and 42

- ``g_port_reset[2].u_reset.meta`` stuck at 1: port 2's stations leave
  reset one edge early, inside the initialization, where nothing they hold
  reaches an output.
- ``u_slice0.u_bank.u_buffer1`` read enabled during writes: the write's
  data passes to the read output, which the return path forces to zero for
  writes; a read's data is taken before any later write changes it.
