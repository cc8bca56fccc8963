Switch core interface
=====================

The switch core ``ecn_switch`` forwards Ethernet frames between eight MAC
ports. Ports 0 and 1 face the ring. All ports, registers and behaviour that
can be seen from outside the core are specified here, fully enough to build a
testbench and a reference model from this page alone. The slice partition
``ecn_slice`` is specified at the end, because its pins are the contract
between the two levels.

Conventions
-----------

* ``clk_core`` runs at 120 MHz (8.333 ns) and ``clk_fabric`` at 50 MHz
  (20 ns). The two are asynchronous.
* A cycle is a ``clk_core`` cycle unless stated otherwise.
* Bytes of a frame are numbered from 0 in wire order. Byte lane 0
  (``tdata[7:0]``) carries the lowest-numbered byte of a beat.
* A frame on a stream carries destination address, source address, type or
  VLAN tag and payload, without preamble and without FCS. The MAC adds and
  checks the FCS.
* An address is written as on the wire: byte 0 of the destination address is
  the first byte of the frame. As a 48-bit number, byte 0 is bits 47:40.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asserts asynchronously
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric reset, active low, asserts asynchronously
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - held at 1 in scan modes, 0 in function
   * - ``scan_in[19:0]``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - 20
     -
     - scan chain outputs, low in functional mode
   * - ``rx<p>_tdata[31:0]``
     - in
     - 32
     - core
     - receive data of port p (p = 0 to 7)
   * - ``rx<p>_tkeep[3:0]``
     - in
     - 4
     - core
     - byte enables; all ones except on the last beat
   * - ``rx<p>_tlast``
     - in
     - 1
     - core
     - last beat of a frame
   * - ``rx<p>_tuser``
     - in
     - 1
     - core
     - on the last beat: the frame is bad (FCS or PHY error)
   * - ``rx<p>_tvalid``
     - in
     - 1
     - core
     - beat valid
   * - ``rx<p>_tready``
     - out
     - 1
     - core
     - beat accepted when ``tvalid`` and ``tready`` are both high
   * - ``rx<p>_link``
     - in
     - 1
     - core
     - link of port p is up (level, from the MAC)
   * - ``tx<p>_tdata[31:0]``
     - out
     - 32
     - core
     - transmit data of port p
   * - ``tx<p>_tkeep[3:0]``
     - out
     - 4
     - core
     - byte enables
   * - ``tx<p>_tlast``
     - out
     - 1
     - core
     - last beat of a frame
   * - ``tx<p>_tuser``
     - out
     - 1
     - core
     - on the last beat: the MAC must end this frame as bad
   * - ``tx<p>_tvalid``
     - out
     - 1
     - core
     - beat valid
   * - ``tx<p>_tready``
     - in
     - 1
     - core
     - the MAC accepts the beat
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - core
     - interrupt to the management CPU, high while any enabled event is
       pending
   * - ``ring_status[3:0]``
     - out
     - 4
     - core
     - bit 0 ring closed, bit 1 port 1 blocked, bit 2 flush in progress,
       bit 3 core ready

Every output is driven by a register, so the outputs have no glitch and no
path from an input.

Streams
-------

Each receive and transmit port is AXI4-Stream with 32-bit data.

* Every beat of a frame but the last has ``tkeep`` = 4'b1111. The last has
  ``tkeep`` = 4'b0001, 4'b0011, 4'b0111 or 4'b1111. Other ``tkeep`` values
  on a last beat count as 4'b1111 and on any other beat are ignored.
* ``tvalid`` may fall between beats of a frame on either side. The core may
  insert idle cycles inside a transmitted frame.
* ``rx<p>_tready`` is low while ``rst_core_n`` is asserted, during the
  initialization after it is released (see Reset), and while the port's
  receive buffer is full.
* A received frame is at least 14 bytes long. A shorter one (a runt) is
  dropped and its source is not learned.
* A received frame of more than 2,000 bytes is cut: the core stops storing it
  after byte 1,999, drops it, and discards its beats up to and including
  ``tlast``. A MAC that never sends ``tlast`` loses no more than that one
  frame's cells, which return to the free list at the cut.
