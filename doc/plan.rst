Switch core plan
================

The switch core ``ecn_switch`` is the whole switching fabric of an
eight-port Ethernet ring switch for rail vehicles, built in IHP SG13G2 and
clocked at 120 MHz. The MACs, the PHYs and the management CPU are its
neighbors on the die. Frames arrive from the MACs on eight 32-bit
AXI4-Stream ports, are stored in one frame buffer for all ports, looked up
in a 2,048-entry MAC table and queued by priority to their egress ports.
Ports 0 and 1 face the ring. A ring manager watches the ring with test frames,
blocks the redundant ring port while the ring is closed, and moves traffic
onto the other ring port when a link fails. Software reaches the core through
an AHB-Lite register port on its own 50 MHz clock.

What is seen at the ports and registers is specified in Switch core
interface. This plan gives the structure, the sizes and budgets behind it,
the floorplan and the clocking. The queue manager's state and protocol are
specified in Queue manager.

Levels and sizes
----------------

We build the core as two levels. The slice is hardened once and its abstract
is placed four times.

==============  ============================  =============  =========================================
level           instances                     planned cells  memories
==============  ============================  =============  =========================================
``ecn_slice``   ``u_slice0`` to ``u_slice3``  16,000 each    three ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``ecn_switch``  one                           15,000 own     ``RM_IHPSG13_1P_512x32_c2_bm_bist``,
                                                             ``RM_IHPSG13_1P_512x16_c2_bm_bist``
==============  ============================  =============  =========================================

That is about 79,000 placed cells and 14 SRAM macros. Each slice serves
two ports (slice s owns global ports 2s and 2s+1), parses and hashes headers,
and owns one bank of the frame buffer and one bank of the MAC table. The top
holds the 4x4 crossbar, the queue manager with its descriptor and link RAMs,
the ring manager, the AHB-Lite slave with the registers, and the register
stations of the MAC streams.

The specification's cell ceilings (32,000 for the slice, 30,000 for the
top's own logic) are twice the planned counts and bound synthesis only. The
size that the floorplan needs is held by the slice utilization target.

The number of priority queues per port, ``PRIORITIES``, is the sizing
parameter of the top: 4 is planned and 2 to 8 are accepted. It changes the
queue heads, tails and counters in flops and the width of the scheduler,
never the number of memory accesses per frame, so throughput does not depend
on it.

Data flow
---------

* A frame enters on ``rx<p>_*``, passes a register station in the south
  strip and reaches slice p/2 as local port p%2.
* The slice parses the header and hashes the destination and source
  addresses. It looks both up in the MAC table (two candidates each) and
  forms the egress mask.
* While the lookup runs, the receive port packs 32-bit beats into 64-bit
  words and writes them as 64-byte cells. Each cell comes from the queue
  manager's free list, and every write is acknowledged through the crossbar
  return path.
* At ``tlast`` the learn write is sent, or dropped when ``tuser`` marks the
  frame bad.
* Once every write of the frame is acknowledged, the slice enqueues the frame
  to the queue manager. A frame with an error, a frame that found no free
  cell and a frame cut at 2,000 bytes are discarded instead, and their cells
  go back to the free list.
* The queue manager schedules each egress port by strict priority. The slice
  that owns the egress port reads the cells back through the crossbar and
  sends them on ``tx<p>_*``. Once the MAC has taken the last beat it reports
  the frame done, and only then are the descriptor and cells freed.

Waiting for the last acknowledgement matters because returns from different
banks arrive in any order. Without it, a frame could be read out by its
egress slice before its last word has landed.

Memories
--------

Frame buffer
   512 cells of 64 bytes (32 KB). Word w (0 to 7) of cell c is held in bank
   w mod 4, buffer SRAM w div 4, at address c. A cell touches every bank
   twice, so buffer traffic is spread evenly whatever the port pattern.

MAC table
   2,048 entries, 512 in each slice's table SRAM, in the entry format of the
   interface. Two hash functions give two candidates, and the second bank
   always differs from the first. A lookup reads both candidates. A learn
   writes the first empty candidate or the older dynamic one.

