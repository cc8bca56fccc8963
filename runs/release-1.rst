release-1: the closing build of both levels
===========================================

Cause
-----

Four findings against commit 84489a8 changed what the closing run builds.

* The register port wrote a whole word for a byte or halfword store, whose
  other byte lanes are undefined on AHB-Lite. It now ends such a transfer,
  and any to an unaligned address, with the two-cycle ERROR response
  (commit 59ee4a5, an RTL change after freeze).
* The flow's extraction scaled the fast corner's capacitance by 0.88/1.12
  = 0.786 of the extracted values, where sign-off scales it by 0.88,
  because ``adjust_rc`` scales the extracted values and not the last
  adjusted ones. The ECO rounds' fast corner, flat timing's fast corner and
  the fast parasitics for hand-off all read it. Total capacitance of the
  slice: typical 382.87, slow 428.82, fast 300.83 (in the unit of the
  extraction), where 336.93 is 0.88 of typical.
* The top's TopMetal2 supply pins ended at its core edge, 4 um inside the
  outline. TopMetal2 is the kit's top metal, so the chip's grid could meet
  them only at the edge. They now run out to the die's edge
  (``-extend_to_boundary``): to the west edge everywhere and to the east
  edge in the south half, and 2 um short of the notch in the north arm.
* The top's GDS read the slice's GDS after the cell library, and KLayout
  added the slice's copies of the standard cells and vias to the ones
  already read, so every shape of those cells was drawn twice. With the
  cell library read twice into the slice's GDS, the former script gave
  290,824 shapes in place of 286,818, in 50 doubled cells; the new one keeps
  a cell's first layout and gives 286,818.

The outlines also became fixed figures in the flow settings (the slice's
height of 1,693.44 um, the top's S of 4,248.72 um and its bottom row at
128.52 um), each floorplan stopping if the derived figures exceed them. On
this build both derived figures equal the frozen ones::

    outline: derived die height 1693.44 um, frozen 1693.44 um
    outline: derived S 4248.72 um and bottom row at 128.52 um, frozen 4248.72 and 128.52 um

Build
-----

In a clean clone under ``/var/cache`` with its build folder linked to an
empty folder there:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - start
     - end
   * - ``make gds abstract LEVEL=ecn_slice THREADS=4``
     - 7b98bee
     - 21:36
     - 23:24
   * - the slice's ECO rounds, final database, views and parasitics again
       (``make abstract spef``), after the extraction fix
     - 92db68b
     - 23:48
     - 00:26
   * - ``make gds LEVEL=ecn_slice THREADS=4``
     - dd14c73
     - 00:29
     - 00:29
   * - ``make place LEVEL=ecn_switch THREADS=11 SLICE_THREADS=4``
     - 92db68b
     - 23:48
     - 00:09
   * - ``make gds spef LEVEL=ecn_switch THREADS=11 SLICE_THREADS=4``
     - 92db68b, then 6fe5523 and later for the GDS
     - 00:26
     - 02:24, routed; the ECO rounds did not end (below)

A first top build at twelve threads (commit 59ee4a5, 23:24 to 23:47) was
stopped in its clock tree stage when the grid and extraction changes came;
its stages were made again at eleven threads, so that the slice's ECO
rounds could run beside the top's placement on the other four cores. The
clone was brought forward by ``git pull`` while the top was building, each
time by commits that change no input of a stage already made (the GDS
writer, the bench, the documents and the make rules of the hand-off); make
reads each stage's inputs by content, so the closing ``make signoff`` on
the last commit makes nothing that is up to date again.

