Integration notes
=================

The switch core is delivered to the chip as one hard block, ``ecn_switch``.
It contains four instances of the hardened slice ``ecn_slice``, which the
chip never sees on its own. The block connects to eight MACs, to the
management CPU's AHB-Lite fabric and interrupt, to the clock and reset
sources and to the scan tester. Its ports, registers and behaviour are
specified in Switch core interface, and its structure in Switch core plan.
These notes give what the chip needs and cannot read from the views.
A figure given as open had not been measured when these notes were last
written. The figures are those of the final top of run release-3 (RTL of
commit b3e7e88), signed off plain and at release, where a row does not
name a later run. The current RTL answers each transmit cancel with a
done, a cut or a whole, and gives the slice the input ``tx<k>_whole``
(Switch core interface, Slice partition); its top of run release-8 is
signed off plain and at release, and the figures of the sustained
workload are of it. The
block's own ports are the same in both.

Outline
-------

The block is an L. Its bounding square has a side S of 4,248.72 um, and its
northeast quarter is notched for the management CPU, so the L covers
13.54 mm2. Coordinates are in the block's own frame, with the origin at its
southwest corner.

=====================  ==============================================
item                   extent (um)
=====================  ==============================================
bounding square        x 0 to 4,248.72, y 0 to 4,248.72
notch                  x 2,124.36 to 4,248.72, y 2,124.36 to 4,248.72
core margin            4.00 inside every edge
``u_slice1`` (R0)      x 200.16 to 1,300.16, y 128.52 to 1,821.96
``u_slice2`` (R0)      x 1,350.08 to 2,450.08, y 128.52 to 1,821.96
``u_slice3`` (R0)      x 2,500.00 to 3,600.00, y 128.52 to 1,821.96
``u_slice0`` (MX)      x 200.16 to 1,300.16, y 2,324.70 to 4,018.14
crossbar band          y 1,821.96 to 2,124.36, under the notch
=====================  ==============================================

The LEF abstract keeps the L. Its size is the bounding square, but its
obstructions, and one more on the OVERLAP layer, follow the outline, so the
chip can place the CPU in the notch without an overlap. Nothing of the
block lies in the notch on any layer, because the floorplan blocks the
notch for the router and the grid.

Pins
----

===================  =================================================  ==============  ====
edge                 ports                                              layers          pins
===================  =================================================  ==============  ====
south                ``rx<p>_*`` and ``tx<p>_*``, in port order         Metal2, Metal4  648
notch, west-facing   ``ahb_*``                                          Metal3          86
notch, south-facing  ``ring_status[3:0]``, ``irq``                      Metal2, Metal4  5
west                 ``clk_core``, ``clk_fabric``, ``rst_*_n``,         Metal3          46
                     ``scan_en``, ``test_mode``, ``scan_in``,
                     ``scan_out``
===================  =================================================  ==============  ====

* Pins along an edge alternate between the layers listed for it. Their
  exact places are in the LEF.
* Port 0 is westmost on the south edge. The streams of ports 0 and 1 leave
  it in the west margin (x 4 to 190 um), and those of ports 2 to 7 right
  under the stream edge of their slice.
* ``clk_core`` enters the west edge where the crossbar band meets it
  (y about 2,074 um). The other west pins lie below it along the band.
* The AHB-Lite pins face the CPU across the notch's west-facing edge, and
  ``irq`` and ``ring_status`` lie at the inner corner on its south-facing
  edge, so the CPU can sit in the notch with short wires to both.

Layers and keep-outs
--------------------

* Top signals use Metal1 to Metal5, and the top's grid uses TopMetal1 and
  TopMetal2. The chip must not route across the block on any layer. Over a
  slice every layer is taken by the slice or by the grid above it.
* The top's signals are blocked over each slice on Metal1 to Metal5, except
  for a 2 um strip at each of the slice's pin edges. The top's TopMetal1 is
  blocked over each slice, whose own TopMetal1 stripes lie there.