Link RAM
   512x16 in the top. ``link[c]`` holds the next cell of a frame, or the
   next free cell while c is free. The free cells form one list with head
   and tail registers. A whole frame is freed with one write
   (``link[free_tail] = head``), because the egress slice reports the
   frame's last cell. The spare bits of ``link[head]`` hold the reference
   count of a flood frame.

Descriptor RAM
   512x32 in the top. A descriptor is one queue entry: next descriptor (9
   bits), head cell (9), length in bytes (11), flood copy flag and twin mark.
   Free descriptors are chained through the same next field, so the RAM is
   its own free list.

Queues
   ``PRIORITIES`` linked lists of descriptors per egress port, each with
   head, tail and count in flops. A queue holds at most ``QUEUE_LIMIT``
   frames.

Flooding
   A broadcast, multicast or unknown unicast frame is stored once and gets
   one descriptor on every port of its mask at the end of the frame. A full
   queue drops only its own copy. The cells are freed after the last copy is
   done. Ports that are down or blocked are left out of every flood mask.

Every SRAM is used through its wrapper (``ecn_sram_512x64``,
``ecn_sram_512x32``, ``ecn_sram_512x16``), which ties the BIST inputs
inactive.

Crossbar and latency
--------------------

The crossbar has one requester port and one bank port per slice, with 64-bit
request and return paths. Each slice merges its own requesters (two receive
ports, two transmit ports and the lookup engine) onto its requester port.
Every write returns an acknowledgement with its tag, so the return paths
carry read data and acknowledgements. Every boundary channel uses credits
and no ready signal crosses a partition boundary, so each boundary path is
register to wire to register.

A read passes eight register edges, which is 7 cycles from the request
register to the result register for every slice and bank without
contention:

====  ============================================  ======================================
edge  register                                      placed
====  ============================================  ======================================
0     request register                              requesting slice, at its port edge
1     crossbar request register, after arbitration  top, crossbar core at the inner corner
2     bank input register                           target slice, at its port edge
3     SRAM address capture                          target slice
4     read data register                            target slice, beside the SRAM pins
5     bank return register                          target slice, at its port edge
6     crossbar return register, after arbitration   top, crossbar core
7     result register                               requesting slice, at its port edge
====  ============================================  ======================================

The specification's bound is 9 cycles. The pipeline is the same for all
sixteen pairs and the two spare cycles are not spent on distance. The
farthest pair (slice 3 to slice 0, around the notch corner) must close with
the same stations as the nearest one, and the spare cycles stay free for a
register that a later timing report may ask for, such as one more stage
after arbitration. The latency probe (``PROBE_CTRL``) measures the count
on the same path that traffic takes.

Returns from different banks can meet at one requester after contention. The
crossbar serves them round robin and the tag restores the order inside the
slice.

Bandwidth and loads
-------------------

At line rate the node takes one 64-byte frame every 10 cycles. A frame
costs 8 word writes and 8 word reads in the buffer, and 5 table accesses
(two candidates for each of the two lookups and one learn write). In the
queue manager a unicast frame takes 5 descriptor accesses (take one from the
free list, write it, link it after the queue's tail, read it at dispatch,
return it) and 3 link accesses (take the cell, write its link entry, return
the chain). Queue manager gives the exact sequence.

====================  ==================  ===================  ====
resource              accesses per frame  slots per 10 cycles  load
====================  ==================  ===================  ====
bank request ports    21                  40 (4 ports)         53%
bank return paths     21                  40 (4 paths)         53%
one bank, worst hash  7                   10                   70%
descriptor RAM        5                   10                   50%
link RAM              3                   10                   30%
====================  ==================  ===================  ====

* Returns are as busy as requests, because every write is acknowledged.
* Buffer words are striped, so a bank always takes 4 of the 16 buffer
  accesses. The second table candidate is never in the first one's bank, so
  one bank takes at most 3 of the 5 table accesses, which gives the 70% row.