Top figures of the flow at the slow corner (the flow's own timing, not
sign-off's):

==========================  ==========  =========  =========  ========
stage                       WNS (ns)    TNS (ns)   hold (ns)  overflow
==========================  ==========  =========  =========  ========
placement (47,808 cells)    -0.53       -4.08      \-         \-
clock tree                  +0.005      0.000      +0.044     \-
global route, after repair  -0.055      -0.071     +0.034     0
==========================  ==========  =========  =========  ========

The global route uses 17.0% of Metal2 to Metal5 with no overflow on any
layer. Detailed routing (00:38 to 02:24, eleven threads) went from 11,880
violations after its first pass to 0 in its seventh iteration (671, 531,
499, 145, 25, 2 on the way), and two antenna rounds left 0 router
markers: 7.34 m of wire and 460,944 vias, Metal1 to Metal5 only. The clock tree leaves one slew at its limit, on an address pin of
the link SRAM (0.60 ns against 0.60 ns); the ECO rounds repair slews on
extraction.

The top's first ECO round stopped with a segmentation fault, twice at the
same point (03:33 and 03:44, the second under gdb): the stack ended in
``sta::Properties::getProperty`` on a path end, in the path sizing step
after ``repair_timing -setup``. That step asked for the hold slack of each
cell's output while it walked the path ends that ``find_timing_paths`` had
returned, and the hold query can free them; on top-8 the freed memory was
still readable. The step now reads every path end out in full before its
first hold query (commit 33d79e6). A test of the stage on the same routed
database in a scratch folder then passed the point: ``repair_timing``
upsized 84 cells and swapped 14 pins (worst slack at the slow corner
-0.744 to +0.066 ns on the flow's extraction), path sizing took 12 cells
to the next drive on the 2 paths under 0.1 ns (+0.066 to +0.187 ns), and
hold repair added 141 buffers. The test was stopped there; ``make signoff
THREADS=11`` was started again in the clone at 03:50 on commit 33d79e6,
from the routed top, which that commit does not change. The path sizing script is an
input of the slice's ECO stages too, though the slice does not use it,
so make ran both of the slice's ECO rounds again at four threads (03:51 to
04:27); each gave a database byte for byte equal to the one before, so the
slice's final database, views and sign-off inputs stayed as they were, and
the top's ECO rounds began at 04:27.

``make signoff`` then ran the slice's sign-off beside the top's ECO round
(04:27 to 05:09: SIGNOFF PASS, 28 passed, the same figures as below) and at
release (05:09 to 05:35: FAIL on mutants alone, as below), and the slice's
IR figures. Its next step, the slice's floorplan check, was called with
two threads where the slice was built with four; the check makes the
database that it reads, and a stage's checksum holds its thread count, so
make began to build the slice again from synthesis at two threads. It was
stopped at 05:52 in the detailed route, with stages 1 to 7 rebuilt at two
threads and the routed, ECO and final databases, views and GDS untouched.
``make signoff`` was stopped with it (its top build left running as it
was), the script corrected to give every slice step the slice's thread
count (commit b4ce7af), and ``make gds abstract spef LEVEL=ecn_slice
THREADS=4`` started at 05:52 to make the slice's stages at four threads
again. Its placement came out byte for byte equal to the one that the
slice's early views were written from (SHA-256 f903e0dc..., as recorded in
their checksum), and the routed, ECO and final databases were copied
aside to compare.

The top's first ECO round did not converge
------------------------------------------

With the crash mended, the top's first ECO round (``make signoff`` on
commit 33d79e6, eleven threads) ran its repairs in four minutes: 35 clock
delay buffers added or removed by the tap trim, 84 cells upsized and 14
pins swapped by ``repair_timing`` (-0.744 to +0.066 ns at the slow corner
on the flow's extraction, with the worst path into the gate of a crossbar
return-path clock gate), 12 cells up by path sizing (+0.066 to +0.187 ns),
141 hold buffers, and 377 nets without their wires. Its detailed route
(04:31 to 07:17) did not converge:

============  ==============  ==========================================
iteration     violations      time
============  ==============  ==========================================
0             8,288           04:31 to about 04:40
1 to 6        1,964 to 943    about 7 minutes each
7 to 12       772 to 57
13 to 24      48 to 2         guides and stubborn tiles
25 to 40      2               two Metal2 shorts, unchanged
41            2               a full optimization pass, 20 minutes in
                              when the round was stopped
============  ==============  ==========================================

The main route of the same top (00:38 to 02:24) went from 11,880 to 0 in
seven iterations. The two shorts on Metal2 stayed through sixteen
iterations, and each optimization pass over the whole die took about 20
minutes, so the router's 64 iterations and up to three antenna rounds would
not have ended before the second round, the final database and the top's
sign-off of more than two hours could run in the time left. The round was
stopped at 07:17, and with it ``make``. The ECO stage writes no router
report until its route ends, where the main route writes one every ten
iterations, so the two shorts' places are not known from this run.

Where the first ECO round's route struggles
-------------------------------------------

A copy of the round was run again in a scratch folder at the same eleven
threads (07:17 to 08:00), with the database written just before its
detailed route and a router report every four iterations; its violation
counts were the same as the round's. The 1,008 markers of iteration 4
(759 shorts, 247 spacing, 2 cut shorts, mostly on Metal2 and Metal3) lie in
three places:

=====================================  =======  ==========================
place (um)                             markers  what is there
=====================================  =======  ==========================
x 800 to 1,300, y 2,200 to 2,330       659      below slice 0's crossbar
                                                edge (y 2,324.70), the
                                                ring manager's and
                                                crossbar's wires into
                                                slice 0