* A frame that found no free cell keeps the cells it holds until its last
  beat, then returns them.
* A transmitted frame is byte-for-byte the stored frame. Its last beat has
  ``tuser`` low, except for the abort beat described under Reset and
  Switchover, which has ``tlast`` and ``tuser`` high and ``tkeep`` = 4'b0001
  with ``tdata`` = 0.
* A frame is sent when the MAC takes its last beat. Only then is it counted
  in ``PORT_COUNT`` and are its descriptor and cells freed, and until then
  it counts in its queue and the port's next frame is not picked. A frame
  let go whole at a port going down (see Port down) leaves its queue at
  once, and the port can pick its next frame while the MAC holds its last
  beat. A MAC may hold ``tready`` low for any time; a port that is down is
  released without it (see Port down).

Forwarding
----------

Normal operation, per received frame:

1. The destination (bytes 0 to 5) and source (bytes 6 to 11) are parsed. If
   bytes 12 and 13 are 0x81 0x00 (VLAN tag), the priority code point is
   byte 14 bits 7:5. Otherwise, and when the frame ends before byte 14, it
   is 0.
2. The destination is looked up in the MAC table. A group address (bit 0 of
   byte 0 set, which includes broadcast) is flooded. An unknown unicast
   address is flooded.
3. A known unicast address forwards to the entry's primary port. When the
   primary is not a ring port and its link is down, the alternate port is
   used instead if it is valid and its link is up. A ring port as primary is
   kept, and ring-port substitution (below) applies to it when the frame is
   queued. If the chosen port is the receive port, the frame is filtered
   (dropped). If no port is usable, the frame is dropped.
4. A flood goes to every port whose link is up, that is not blocked and is
   not the receive port.
5. The frame is stored while it is received. It is queued only after its
   last beat, so forwarding is store and forward.
6. A frame ending with ``tuser`` high, a frame cut for length, a frame for
   which no free cell was left, and a filtered frame are dropped, and their
   cells return to the free list.
7. The frame is queued to each egress port of its mask in the queue of its
   priority. A queue that holds ``QUEUE_LIMIT`` frames drops only its own
   copy. A port whose link is down drops its copy. A copy that finds no free
   descriptor is dropped, and the other copies are queued.
8. Each egress port sends its queued frames by strict priority, highest
   queue first, and in order within a queue.

Throughput. With every receive port saturated by 64-byte unicast frames and
every transmit port ready, the node forwards one frame every 10 cycles or
fewer, summed over all ports.

Queue index. The top has ``PRIORITIES`` queues per port (parameter, 2 by
default, 2 to 8 accepted). A frame with priority code point ``pcp`` goes to
queue ``(pcp * PRIORITIES) / 8`` (integer division). Queue ``PRIORITIES-1`` is
the highest.

Ordering rule. Frames from one receive port to one egress port with one
queue index leave in the order in which they were received, except that a
frame moved by a splice can leave after a later frame that was queued to its
first port once that port was back. Frames from
different receive ports may leave in either order.

Learning
--------

* The source address of every frame that ends without error and within the
  length limit is learned on its receive port, with age 0. Learning happens
  after the last beat. A frame ending with ``tuser`` high, or cut, is not
  learned.
* A group source address is never learned.
* Frames received on a blocked port, and ring test frames, are not learned.
* A learned entry's ring-learned flag is set when the receive port is 0 or 1.
* If a flush is ordered after a frame's lookup has started and before its
  learn write, and the frame was received on a ring port, the learn is
  dropped.
* An existing dynamic entry of the address is updated in place: primary port,
  age, and the ring-learned flag, which follows the receive port. Its
  alternate port and static flag are kept. A static entry is never changed
  by learning, except in the race given under Where requests meet.
* A new address goes to the first of its two candidates that is empty, else
  to the dynamic candidate with the higher age (the first one on a tie).
  If both candidates are static, nothing is learned. A new entry has
  alternate port 0 and alternate valid 0.

MAC table
---------