* A requester port carries a quarter of the node's traffic at most, because
  each port is held to its own line rate. Its load is the same 53%.

Flooding. A flood frame is written and looked up once, like a unicast frame.
Each copy costs its own descriptor and its own cell reads, and every egress
port is held to its line rate, so the sustained buffer load under flooding
is never above the unicast figures. The cost falls on the queue manager at
the end of the frame, where a frame flooded to seven ports takes seven
descriptors in a row (21 descriptor RAM cycles at three accesses a copy),
and each done updates the reference count in ``link[head]``. These bursts wait in the queue manager's input buffer behind
credits. A queue that reaches ``QUEUE_LIMIT`` drops its copy without an
access.

Flush. Each bank's table engine scans its 512 entries with a read and a
write each, 1,024 accesses in the worst case where every entry is
ring-learned. It takes 3 of every 4 table slots while flushing, so a bank
finishes in 1,024 x 4 / 3 = 1,366 cycles under full traffic. We plan for
1,400 cycles from the order, which leaves 34 cycles to carry the order to
the banks and the done back, against the specification's 1,500. During a
flush the lookups of a bank get one slot in four (25%), which is more than
the 12.5% that an even hash asks of it, and lookups wait for a slot when the
hash is skewed.

Initialization. After a core reset every bank clears its 512 entries and the
top writes 512 link and 512 descriptor entries, one write per cycle in each
SRAM and all in parallel. That is 512 cycles plus the reset synchronizer and
start-up, within ``INIT_CYCLES`` = 600 (5.0 us).

Ring manager and switchover
---------------------------

The ring manager runs in the top and uses slice 0, which owns both ring
ports, to build and recognize test frames. Its exact rules (manager and
client roles, test frames, blocking, ring-port substitution, switchover,
twin marks and ports that are down) are stated in Switch core interface,
section Ring. The points that shape the structure are:

* While the ring is closed, port 1 is blocked and passes test frames only.
  The ring opens on a timeout or when a ring link falls. Port 1 is then
  unblocked, an interrupt is raised and a flush is ordered.
* On switchover the failed port's queues are spliced onto the other ring
  port's queues of the same priority, one write per priority. Its frame in
  flight is cancelled with the abort beat, and a done for it is ignored. Because
  descriptors are freed only after transmission, that frame is still at the
  head of its queue and is replayed from its start.
* When the ring closes again, port 1's queues are spliced onto port 0 before
  port 1 is blocked, and the flush is ordered again.
* Ring-port substitution at enqueue is serialized with the splice, so no
  frame lands on a failed port after its queues have moved.
* A non-ring port that is down, and a ring port whose counterpart is also
  down or blocked, keep no frames. Their queued copies are released by skip
  dispatch, and dual-homed hosts move to their alternate port by lookup.

Enqueue, dispatch, done, cancel, splice and free form an ordering and replay
protocol. It is model-checked (``make model``) before its RTL is written,
with one model of the messages and one of the queue manager pipeline. Queue
manager gives the models and what they leave out.

Clocks, resets and modes
------------------------

==============  =================  ========================================================
clock           period             domain
==============  =================  ========================================================
``clk_core``    8.333 ns, 120 MHz  slices, crossbar, queue manager, ring manager, registers
``clk_fabric``  20 ns, 50 MHz      AHB-Lite slave, asynchronous to ``clk_core``
==============  =================  ========================================================

=====  ====================================  ===========  =============
mode   clocks                                ``scan_en``  ``test_mode``
=====  ====================================  ===========  =============
func   ``clk_core`` 120 MHz, ``clk_fabric``  0            0
       50 MHz
shift  both at 25 MHz                        1            1
=====  ====================================  ===========  =============

* The AHB-Lite slave crosses into ``clk_core`` with a request and acknowledge
  handshake through two-flop synchronizers (``ecn_sync``). The data is held
  stable while the request is up. Every crossing is bounded at 8 ns with a
  written reason in the constraints.