x 2,100 to 2,200, y 2,100 to 2,200     267      the notch's inner corner
                                                (2,124.36, 2,124.36)
x 1,300, y 2,300                       21       slice 0's southeast corner
=====================================  =======  ==========================

The main route of the same top had its last markers in the same two
places (its report of iteration 10, in an antenna round: 25 markers at
x 944 to 967, y 2,281 and at x 2,116, y 2,118), and cleared them there. Of
the round's 169 new and 90 resized cells, only about a dozen stand in
these places. So the round's changes are small, but any net rerouted
through the two places meets a region that the main route filled to its
limit.

Two trials from the database before the round's detailed route, seven
threads each, side by side (08:00 to 08:59, then stopped), did not converge faster:

* every wire of the 921 nets with a cell in the 58 squares of 20 um that
  hold the markers of iteration 4 taken away as well: 11,865, 2,954,
  2,517, 1,568, 1,345 violations after iterations 0 to 4, against 8,288,
  1,964, 1,757, 1,153, 1,008 for the round as it is;
* every signal wire taken away and the whole top routed again on the
  round's guides: 38,826, 13,378, 12,195 after iterations 0 to 2, where the
  main route had 11,880 and 671 after iterations 0 and 1.

The second trial suggests that the guides that the round routes on are
not those of the main route (at another thread count, so the counts do
not compare exactly); the main route's were written by the top's global route
with its own layer adjustments (``top_grt_layer_adjustment``), while the
ECO session's incremental global route uses the common ones of
``flow/common/layers.tcl``; that is not yet shown to be the cause. What is
open: whether the ECO rounds should route on the main route's guides or
with the top's adjustments, and whether the two places need room made in
the floorplan (a band kept free of cells under slice 0's crossbar edge, and
at the notch's corner), which would mean building the top again from its
placement.

Slice sign-off
--------------

``signoff run signoff/ecn_slice.toml -j 4 --record`` on the rebuilt slice
(00:29 to 01:09, commit dd14c73, beside the top's detailed route)::

    PASS  slack        36 of 36 items passed, 789 s
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  lvs          10 of 10 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 2421 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ecn_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==================  =================  ================
figure              slice-5 (f7e1bfc)  release-1
==================  =================  ================
setup slack         +0.017 ns          +0.026 ns
hold slack          +0.069 ns          +0.050 ns
power (workload)    44.50 mW           44.50 mW
cell area           541,956 um2        541,905 um2
wire length         2,220,010 um       2,220,680 um
hold buffers        386                382
==================  =================  ================

Hold is 0.019 ns lower, most likely because the ECO rounds now see the fast corner's
capacitance as sign-off does, where before they saw 11% less of it and
repaired hold against faster wires. The die area goal (1,862,784 um2) is
met. The lock check reads N/A in the clone, which has no lock beside it;
CI and the main checkout compare it.

Static IR drop by rail from that run's report (``tests/report/ir_share.py
build/signoff/ecn_slice --write``)::

    rail                         supply V  drop mV  % supply  level %  spec %
    VDD                               1.2    0.869    0.0724      1.5       3
    VSS                               1.2     10.2     0.847      1.5       3
    VDDARRAY! (SRAMs, on VDD)         1.2    0.013   0.00108        -       3
    sum of VDD and VSS                        11.1     0.919

Cells of the final slice by class (``make report-cells LEVEL=ecn_slice``),
with the workload's activity from the same run::

    scan replacement flops                     4787
    clock tree buffers and inverters            915
    clock balancing chains                       45
    clock tree load cells                       253
    repair and ECO buffers                     4730
    hold buffers                                382
    tie cells                                  3329
    antenna diodes                              312
    fillers                                   71352
    total                                    102607
    group                  mW    share
    total              44.490   100.0%
    clock              15.696    35.3%

Hand-off targets on the routed top
----------------------------------

The top's hand-off targets had not run before. In a scratch clone of commit
ef4c9f6, with the top's routed database and parasitics of this run linked
in as if final and a netlist written from it, ``make`` built the top's LEF,
its Liberty at the three corners (one session each, about a minute each
with the database extracted in the session), the netlist with supply pins,
the SDC of both modes, and the slice's views, and the read-back of
netlist, supply pins and views (03:32 to 03:41). Every target ended
without error; ``build/handoff_logs`` read::

    ecn_switch netlist: build/handoff/ecn_switch/ecn_switch.v linked, 388714 instances, 0 without a Liberty cell
    ecn_switch netlist: build/handoff/ecn_switch/ecn_switch_func.sdc read, 2 clocks
    ecn_switch netlist: func slow: worst setup slack -0.639 ns, worst hold slack 0.131 ns
    ecn_switch netlist: func typical: worst setup slack 1.824 ns, worst hold slack 0.068 ns
    ecn_switch netlist: func fast: worst setup slack 2.530 ns, worst hold slack 0.027 ns
    ecn_switch supply: build/handoff/ecn_switch/ecn_switch_pg.v linked, 60931 instances, 0 without a Liberty cell
    ecn_switch supply: 121864 connections to VDD and VSS, for 121864 supply pins of the instances
    ecn_switch views: build/handoff/ecn_switch/ecn_switch.lef: macro ecn_switch of 4248.720 x 4248.720 um, 785 signal pins, supply pins VDD VSS
    ecn_switch views: obstructed share of the bounding box by layer: ... Metal1 75.0%, ... TopMetal2 75.0%, OVERLAP 75.0%
    ecn_switch views: build/handoff/ecn_switch/ecn_switch_slow.lib: clock pin clk_core, clock tree path 2.96126 to 4.59559 ns
    ecn_switch views: build/handoff/ecn_switch/ecn_switch_fast.lib: clock pin clk_core, clock tree path 1.27086 to 1.95589 ns
    ecn_switch views: LEF and Liberty pins are the 785 signal ports of the netlist

The LEF's obstructions follow the L (75% of the bounding square on every
layer), so the notch stays free. The timing figures are those of the
routed database before its ECO rounds, and are no result. The plain
netlist there was written by a scratch script with the physical cells
(fill and taps) in it, where the flow's final netlist is written by the
final stage; its instance count is no figure of the block either.