* Inside the block, cells stay 10 um from a slice and 15 um from an SRAM,
  and the rows are cut under these halos. The block keeps its cells 4 um
  inside its edge. The chip sets its own halo around the block.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM supplies
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and the slices' supplies are joined to
it inside the block.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first stripe
     - use
   * - TopMetal2
     - horizontal
     - 2.2
     - 75.6
     - 13.6 um above the core edge
     - the block's supply pins, over the whole L
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - 13.6 um east of the core edge
     - the top's grid outside the slices
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - 13.6 um east of the slice's core edge
     - each slice's own supply pins, joined to the TopMetal2 stripes above
   * - Metal5
     - horizontal
     - 2.0
     - 20.0
     - 6.0 um
     - over the SRAMs' Metal4 supply pins
   * - Metal1
     - horizontal
     - 0.44
     - one row
     - on the rails
     - standard cell rails

The pitch is that of one ``VDD`` and ``VSS`` pair, and the two nets
alternate at half the pitch. The supply pins are the TopMetal2 stripes, and
their exact places are in the LEF.

* TopMetal2 is the kit's top metal, so the chip grid can only meet the
  pins in TopMetal2 itself, at the block's edge. The pins run out to the
  west edge of the L, and those in the south half to its east edge as
  well. In the north arm they stop 2 um short of the notch's west-facing
  edge. The chip's stripes must continue the block's on the same tracks
  and at the same width.
* The slice's TopMetal1 pins end at its core edge, and the top joins them
  from its TopMetal2 stripes above.
* The abstract obstructs TopMetal2 over the whole L apart from the pins.

The specification allows a static drop of 3% per rail. The drops of the two
levels add, so each slice is held to 1.5% and the top to 1.5%, each
measured from the level's own supply pins at the power of the sustained
workload. The chip grid's drop to the block's pins comes on top.

=====  ======================  ====================  ====================  ====================
rail   slice (limit 1.5%)      top (limit 1.5%)      block                 left to the chip
=====  ======================  ====================  ====================  ====================
VDD    0.083%                  0.495%                0.578%                2.422%
VSS    0.741%                  0.606%                1.347%                1.653%
=====  ======================  ====================  ====================  ====================

The top's figures are from sign-off's ir check of the final top of run
release-3 (flow of commit 2788367), where the SRAMs' array supply drops
0.019%. The slice's figures are from sign-off's ir check of the final
slice of the same run (commit c28a581). The SRAMs' array supply is joined to ``VDD`` and
drops 0.013 mV at the slice. The block's drop is the slice's and the top's together, and the share left
to the chip is 3% less the block's drop. The chip grid must stay within it
between its supply and the block's TopMetal2 pins.

Clocks
------

==============  ========  =========================  ======================
clock           function  source                     shift mode
==============  ========  =========================  ======================
``clk_core``    120 MHz   the chip's core clock      25 MHz from the tester
``clk_fabric``  50 MHz    the CPU's AHB-Lite fabric  25 MHz from the tester
==============  ========  =========================  ======================

The two clocks are asynchronous. The block makes no clock of its own and no
port is on a divided clock. Each clock has one pin, and the block's own tree
balances its slices, SRAMs and registers behind it.

The insertion delay from each clock pin to the registers, as the block's
Liberty views state it (the range of the clock tree paths, in ns):

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow 1.08 V 125 C
     - typical 1.20 V 25 C
     - fast 1.32 V -40 C
   * - ``clk_core``
     - 2.735 to 4.648
     - 1.723 to 2.916
     - 1.175 to 1.999
   * - ``clk_fabric``
     - 1.214 to 1.398
     - 0.850 to 0.974
     - 0.627 to 0.716

These are the clock tree path ranges of the block's Liberty views written
by make handoff from the final top of run release-3, as its read-back
reports them (``build/handoff/readback.txt``). In the views of run
release-2 each range matched the timer's clock latency report over every
clock pin of the block, the slices' own insertion included, with the
descriptor SRAM's clock pin at the low end of ``clk_core`` and a register
of the crossbar's return stage at the high end at the slow corner; that
timer session was not repeated on the final top of release-3.