* Clock gates (``ecn_clock_gate`` on ``sg13g2_slgcp_1``) stop the datapaths
  of idle ports. Their test enable is ``scan_en``, so every flop shifts.
* ``rst_core_n`` and ``rst_fabric_n`` assert asynchronously and release
  through an ``ecn_reset_sync`` in their own domain. With ``test_mode`` high
  the reset is taken straight from the pin.

Core reset alone
~~~~~~~~~~~~~~~~

* Every ``clk_core`` register goes to its reset value, so ``rx<p>_tready``
  and ``tx<p>_tvalid`` are low, ``ring_status`` is 0 and ``irq`` is low. No
  stream port accepts a beat.
* The fabric side keeps running. An AHB access during the reset and the
  initialization that follows ends with an ERROR response.
* After release the core initializes for at most 600 cycles (see Bandwidth
  and loads). ``ring_status[3]`` then rises, and only then does
  ``rx<p>_tready`` rise.
* Frames in the switch are lost. Each receive port discards beats up to and
  including the first ``tlast``, which loses at most one frame a port. Each
  transmit port first sends one abort beat, which ends a frame that the
  reset cut at the MAC.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* The AHB slave returns to idle (``ahb_hreadyout`` high, ``ahb_hresp``
  OKAY). The core keeps switching and its registers keep their values.
* A core access that was in progress completes in the core and its result is
  discarded.
* The core side of the handshake drives a busy level. The fabric side's
  synchronizer resets to busy and no request is raised until busy is seen
  low. A late acknowledge from before the reset is therefore never taken for
  a new access, and an access in the first cycle after release waits with
  wait states until the core side is free.

Scan
----

The design is full scan with 20 chains. A chain has one clock, and no chain
ends on the first stage of a synchronizer.

===============  ======  ==============  ====================
where            chains  clock           ports
===============  ======  ==============  ====================
``u_slice<s>``   4 each  ``clk_core``    ``scan_in[4s+3:4s]``
top, core logic  3       ``clk_core``    ``scan_in[18:16]``
top, AHB slave   1       ``clk_fabric``  ``scan_in[19]``
===============  ======  ==============  ====================

``scan_out`` follows the same numbering. The slice declares its own
``scan_in[3:0]`` and ``scan_out[3:0]`` in its RTL, so that one abstract
serves all four positions. Shift runs at 25 MHz on both clocks.

Floorplan
---------

The sizes below come from an estimate of 20 um2 a cell. They are redone from
the first synthesis and fixed at RTL freeze.

Slice
~~~~~

* Three 512x64 SRAMs of 784.48 x 191.34 um are 150,100 um2 each and
  450,300 um2 together.
* The planned 16,000 cells are 320,000 um2. We draw the outline for about
  370,000 um2 of cells, which leaves about 15% for scan flops, the clock tree
  and the buffers that placement adds.
* At 1,100 x 1,420 um (1.56 mm2) that gives 820,300 / 1,562,000 = 52.5%
  against the 53% target. Utilization counts the SRAMs and the standard
  cells over the slice's core area.
* Pins are on the two 1,100 um edges only. The port edge (north in R0)
  carries the crossbar, queue manager, ring, configuration, clock, reset and
  scan pins. The stream edge opposite carries the two MAC streams.
* The SRAMs are stacked in one column against the west side, each with its
  pin edge facing the port edge and 53.46 um above it for the pins, tie
  cells and read data registers. From the port edge down they are the table
  SRAM, buffer SRAM 0 and buffer SRAM 1. The table comes first because its
  engine and the management port that it serves sit in the port band. The
  column is 784 um wide, and a strip of about 290 um east of it joins the
  stream band along the stream edge to the crossbar and bank band along the
  port edge.
* The router has no upright layer over an SRAM, so every wire between a
  lower channel and the rest of the slice leaves by the channel's east end
  and climbs the strip. Each input of a lower SRAM is buffered at its
  channel's mouth, the gates that join the two buffer SRAMs' read data stand
  at the upper mouth, and each lower channel's clock enters by one buffer
  there.