The table has 2,048 entries in four banks of 512. Entry format (64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:15
     - address (48 bits, byte 0 in 62:55)
   * - 14:12
     - primary port
   * - 11:9
     - alternate port
   * - 8
     - alternate valid
   * - 7:4
     - age
   * - 3
     - ring-learned
   * - 2
     - static
   * - 1:0
     - zero

Hash functions. With the address ``a`` as a 48-bit number:

* ``h1 = a[10:0] ^ a[21:11] ^ a[32:22] ^ a[43:33] ^ {a[1:0], 5'b0, a[47:44]}``
* ``h2 = a[47:37] ^ a[36:26] ^ a[25:15] ^ a[14:4] ^ {a[3:0], 7'b0}``
* First candidate: bank ``h1[10:9]``, index ``h1[8:0]``.
* Second candidate: bank ``(h1[10:9] + 1 + (h2[10:9] % 3)) % 4``, index
  ``h2[8:0]``. The second bank always differs from the first.
* The two lowest address bits enter the first bank, so that consecutive
  addresses, as a vendor's block hands them out, spread over the four
  banks instead of loading one.

The table index seen by software is ``{bank, index}`` (11 bits). A cleared
entry reads 0.

Aging. When ``AGE_PERIOD`` is not zero, an aging pass starts every
``AGE_PERIOD`` x 256 cycles. It visits every entry. A valid dynamic entry of
age 15 is cleared, and any other valid dynamic entry has its age incremented.
Static entries are not aged. The first pass after a write of
``AGE_PERIOD`` comes within one period. A pass that falls due while one runs
starts when it ends. A pass takes up to about 1,380 cycles at full traffic,
so values of 1 to 5, for which it can outlast the period, are not
supported. A flush during a pass holds it (up to about 2,080 cycles in all
at full traffic).

Flush. A flush clears every valid entry whose ring-learned flag is set and
whose static flag is clear, in all four banks. While a bank flushes, it
acknowledges but does not perform a learn write of a ring-learned dynamic
entry, so a learn that was already on its way when the flush was ordered
cannot survive it. It completes within 1,500
cycles of the order under any traffic. ``ring_status[2]`` is high from the
cycle after the order until the last bank finishes. A flush is ordered by the
ring manager or by software (``FLUSH`` register). An order during a flush
restarts the scan.

Ring
----

The ring manager runs when ``CTRL.manager`` = 1. With ``CTRL.manager`` = 0 the
switch is a ring client.

Test frames. A test frame is 64 bytes: destination 01-15-4E-00-00-01, source
the station address (``STATION_HI``, ``STATION_LO``), type 0x88E3, then a
16-bit sequence number (big-endian), one byte giving the sending port (0 or
1), and zeros. The sequence number counts the test frames that the port has
sent since the core reset, from 0, and is not checked on receipt. A frame
with that destination and type, received on port 0 or 1, is a test frame.

Manager (``CTRL.manager`` = 1):

* A test frame is sent on port 0 and on port 1 every ``RING_INTERVAL``
  cycles, whether the port's link is up or not. It is sent between data
  frames and is never blocked. Data frames leave a ring port only if the
  interval leaves room between test frames: with a MAC that takes a beat
  every cycle the least interval is 25 cycles, and a slower MAC needs more
  (40 at a beat every other cycle).
* A received test frame whose source is the station address counts as the
  ring's own, unless it ends with ``tuser`` high or is cut. Any other
  received test frame is dropped. No test frame is
  forwarded and none is learned.
* The ring is closed when the own test frame has been received within the
  last ``RING_TIMEOUT`` cycles and both ring links are up. After reset and
  on entering manager mode it is open.
* Ring closed: port 1 is blocked. A blocked port sends only test frames,
  receives only test frames (data frames are dropped), and is left out of
  every flood mask. A unicast lookup result that names it is replaced by
  ring-port substitution when the frame is queued.
* The ring opens on a timeout or when ``rx0_link`` or ``rx1_link`` falls. On
  opening, port 1 is unblocked, ``IRQ_STATUS.opened`` is set and a flush is
  ordered.
* The ring closes on receipt of an own test frame while open and both ring
  links are up. On closing, port 1's queues are spliced onto port 0, then
  port 1 is blocked, ``IRQ_STATUS.closed`` is set and a flush is ordered.

Writing ``CTRL.manager`` = 0 while the ring is closed unblocks port 1 at
once and clears ``ring_status[1:0]``, without splice, flush or interrupt.
The first test frame is sent ``RING_INTERVAL`` cycles after entering manager
mode, and a closed ring opens ``RING_TIMEOUT`` cycles after the core has
checked the last own test frame, 12 cycles after its last beat without
load.

Client (``CTRL.manager`` = 0): no test frame is sent, both ring ports forward
data, and a test frame received on one ring port is sent unchanged on the
other ring port (whatever its source) in that port's highest queue, unless
that port's link is down.

Ring-port substitution. When a frame is queued, a ring port in its mask that
is blocked or whose link is down is replaced by the other ring port, if that
port is up and not blocked, and the two merge into one copy. The receive port
is then removed from the mask, so a frame is never sent back out of the port
it came from. Substitution is done in the same step as any splice, so a frame
queued after a splice never lands on the failed port.

Switchover. When a ring port's link falls, its queues are spliced onto the
other ring port's queues of the same priority, after the frames already
there, if the other ring port is up. Otherwise the failed port's frames are
released (see Port down). A ring link that falls while the ring is closed
opens the ring in the same cycle, so its queues are spliced onto the other
ring port.

* A frame that was being sent on the failed port is cancelled there. The port
  ends it with the abort beat, and a done for it is ignored. It is still at
  the head of its queue, so it is sent again from its start on the other port.
* The cancel reaches the port's output 8 cycles after ``rx<p>_link`` falls
  (7 after ``ring_status[1]`` rises when the ring closes) without load. Under
  load it also waits for the queue manager's descriptor operation in
  progress, 21 cycles at the longest, so it comes within 29 cycles. Beats
  that the MAC takes by then still leave, and so does the beat presented at
  that time. Every later beat of the frame is dropped and the abort beat
  takes its place, so without load at most 9 beats leave after the fall. A frame whose
  last beat the MAC takes from 4 cycles before the fall onwards (5 before
  the closing) leaves whole and is sent again on the other ring port.
* A flood frame that was queued to both ring ports carries a twin mark. When
  such a copy reaches the head of the other ring port's queue after a splice,
  it is released without being sent, because that port holds its own copy.
  A flood copy without the twin mark is sent.
* Dual-homed hosts move by lookup: an entry whose primary port is down
  forwards to its alternate.

Port down. A non-ring port whose link is down, and a ring port whose
counterpart is also down or blocked, keep no frames: a frame being sent is
cancelled with the abort beat, every queued copy is released in order, and
later copies to it are dropped at enqueue. The release does not wait for the
MAC, except that a frame whose last beat had been offered when the discard
reached the last station leaves whole and is done once the MAC takes that
beat. That frame keeps its cells and descriptor until then, and the copies
queued behind it are released meanwhile. Without contention it takes 8 cycles for each cell of a copy and 3 for
each copy, so a port that holds all 512 cells in 16 copies frees them within
about 4,200 cycles. A beat presented when the link fell stays until the MAC
takes it, and the abort beat follows it.

Reset
-----

Core reset (``rst_core_n`` low) alone:

* Every ``clk_core`` register returns to its reset value. ``rx<p>_tready``
  and ``tx<p>_tvalid`` are low. ``ring_status`` is 0 and ``irq`` is low.
* The release passes a two-stage synchronizer, so the core leaves reset on
  the second rising edge of ``clk_core`` after ``rst_core_n`` rises. It then
  initializes for ``INIT_CYCLES`` = 600 cycles or fewer: every MAC table entry is cleared and both free lists are built.
  ``ring_status[3]`` then rises, and only then does ``rx<p>_tready`` rise.
* Frames in the switch are lost. After initialization each receive port
  discards beats up to and including the first ``tlast`` (the rest of a frame
  cut by the reset), so at most one frame a port is lost on receive. This
  holds after power-up too, and the discarded beats are not counted in
  ``PORT_COUNT``.
* Each transmit port sends one abort beat before any other beat, no later
  than 8 cycles after ``ring_status[3]`` rises. It ends any frame that the reset cut at
  the MAC.
* Registers return to their reset values. The fabric side keeps running.
  An AHB access to any register while the core is in reset or initializing
  ends with an ERROR response.

Fabric reset (``rst_fabric_n`` low) alone:

* The AHB slave returns to idle: ``ahb_hreadyout`` high, ``ahb_hresp``
  OKAY, ``ahb_hrdata`` 0. A transfer presented while ``rst_fabric_n`` is low
  is ignored.
* The core keeps switching, and its registers keep their values. A core
  access that was in progress completes in the core, and its result is
  discarded.
* The release passes a two-stage synchronizer, so the slave leaves reset on
  the second rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises. A
  transfer whose address phase ends on or before that edge is ignored, with
  ``ahb_hreadyout`` high.
* From then on the slave accepts a new transfer. The first one is held with
  wait states until the core side reports that it is not busy. An
  acknowledge from before the reset is never taken for the new access.

Register port
-------------

AHB-Lite slave on ``clk_fabric``, 12-bit address, 32-bit data. Only word
transfers (``hsize`` = 2) on word addresses are supported. A transfer of any
other size, or to an address whose two low bits are not 0, ends with the
two-cycle ERROR response and neither reads nor writes a register: on
AHB-Lite the byte lanes outside a smaller transfer are undefined, so a byte
or halfword store would otherwise write undefined data into the register's
other fields. Every transfer has at least two wait states, since
each access crosses into ``clk_core``. Reserved bits read 0. An address not
in the table reads 0 and ignores writes (OKAY). A write to a read-only
register is ignored, with OKAY. An access while the core is
in reset or initializing ends with the two-cycle ERROR response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45434E01
     - design identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``manager``: 1 ring manager, 0 ring client
   * - 0x008
     - ``STATION_LO``
     - RW
     - 0
     - station address bits 31:0
   * - 0x00C
     - ``STATION_HI``
     - RW
     - 0
     - bits 15:0: station address bits 47:32
   * - 0x010
     - ``RING_INTERVAL``
     - RW
     - 0x1000
     - bits 23:0: cycles between test frames (0 sends none, 1 to 24 not
       supported)
   * - 0x014
     - ``RING_TIMEOUT``
     - RW
     - 0x4000
     - bits 23:0: cycles without an own test frame before the ring opens
   * - 0x018
     - ``AGE_PERIOD``
     - RW
     - 0
     - bits 15:0: aging pass every value x 256 cycles (0 disables, 1 to 5
       not supported)
   * - 0x01C
     - ``STATUS``
     - RO
     -
     - bits 3:0 as ``ring_status``; bits 15:8 link of ports 7 to 0
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``opened``, bit 1 ``closed``, bit 2 ``flushed`` (a flush ended)
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0 enable the events above onto ``irq``
   * - 0x028
     - ``FREE_CELLS``
     - RO
     - 512
     - bits 9:0: cells on the free list
   * - 0x02C
     - ``FREE_DESCS``
     - RO
     - 512
     - bits 9:0: descriptors on the free list
   * - 0x030
     - ``FLUSH``
     - WO
     -
     - writing bit 0 = 1 orders a flush; reads 0
   * - 0x034
     - ``QUEUE_LIMIT``
     - RW
     - 64
     - bits 8:0: frames a queue may hold (1 to 511)
   * - 0x040
     - ``TABLE_CTRL``
     - RW
     - 0
     - bits 10:0 entry index, bit 16 write, bit 31 go (reads 1 while busy)
   * - 0x044
     - ``TABLE_LO``
     - RW
     - 0
     - entry bits 31:0
   * - 0x048
     - ``TABLE_HI``
     - RW
     - 0
     - entry bits 63:32
   * - 0x050
     - ``PROBE_CTRL``
     - RW
     - 0
     - bits 1:0 requesting slice, bits 3:2 bank, bits 5:4 target (0 buffer
       SRAM 0, 1 buffer SRAM 1, 2 table, 3 reserved), bits 14:6 address,
       bit 31 go (reads 1 while busy)
   * - 0x054
     - ``PROBE_RESULT``
     - RO
     - 0
     - bits 7:0 cycles from request register to result register, bit 31
       valid
   * - 0x080 + 4p
     - ``PORT_COUNT<p>``
     - RO
     - 0
     - bits 15:0 frames sent on port p (test frames included, abort beats
       not), bits 31:16 frames received on port p and dropped for error,
       length, runt, filter, no usable port at the lookup (a flood left with
       no port included), blocking or lack of cells (both wrap). Not counted
       as dropped: a frame with the test frame's destination and type
       received on port 0 or 1 (foreign or own, relayed or not), and a copy
       dropped at enqueue (full queue, link down, no descriptor, or no port
       left after ring-port substitution)

Table access. Writing ``TABLE_CTRL`` with go = 1 reads entry ``index`` into
``TABLE_LO``/``TABLE_HI``, or with write = 1 writes those registers to the
entry. Software must wait until go reads 0. A table access takes one slot of
its bank. Relative to traffic it is atomic: a lookup sees the entry either
before or after the write, and a learn in the same bank either precedes it
(and is overwritten) or follows it.

A write to ``TABLE_CTRL`` or ``PROBE_CTRL`` while its go bit reads 1 is
ignored. A pending table access and a pending probe go one at a time, table
first. An interrupt event in the cycle of its write-one-to-clear stays set.

Latency probe. Writing ``PROBE_CTRL`` with go = 1 clears
``PROBE_RESULT.valid`` and makes the requesting
slice issue one read to the given bank, target and address through the
crossbar, exactly as a lookup or buffer read would. ``PROBE_RESULT`` gives
the cycles from the request entering the slice's request register to the
data entering its result register. Without contention it is 7 for every
pair and target. The bound is 9.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two slices on one bank in one cycle
     - round-robin order between requesters; each request is served, order
       between slices is free
   * - learn and lookup on one entry
     - order free; the lookup returns either the old or the new entry
   * - two learns of one address from two slices
     - order free; the entry ends with one of the two ports; no duplicate
       entry is made when both candidates were read after the first write
   * - flush and learn
     - a ring-learned learn written before the flush order is cleared by the
       flush; one that reaches the bank while it flushes is dropped (see
       MAC table, Flush); one whose lookup preceded the order and whose
       write is issued after it is dropped (see Learning); a learn whose
       lookup started after the order and read the entry before its bank
       cleared it may write the entry back as the lookup saw it, alternate
       fields included
   * - AHB table access and traffic
     - atomic per entry, order free (see Table access)
   * - done and splice
     - a done from a port with no frame dispatched is ignored; a splice
       cancels the port's frame; the done of a frame that left whole before
       the cancel, and the ``whole`` and ``left`` of one that leaves whole
       after it, are ignored and the frame is still sent on the other ring
       port, so it can leave twice
   * - done and drain cancel
     - a done that crossed the cancel of a port going down completes the
       frame, and so does the ``left`` of a frame answered with ``whole``;
       neither frame is sent again
   * - enqueue and splice
     - serialized; an enqueue after the splice uses ring-port substitution
   * - two enqueues to one queue
     - serialized in the queue manager's arrival order
   * - frame done and free cell request
     - order free; the cell count is exact after both
   * - link or blocking change, or flush order, during a received frame
     - blocking of the receive port is taken when the core parses bytes 12
       to 15, a lookup starts when the slice's lookup engine takes the
       header after that, link and blocking of the egress ports are taken
       when the lookup result is formed, and ring-port substitution when the
       frame is queued. The parse and the result follow the beat carrying
       bytes 12 to 15 by up to 29 cycles without load, and by more while
       earlier frames wait in the port's receive buffer. For a frame whose
       bytes 12 to 15 pass the port within that time of a change of
       ``ring_status[1]``, of a link or of a flush order, either outcome is
       allowed.
   * - learns of two different new addresses into one empty slot
     - the later write wins; the other address is learned again from its
       next frame
   * - software write of an entry between a frame's source lookup and its
       learn write to that entry
     - the learn overwrites the entry, static or not; software must write
       static entries while no traffic comes from that address, or read
       them back

Slice partition
---------------

``ecn_slice`` serves two ports (local ports 0 and 1 are global ports
``2*slice_id`` and ``2*slice_id+1``) and owns bank ``slice_id``. Every
output is a register. Every boundary channel is valid-and-credit: the sender
holds a credit counter equal to the receiver's buffer depth, sends one word
per credit, and the receiver returns a one-cycle credit pulse for each word
it removes from its buffer. No ready signal crosses the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - clock and synchronized core reset (active low)
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     -
     - scan, four chains
   * - ``slice_id[1:0]``
     - in
     - 2
     - position, tied at the top
   * - ``rx{0,1}_valid``, ``rx{0,1}_data[31:0]``, ``rx{0,1}_keep[3:0]``,
       ``rx{0,1}_last``, ``rx{0,1}_user``
     - in
     -
     - receive beats from the top's stream station
   * - ``rx{0,1}_credit``
     - out
     - 1
     - one receive beat buffer freed (buffer depth 8)
   * - ``tx{0,1}_valid``, ``tx{0,1}_data[31:0]``, ``tx{0,1}_keep[3:0]``,
       ``tx{0,1}_last``, ``tx{0,1}_user``
     - out
     -
     - transmit beats to the top's stream station
   * - ``tx{0,1}_credit``
     - in
     - 1
     - one station buffer entry freed (station depth 8)
   * - ``tx{0,1}_left``
     - in
     - 1
     - one beat left the port's last station, taken by the MAC or dropped
   * - ``tx{0,1}_discard``
     - out
     - 1
     - one-cycle pulse at a cancel: the last station drops the frame's beats
       that the MAC has not been offered, up to the abort beat
   * - ``tx{0,1}_whole``
     - in
     - 1
     - one-cycle pulse from the last station: the discard arrived after the
       frame's last beat had been offered, so the frame leaves whole
   * - ``xreq_valid``, ``xreq_bank[1:0]``, ``xreq_target[1:0]``,
       ``xreq_addr[8:0]``, ``xreq_write``, ``xreq_wdata[63:0]``,
       ``xreq_tag[4:0]``
     - out
     -
     - crossbar request (requester port)
   * - ``xreq_credit``
     - in
     - 1
     - crossbar input buffer entry freed (depth 4)
   * - ``xret_valid``, ``xret_tag[4:0]``, ``xret_data[63:0]``
     - in
     -
     - crossbar return (read data or write acknowledgement); always accepted
   * - ``breq_valid``, ``breq_src[1:0]``, ``breq_target[1:0]``,
       ``breq_addr[8:0]``, ``breq_write``, ``breq_wdata[63:0]``,
       ``breq_tag[4:0]``
     - in
     -
     - request to this slice's bank, from requester ``breq_src``
   * - ``breq_credit``
     - out
     - 1
     - bank input buffer entry freed (depth 4)
   * - ``bret_valid``, ``bret_dst[1:0]``, ``bret_tag[4:0]``,
       ``bret_data[63:0]``
     - out
     -
     - bank return to requester ``bret_dst``
   * - ``bret_credit``
     - in
     - 1
     - crossbar return buffer entry freed (depth 6)
   * - ``qreq_valid``, ``qreq_op[2:0]``, ``qreq_port``, ``qreq_cell[8:0]``,
       ``qreq_cell2[8:0]``, ``qreq_length[10:0]``, ``qreq_mask[7:0]``,
       ``qreq_pcp[2:0]``
     - out
     -
     - request to the queue manager (ops below)
   * - ``qreq_credit``
     - in
     - 1
     - queue manager input buffer entry freed (depth 4)
   * - ``qrsp_valid``, ``qrsp_op[1:0]``, ``qrsp_port``, ``qrsp_ok``,
       ``qrsp_cell[8:0]``, ``qrsp_length[10:0]``, ``qrsp_skip``
     - in
     -
     - queue manager response (ops below); always accepted
   * - ``qrsp_cancel[1:0]``
     - in
     - 2
     - cancel the frame being sent on local port 0 or 1 (one-cycle pulse)
   * - ``port_up[7:0]``, ``port_blocked[7:0]``
     - in
     - 16
     - link and blocking state of all eight ports
   * - ``station[47:0]``, ``manager``
     - in
     - 49
     - station address and ring role
   * - ``ring_send[1:0]``
     - in
     - 2
     - send one test frame on local port 0 or 1 (pulse, used in slice 0)
   * - ``ring_seen[1:0]``
     - out
     - 2
     - an own test frame was received on local port 0 or 1 (pulse)
   * - ``age_tick``, ``flush_req``
     - in
     - 2
     - start an aging pass; order a flush (pulses)
   * - ``flush_done``, ``init_done``
     - out
     - 2
     - this bank finished its flush (pulse); table cleared after reset
       (level)
   * - ``mgmt_valid``, ``mgmt_op[1:0]``, ``mgmt_bank[1:0]``,
       ``mgmt_target[1:0]``, ``mgmt_index[8:0]``, ``mgmt_wdata[63:0]``
     - in
     -
     - management access: op 0 table read, 1 table write (own bank), 2 latency
       probe (to ``mgmt_bank``/``mgmt_target``/``mgmt_index``); one at a
       time
   * - ``mgmt_rvalid``, ``mgmt_rdata[63:0]``
     - out
     -
     - management result: entry for op 0, zero for op 1, probe cycles in bits
       7:0 for op 2
   * - ``rx{0,1}_drop``
     - out
     - 2
     - one-cycle pulses for the receive port counters

Crossbar tags. A tag names one outstanding request of the requester: at most
32 are outstanding, and a tag is not reused before its return arrives.
Requests of one requester to one bank are served in order. Returns from
different banks may arrive in any order.

Queue manager requests (``qreq_op``):

.. list-table::
   :header-rows: 1

   * - op
     - name
     - fields
     - effect
   * - 0
     - ``alloc``
     - ``port``; ``cell`` = previous cell, ``cell2[0]`` = previous valid
     - take a free cell; if previous is valid, link it after the previous
       cell; answered by ``alloc`` with ``ok`` = 0 if none is free
   * - 1
     - ``next``
     - ``port``, ``cell``
     - read the cell that follows ``cell``; answered by ``next``
   * - 2
     - ``enqueue``
     - ``port`` (receive), ``cell`` = head, ``cell2`` = second cell,
       ``length``, ``mask``, ``pcp``
     - queue the frame to every port of ``mask``
   * - 3
     - ``discard``
     - ``cell`` = head, ``cell2`` = last cell, ``length`` = 64 for each
       cell held in the chain, less one (63 to 2,047), whatever the bytes
       received
     - return a stored chain that is not queued; ``ceil(length/64)`` cells
       are freed
   * - 4
     - ``done``
     - ``port`` (transmit), ``cell`` = last cell
     - the dispatched frame has left; ignored if none is dispatched
   * - 5
     - ``cut``
     - ``port`` (transmit)
     - answer to a cancel whose frame did not leave; no other effect
   * - 6
     - ``whole``
     - ``port`` (transmit), ``cell`` = last cell
     - answer to a cancel whose frame leaves whole; the frame leaves its
       queue and keeps its cells and descriptor until its ``left``
   * - 7
     - ``left``
     - ``port`` (transmit), ``cell`` = last cell
     - the MAC took the last beat of the frame answered with ``whole``; its
       cells and descriptor are freed

Queue manager responses (``qrsp_op``): 0 ``alloc`` (``ok``, ``cell``), 1
``next`` (``cell``), 2 ``dispatch`` (``port``, ``cell`` = head, ``length``,
``skip``). Every ``alloc`` and ``next`` is answered, also after a cancel.
A management op other than 0, 1 and 2 is answered at once with
``mgmt_rdata`` = 0. A dispatch with ``skip`` = 1 asks the port to walk the frame's
chain and report it done without sending it. The queue manager has at most
one frame dispatched per transmit port, and at most one more answered with
``whole`` whose ``left`` has not come. A transmit port answers each
``qrsp_cancel`` exactly once, with a ``done`` already sent when the cancel
arrived, a ``cut`` or a ``whole``, and the queue manager dispatches nothing
to that port until the answer arrives. The port sends ``whole`` within 4
cycles of the cancel, takes skip dispatches while the MAC holds the frame's
last beat, and sends ``left`` once the MAC has taken it. A dispatch that
sends beats waits at the port until the ``left`` has gone.