Inside the block each slice's own tree adds its insertion delay behind the
slice's clock pin, and the top's tree brings each slice pin that much ahead
of the top's registers. The slice's views state (ns, the final slice of
run release-3, as make handoff's read-back reports them):

==============  ===============  ===============  ===============
clock pin       slow             typical          fast
==============  ===============  ===============  ===============
``clk_core``    2.745 to 3.034   1.684 to 1.853   1.095 to 1.212
==============  ===============  ===============  ===============

======================================  ======================
skew, as sign-off measures it           ns
======================================  ======================
registers on port paths                 open
all of the top's registers              open
======================================  ======================

What the chip must balance:

* Every port budget below counts from the mean clock arrival at the block's
  own registers, not from the clock pin. The chip must therefore clock the
  MAC registers that face the streams at the ``clk_core`` pin time plus the
  block's insertion delay, and the CPU's registers that face ``irq`` and
  ``ring_status`` alike. Skew between them and the block's registers is
  taken from the budget.
* The CPU's AHB-Lite registers must be clocked at the ``clk_fabric`` pin
  time plus that clock's insertion delay.
* The views carry the clock tree paths as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs and no source latency, so a chip tree that
  reads them can balance the pins itself.

Port budgets
------------

The budgets are the specification's. Inputs are timed against a
``sg13g2_buf_4`` driver and outputs against a 20 fF load. Every output is
driven by a register. The minimum delays are 0.0 ns, so hold is checked for
an input that changes right at the clock edge.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input by
     - output by
   * - ``rx<p>_*``, ``tx<p>_tready``
     - func
     - ``clk_core``
     - 3.3 ns
     -
   * - ``rx<p>_tready``, ``tx<p>_*``
     - func
     - ``clk_core``
     -
     - 3.3 ns
   * - ``ring_status[3:0]``, ``irq``
     - func
     - ``clk_core``
     -
     - 2.9 ns
   * - ``ahb_*``
     - func
     - ``clk_fabric``
     - 11.0 ns
     - 11.0 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - func
     - ``clk_core``
     - 4.167 ns
     - 4.167 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - func
     - ``clk_fabric``
     - 10.0 ns
     - 10.0 ns
   * - every port
     - shift
     - its chain's clock
     - 20.0 ns
     - 20.0 ns

* An input budget is the latest arrival after the clock, and an output
  budget the time that the chip's side needs before the next edge.
* ``rst_core_n`` and ``rst_fabric_n`` are asynchronous. They are bounded at
  8.0 ns to their synchronizers and carry no hold check.
* The register port's crossings between the two clocks are bounded at
  8.0 ns inside the block, with no hold check between the clocks.
* The SDC files of the hand-off name a reference register for each clock,
  the one nearest the mean arrival at every corner, so they read without
  the flow's helpers.

Slice budgets in the four positions
-----------------------------------

One slice abstract serves all four instances. Its budgets, counted from
the mean clock arrival at the slice's registers: an input arrives by
5.0 ns, an output leaves by 3.0 ns (an output delay of 5.333 ns), and
the minimum delays are 0.0 ns. Flat timing with both levels' netlists and
parasitics shows whether they hold where each instance stands. The worst
slack of the paths that cross a slice's pins, in the functional mode:

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - setup at slow (ns)
     - hold at fast (ns)
   * - ``u_slice0``
     - northwest, MX, next to the notch
     - 0.109
     - 0.171
   * - ``u_slice1``
     - bottom row, west end
     - 0.254
     - 0.161
   * - ``u_slice2``
     - bottom row, middle
     - 0.137
     - 0.147
   * - ``u_slice3``
     - bottom row, east end
     - 0.083
     - 0.157

.. list-table::
   :header-rows: 1

   * - worst boundary path of the slices
     - setup at slow (ns)
     - hold at fast (ns)
   * - flat
     - +0.083 (``u_slice3`` output)
     - +0.147 (``u_slice2`` output)
   * - the same path through the slice's view
     - +0.103
     - +0.145
   * - error of the view
     - +0.020
     - -0.002

The error is the slack through the view less the flat slack, so a
positive error means that the view is optimistic. The figures of both
tables are from flat timing (tests/flat/run.sh) and make report-view-error
on the final top of run release-3; the view's row is on
the view's own worst path of the slice and direction named in the flat row.

The cause was measured on the slice alone, its own ports timed once
through its view and once flat, with the difference split into pessimism
removal, clock-path derate, data-path derate and the delay model (make
report-view-error on the slice built at commit 59ee4a5):

=======  =====  ==========  ============  ===========  =====
check    pins   difference  clock derate  data derate  model
=======  =====  ==========  ============  ===========  =====
setup    in     +0.211      +0.144        +0.108       -0.041
setup    out    -0.075      +0.148        -0.152       -0.071
hold     in     +0.048      +0.058        +0.005       -0.014
hold     out    +0.036      +0.057        -0.059       +0.038
=======  =====  ==========  ============  ===========  =====

* At an input the view's setup and hold arcs carry no derate, where flat
  timing derates the slice's own capture clock path by 5%. The view is
  optimistic there by about 5% of the slice's insertion delay.
* At an output the view's clock-to-output arc holds the slice's clock
  latency as a data arc, so it takes the data derate in place of the
  clock derate. The two nearly cancel, and what is left is the delay
  model of the arc against the real load.
* Pessimism removal plays no part at the slice alone. At the top, the
  common part of the launch and capture clock paths ends in the top's own
  tree in both models.

The block's own Liberty views are written from the top with each slice
read through its view, so the same error applies to them.

Reset and initialization
------------------------

* ``rst_core_n`` and ``rst_fabric_n`` are active low, may assert at any
  time and need no order between them. Either may be asserted alone. Each
  is released through a two-stage synchronizer in its own domain, so its
  logic leaves reset on the second rising edge of its clock after the pin
  rises.
* After ``rst_core_n`` is released the core initializes for at most
  ``INIT_CYCLES`` = 600 ``clk_core`` cycles (5.0 us). It clears the MAC
  table and builds both free lists. ``ring_status[3]`` then rises, and only
  then do the receive ports raise ``tready``.
* No stream port accepts a beat while its logic is in reset or
  initializing. Frames inside the block are lost, and each receive port
  drops the rest of the frame that the reset cut, so at most one frame a
  port. No later than 8 cycles after ``ring_status[3]`` rises, each
  transmit port sends one abort beat (``tlast`` and ``tuser`` high,
  ``tkeep`` = 4'b0001, ``tdata`` = 0) before any other beat.
* A fabric reset returns the AHB-Lite slave to idle and leaves the core
  switching with its registers unchanged. A transfer presented while
  ``rst_fabric_n`` is low is ignored. The first transfer after release is
  held with wait states until the core side is free.
* With ``test_mode`` high the resets are taken straight from the pins, so
  the tester controls them.

Register port
-------------

* Only word transfers (``hsize`` = 2) on word addresses. Any other size,
  or an address whose two low bits are not 0, ends with the two-cycle ERROR
  response and reaches no register.
* Every transfer has at least two wait states, because it crosses into
  ``clk_core``. The master must hold address and data while
  ``ahb_hreadyout`` is low.
* While the core is in reset or initializing, every access ends with the
  two-cycle ERROR response. Software should wait for ``ring_status[3]``
  before its first access.
* An address outside the register table reads 0 and ignores writes, with
  an OKAY response. Reserved bits read 0.
* ``TABLE_CTRL`` and ``PROBE_CTRL`` must be polled until go reads 0 before
  their result is used. A write to either while its go bit reads 1 is
  ignored.
* Interrupt events are cleared by writing 1 to their bits in
  ``IRQ_STATUS``. ``irq`` is a ``clk_core`` level, so a CPU that samples it
  on another clock must synchronize it, and ``ring_status`` likewise.
* ``STATION_LO`` and ``STATION_HI`` must be written before ``CTRL.manager``
  is set, because the manager recognizes its own test frames by that
  address.

Scan
----

The block is full scan with 20 chains. Shift runs at 25 MHz on both clocks
with ``scan_en`` and ``test_mode`` high and both resets held high. The
clock gates' test enable is ``scan_en``, so every flop shifts. Each
``scan_out`` is low in functional mode.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - where
     - ports
     - flops in each chain
   * - 4s to 4s+3
     - ``clk_core``
     - ``u_slice<s>``
     - ``scan_in[4s+3:4s]``
     - 1,203, 1,203, 1,203 and 1,202
   * - 16, 17, 18
     - ``clk_core``
     - top, core logic
     - ``scan_in[18:16]``
     - 3,504, 3,504, 3,504
   * - 19
     - ``clk_fabric``
     - top, AHB-Lite slave
     - ``scan_in[19]``
     - 89

``scan_out`` follows the numbering of ``scan_in``. A chain has one clock,
and no chain ends on the first stage of a synchronizer. The lengths are
those that the scan shift simulation of the final top counted (tests/scan,
run release-3, every chain passing).

Sustained workload
------------------

The activity for power comes from the measuring window of the testbench's
workload run on the final netlists (3,000 cycles, from 15,498 to 40,500 ns
of the run): every receive port saturated with 64-byte unicast frames and
every transmit port ready, at 120 MHz. The run goes on to fill the queues
past half the descriptors and drain them, which the window leaves out.
Power is taken at the typical corner.

=====================================  =========================
figure                                 value
=====================================  =========================
cycles per forwarded frame             9.62 (sign-off's workload run, release-8)
workload simulated                     open
block power, each slice included       268.57 mW (sign-off, release-8)
slice power, one instance              47.52 mW (sign-off, release-8)
clock network                          top's own 29.05 mW, 15.79 mW a slice (make report-cells, release-8)
SRAMs                                  open
leakage                                open
=====================================  =========================

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``
from each level's final database, and stops with the name of any input
that is missing.

.. list-table::
   :header-rows: 1

   * - view
     - ``ecn_switch``
     - ``ecn_slice``
   * - GDS
     - the block, with the four slice instances merged in
     - the slice
   * - LEF
     - abstract of the final database, on the L outline
     - the abstract that the top is built on
   * - Liberty
     - slow, typical and fast, one corner a session, from the final
       database extracted at that corner, with the slices through their
       views
     - the slice's views, as the top read them
   * - netlist
     - final, plain and with supply pins
     - final, plain and with supply pins
   * - SPEF
     - slow, typical and fast
     - slow, typical and fast
   * - SDC
     - func and shift
     - func and shift (the slice's budgets)

It also holds the flat timing report of every mode and corner, the latency
record of all sixteen slice and bank pairs, the sign-off verdict of each
level, ``readback.txt`` and a manifest with the commit and the size and
SHA-256 of each file. Every view is read back in a fresh session before the
target ends: the GDS in KLayout (the slice placed four times, no cell
undefined) and the LEF, Liberty, netlists, SPEF and SDC in OpenROAD with
the netlist linked.

Antennas
--------

The block's LEF abstract gives no antenna figures. Each input port of the
block has an antenna diode (``sg13g2_antennanp``) beside its pin and beside
each cell that the port drives, joined on the block's lowest metals, so a
chip wire that reaches an input on the pin's layer meets a diode there.
Inside the block each slice input, each SRAM input and each cell that a
slice output drives has one beside it too. The block's outputs are driven
by buffers at their pins; the chip's cells that they drive need the chip's
own diodes. The block's GDS is judged with the metal and gates of every
macro by a strict copy of the kit's antenna deck, in which a diode or
driver counts only from the layer that joins it (``make antenna-check``;
the result of each final layout is in its run record).

Estimates and what was not run
------------------------------

* The block's Liberty views, and the top's sign-off timing, see each slice
  through its abstract view. Flat timing is the reference, and the error
  above is the difference.
* Power and IR drop rest on the power tables of the kit's Liberty models
  of the SRAMs and on one workload at the typical corner. They are
  estimates.
* Every SRAM has a Liberty view at all three corners, so no timing figure
  rests on a typical-only model.
* Not run: dynamic IR drop, current density, crosstalk, timing with the
  chip's own parasitics at the block's pins, and any check of the block in
  the chip's context (DRC, LVS, antenna at the chip's wires).