The L
~~~~~

The die is a square of side S with its northeast quarter notched for the
management CPU.

* Bottom row. Slices 1, 2 and 3 (ports 2 to 7) stand side by side in R0 with
  their port edges north, 50 um apart, on a south strip of about 60 um that
  holds the MAC register stations under their stream edges.
* Crossbar band. About 300 um high, between the bottom row and slice 0, under
  the notch. It holds the crossbar stations and the stream repeaters.
* Northwest quadrant. Slice 0 (ports 0 and 1) is placed MX with its port
  edge south, facing the same band. The streams of ports 0 and 1 climb the
  west margin to a second register station north of slice 0, about 3.5 mm
  in all.
* Top block. East of slice 0 along the notch's west-facing edge: the
  crossbar core at the inner corner, the queue manager with its two SRAMs,
  the ring manager next to slice 0, and the AHB-Lite slave and registers next
  to their pins.

Across, the bottom row needs 100 + 3 x 1,100 + 2 x 50 = 3,500 um. Up, the
south strip, a slice and the band need 60 + 1,420 + 300 = 1,780 um, and the
notch takes the upper half, so S = 2 x 1,780 = 3,560 um. The L is then
3/4 x 3,560 x 3,560 um2 = 9.5 mm2, of which the four slices take 6.25 mm2
and the top about 3.3 mm2. The top's own logic needs about 300,000 um2 of cells and
125,000 um2 for its two SRAMs.

The slice abstract is the same in all four places. Its budgets must hold in
R0 and MX, at the ends of the bottom row and next to the notch.

Channels and margins
~~~~~~~~~~~~~~~~~~~~

* Plain channels between partitions are 50 um, the specification's
  maximum. No stream crosses one.
* The west margin was planned at 100 um and is 200 um from run top-5 on
  (see below). It is not a channel. Streams run vertically on
  Metal2 and Metal4. A 50 um passage has about 124 usable tracks on those two
  layers, so the 100 um margin has about 248, against 162 wires for ports 0
  and 1 (81 each), which is 65%.

Crossbar band
~~~~~~~~~~~~~

The band is the only way from slices 0 and 1 to the crossbar core, because
top signals never cross a slice. Just west of the core it carries all of
both slices' port edge wires, counted from the slice port table of the
interface:

==========================================  ===============
group                                       wires per slice
==========================================  ===============
crossbar request, return, bank side         313
queue manager request, response, cancel     74
management access and result                145
port state, station, ring, flush, counters  77
total                                       609
==========================================  ===============

Two slices give about 1,220 wires. The band runs horizontally on Metal3 and
Metal5, each with a 0.48 um track pitch, so 300 um gives 1,250 tracks. That
is 97% before any usability adjustment, and about 190% of the usable tracks
by the count used for the west margin. Counting Metal1 as a third layer gives
65%, but Metal1 carries the cell rails and the stations' own wiring in the
band.

This was an open point of the floorplan. The global route of run top-4 (S
fixed at RTL freeze) overflowed on 2,434 tiles, 1,700 of them between the
east corners of slices 0 and 1, where 1,358 nets crossed x = 1,205 um.
Since S is set by the height and the north strip above slice 0 had 427 um
of which its stations use 170, run top-5 raised slice 0 by 200 um without
changing the outline: the band is 500 um high west of the column and 300 um
under the notch, and the crossbar's fence takes the column's foot up to
slice 0's port edge. In the same run the west margin went from 100 to
200 um, out of the 700 um that the bottom row leaves spare across: with the
first stations of ports 0 and 1 in fences 43 um wide, the margin's vertical
tracks ran out beside them and their own nets went round by the band (6 mm
of route for a net of 260 um). Global route of run top-5 ends with no
overflow.

Wire budget per hop
~~~~~~~~~~~~~~~~~~~

A slice output leaves by 3.0 ns after the clock and a slice input must
arrive by 5.0 ns. Every slice port is registered within about 100 um of its
pin. The binding hop is from a top register to a slice pin:

