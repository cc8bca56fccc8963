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