README walk
-----------

In a clean clone of commit 7ca3a6c with an empty build folder, the
README's commands that need no built level (05:21 to 05:24): ``make
xprop`` passes (0 failures), ``make latency THREADS=2`` passes (48 pairs
and targets, worst 7 cycles), ``make model`` stops because ``rumur`` is
not installed on this machine (the README names it; it now gives the
package to install), and ``make scan-check LEVEL=ecn_slice`` and ``make
report-ir LEVEL=ecn_switch`` stop with the name of the missing database
or report. The build commands and ``make handoff`` were not tried from the
clean clone.

CI
--

``env -u HOME CI=true bash .ci/run`` in a clean clone of commit dd14c73
(00:32 to 01:15, at lower priority beside the builds): every step of
``make check THREADS=8`` passes, the slice flow through placement with
the fixed outline among them. The same on a clean clone of commit
1786be6 (02:25 to 02:45): every step passes.
The same on a clean clone of commit 33d79e6 (04:00 to 04:35, beside the
slice's ECO rounds): ``check: 10 passed, 0 failed``.
And on a clean clone of commit ac11bbe (08:30 to 08:58, beside the
routing trials): ``check: 10 passed, 0 failed``.

Top cells at global route
-------------------------

The top places about 60% more cells than synthesis gives it. Counted by
class on its global-route database (``make report-cells LEVEL=ecn_switch
REPORT_STAGE=7_grt``, before the ECO rounds; the final database is to be
counted by the closing run)::

    logic from synthesis                      18475
    scan replacement flops                    10583
    resized synthesis cells                      73
    scan chain output gates and buffers           8
    clock gates                                 114
    clock tree buffers and inverters           2657
    clock balancing chains                      723
    clock tree load cells                       851
    repair and ECO buffers                    11703
      fanout#                                  5829
      wire#                                    4793
      input#                                    403
      output#                                   379
      max_length#                               181
    hold buffers                               1250
    tie cells                                  6929
    antenna diodes                             7476
    SRAMs                                         2
    hardened blocks                               4
    total                                     60848

Of the 31,591 cells that the flow added, repair buffers are 11,703 (most of
them for fanout and long wires), antenna diodes 7,476, tie cells 6,929
(one for each tied pin, placed next to it), the clock tree 4,231 and hold
buffers 1,250. The power figures of that run are at report_power's default
activity, not the workload's, and leave out the slices, whose views carry
no power: the clock network is 31.3 of 124.8 mW (25%). The clock tree's
share of the top's power on the workload is to be read on the final
database with the top's sign-off activity.

Slice sign-off at release
-------------------------

``signoff run signoff/ecn_slice.toml -j 4 --release --out
build/signoff/ecn_slice_release`` on the same slice (01:09 to 01:50)::

    SIGNOFF FAIL ecn_slice (not signed off): 28 passed; failed: mutants

Every other check passes, the record of the figures above among them. At a
release the slice's bar counts the top bench alone, which catches 25 of 30
against 26; the argument for each survivor is the project row
``release:ecn_slice:mutants`` in ``signoff/pending``.