===================================  =====
item                                 ns
===================================  =====
slice input arrival after the clock  5.00
scan flop clock to output            -0.45
setup uncertainty                    -0.25
left for wire and crossbar logic     4.30
===================================  =====

Setup is taken at the slice register behind the pin. The 5% derate applies
to the delay spent inside the window, so a hop that needs 3.5 ns counts as
about 3.7 ns. The farthest hop runs about 2 mm, from the far end of slice
3's port edge to the crossbar core, plus the arbitration logic. It needs 3 to
3.5 ns, which leaves about 0.6 ns after derate. The farthest pair as a
whole is about 2.6 mm of wire over two hops.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the 512x64 gives data 6.4 to 6.6 ns after its clock. The
period less 0.25 ns uncertainty is 8.08 ns, so about 1.5 ns is left before
setup, derate and the skew between the SRAM clock pin and the read data
register, and about 1 ns of slack remains. The read data register must
therefore sit at the SRAM pins with no logic in front of it, and the SRAM
clock must not arrive late against it.

Pin edges
~~~~~~~~~

====================  =============================  ====
edge                  ports                          pins
====================  =============================  ====
south, in port order  MAC streams of ports 0 to 7    648
notch, west-facing    AHB-Lite                       86
notch, south-facing   ``irq``, ``ring_status[3:0]``  5
west                  clocks, resets, scan           46
====================  =============================  ====

The streams of ports 0 and 1 leave the south edge at the west margin, the
others under their slice's stream edge. ``clk_core`` enters on the west edge
where the crossbar band meets it.

Clock tree
~~~~~~~~~~

In the slice, ``clk_core`` enters by a root buffer at its pin. Its trunk
crosses the port band to the strip and runs down the strip to the foot of
the SRAM column, so no clock net crosses an SRAM. The sinks are split into
regions (the port band, the strip, the logic below the column, each lower
channel behind its mouth buffer, and each clock gate), and each region hangs
off the nearest trunk buffer by a tap of its own with its own tree. After the
trees are built, the early taps are delayed by chains of ``buf_4`` until each
region's mean register arrival meets the latest one at both corners. A gate
is thereby clocked early by its own tree's latency. Each SRAM also gets a tap,
delayed to 0.1 ns ahead of the registers, because the tree builder left the
SRAMs about 0.5 ns early, which their inputs would have lost.

The top's tree is built the same way. A spine of ``buf_16`` buffers, one
every 500 um, leaves the ``clk_core`` pin and runs east along the port's own
row, which lies in the channel between slice 0 and slice 1 and then in the
crossbar band. Points that the spine cannot reach straight up or down, past a
slice or an SRAM, are reached by corridors: uprights at the free x positions
(the west margin, the channels between slices, east of slice 3 and east of
slice 0), each one trunk shared by every point that uses it. The top's
registers and gates are split into regions by module, and a module wider or
taller than 700 um (the crossbar, the queue manager, the core registers) into
tiles of that span. Each region's path ends in hub buffers of at most eight
loads, and each hub drives the region's register tap and one tap for each of
up to seven of its clock gates, each with its own tree. Each slice and each
SRAM has a path and a tap of its own.

Balancing runs in two steps. First the taps of each hub are brought to the
latest of them, so that gated and free registers of a region meet. Then the
hubs, the slices and the SRAMs are brought to one target: a slice's clock pin
is due its own latency before the registers' mean arrival, as its timing
view states it (2.915 ns at the slow corner), and an SRAM 1.4 ns ahead. The
slices set the target, so the regions carry chains of 3 to 26 ``buf_4``.
The slice paths share the spine with the register hubs up to their branch,
which cuts the derate that slice-to-top paths pay on unshared clock paths.
``clk_fabric`` only reaches the AHB slave and its side of the handshake, and
gets the tree builder's own tree.

Power and layers
~~~~~~~~~~~~~~~~

=============  ====================================================
use            layers
=============  ====================================================
slice signals  Metal1 to Metal5
slice grid     Metal5 over the SRAMs' Metal4 supply pins, TopMetal1
               stripes as the slice's supply pins
top signals    Metal1 to Metal5, never over a slice
top grid       TopMetal1 and TopMetal2, joined to the slices'
               TopMetal1 pins, Metal5 straps over the top's SRAMs
=============  ====================================================

Static IR drop is limited to 3% per rail. The drops of the two levels add,
so each slice is given 1.5% and the top 1.5%.

First synthesis
---------------

The first synthesis of the full RTL replaced the estimates of 20 um2 a cell
(runs slice-1 and top-1 in the run records).

* The slice came to 21,335 cells, 33% over the planned 16,000 and under the
  ceiling of 32,000. Most of the excess is flops: the receive and transmit
  word buffers, the crossbar client's tags and lookup reorder buffer, and the
  table engine's pending writes. After scan replacement the cells take
  445,965 um2, and about 3,000 flops without reset add a tie cell each
  (24,190 um2). With 8% for repair and the three SRAMs, 53% utilization asks
  for a core of 1,804,036 um2. At the fixed width of 1,100 um (1,079.84 um
  of rows) the slice is 1,693.44 um tall instead of 1,420 um.
* The top came to 46,791 cells with four priority queues per port, three
  times the planned 15,000 and over the 45,000 that sign-off accepts at
  synthesis. The crossbar (about 14,500) and the queue manager (about
  15,400) took most of it. Every boundary hop carries credit buffers sized
  to its round trip, and the queues' heads, tails and counts are flops.
  Head registers and one-hot arbitration in the crossbar, one-hot FIFO
  pointers and ABC's ``&nf`` mapper then took the top to 31,738 cells (run
  top-2): queue manager 13,188, crossbar 7,854, stations 7,177.
* Two queues per port (``PRIORITIES`` = 2) take the queue manager down by
  about 3,000 cells at the same throughput, since the number of queues
  changes no memory access per frame, and bring the top nearest its plan,
  so 2 is the setting we take. The top then synthesizes to 29,295 cells
  (run top-3), still about twice its plan.
* With the taller slice, the south strip at 130.5 um and the band at 300 um,
  S is 4,263.84 um and the L 13.64 mm2, against the planned 3,560 um and
  9.5 mm2. The bottom row needs only 3,500 um of the width, so the L is set
  by its height.

RTL freeze
----------

The RTL is frozen as of commit b4a68a9, the last commit that changed a file
under ``rtl/``. From here on an RTL change needs a reason from a report, a
review or a failing test, and is recorded with it. The outlines below are
derived from that RTL's synthesis and are fixed: the flow settings hold them
as figures (the slice's height of 1,693.44 um, the top's S and the height of
its bottom row), and each floorplan derives them again only to stop if the
cells no longer fit.

==========================  ==========================  ==========================
figure                      slice                       top
==========================  ==========================  ==========================
cells at synthesis          21,284                      29,295 (29,289 standard
                                                        cells, 2 SRAMs, 4 slices)
cell area at synthesis      445,965 um2 after scan      875,243 um2 with its SRAMs
                            replacement
die                         1,100 x 1,693.44 um,        L polygon, S = 4,248.72 um,
                            1,862,784 um2               13.54 mm2
core margin                 10 um                       4 um
utilization                 53% of the core at          20% of the rows at
                            placement                   placement
channels                    53.5 um between SRAMs       50 um between slices
==========================  ==========================  ==========================

The slice core of 1,804,036 um2 is the cell area with 8% for repair, plus
the three SRAMs, at 53%. At the fixed width of 1,100 um this sets the
height. The top's L follows from the slice as in Floorplan. The south strip
of 128.52 um, a slice of 1,693.44 um and the band of 302.40 um, each on the
row grid, make half of S, so S = 4,248.72 um, and the bottom row needs only
3,500 um of the width. The top's rows are only
20% used, so its size is set by the slices, not by its own logic.
