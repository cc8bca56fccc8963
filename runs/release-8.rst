release-8: ECO rounds that time rewired nets with their extracted wire, and a bench that fills the queues
=======================================================================================================

Purpose
-------

The final top of run release-7 missed setup at the slow corner by 0.107 ns
on two endpoints inside the ring manager (``u_ring.interval_cycles[6]`` to
``u_ring.ring_send[0]``), through a ``sg13g2_nand4_1`` (``u_ring._574_``)
driving 106 fF at 1.9 ns of slew. Each ECO round had read the path met on
its own timing (+0.107 ns) and the extraction of its reroute read it
failed (-0.137 ns, then -0.107 ns).

A fault planted in the descriptor free list (the head taken from
``desc_rdata[7:0]`` in place of ``desc_rdata[8:0]``) passed every run of the
top bench, although it loses and doubles frames once more than 256
descriptors are in use.

This run mends the ECO rounds (commit fbf17dd), adds the bench's missing
test (commit 7f9d341), lays the top out again from its first ECO round and
signs both levels off. The RTL is that of 97fdd26, unchanged.

Cause of the setup miss
-----------------------

A scratch session on the first round's database (``8_eco.odb`` with its
extraction) showed two things:

- A net whose pins change in the session loses its extracted network. A
  buffer put after ``u_ring._574_`` read 0 fF of wire on the net that it
  took over, whose extraction gives 70 fF (``report_net``: wire
  capacitance 0.07 before, 0.00 after).
- Sizing alone keeps every net's extraction. ``repair_timing`` with
  ``-skip_pin_swap`` sized 8 cells on that database to +0.104 ns, and the
  same figure came back after the parasitics were read again.

The rounds of release-7 made pin swaps (6 in the second round, 5 in the
third), and each swap rewires two nets inside the repair, which then read
them with no wire. Setting the estimated parasitics under the extraction
(``estimate_parasitics -placement`` followed by ``read_spef``) stopped the
repair with ``EST-0104`` (inconsistent parasitics state), so it is no way
out.

Changes
-------

- Flow (commit fbf17dd): at the top, each net that an ECO round rewires
  (a slice output, port, overloaded driver or weak gate taking a buffer)
  keeps the wire capacitance of its extraction as a lumped load
  (``set_load``, the slow corner's for setup and the fast corner's for
  hold) until it is routed again, and the round's setup repair sizes cells
  but swaps no pins. The count of nets routed again now holds every net
  whose pins changed: the incremental global route had already taken the
  wires of the nets that the repair changed, so release-7's counts (162 in
  the first round) left those out. The slice's rounds run as before. Their
  two databases were rebuilt byte for byte with the new script (17:14 and
  17:21, and again from 17:27 after a comment change), and so were the
  slice's final database and views; only its GDS was written again.
- Bench (commit 7f9d341): test ``deep_queue`` (in the flood run at both
  levels) holds 511 frames for port 3 with ``QUEUE_LIMIT`` at 511, reads
  ``FREE_DESCS`` and ``FREE_CELLS`` at 1, and checks that port 3 sends each
  queued frame once, in the order of its receive port, and no frame
  leaves elsewhere. The workload run now keeps its feed on after its
  measuring window until 288 descriptors are in use, then drains and
  checks every frame and the free lists; before, its queues peaked at
  about 150 descriptors, where the fault does nothing. The fault is a
  sign-off fault of the top (``tests/faults/free_list_head.patch``), which
  ``make check`` runs. The power figure takes the workload's measuring
  window (15,498 to 40,500 ns), since the run now also holds a drain.

Bench
-----

On the fault, in a copy of the RTL: the flood and deep_queue run fails
(``frame id 281 from port 6 (60 bytes) overtaken on port 3 by id 545``,
40 errors), and so does the workload run (``unexpected frame on port 3:
id 985, 64 bytes, destination 02ec00000006``, at cycle 8,302). Without it
both pass. ``signoff run signoff/ecn_switch.toml --only bench``: 16 of 16
(189 s); the slice's: 15 of 15 (188 s); cycles a frame 9.62, latency 7.
``signoff run signoff/ecn_switch.toml --only faults -j 2``: ``PASS faults
1 of 1 items passed, 381 s``.

Landing check
-------------

``env -u HOME CI=true bash .ci/run`` in a clean clone of 4024646 under
``/var/cache`` (20:46 to 21:10): ``check: 12 passed, 0 failed``, the top's
function groups with the faults check among them. The later commits change
documents and records only.

Top layout
----------

``make LEVEL=ecn_switch THREADS=11 SLICE_THREADS=4 gds spef`` (from 17:27;
the stages up to the detailed route are release-7's, whose inputs did not
change).

.. list-table::
   :header-rows: 1

   * - round
     - read on the extraction before it
     - its repair on its own timing
     - nets routed again
     - router
   * - first (17:45 to 18:27)
     - setup -0.591 ns (TNS -16.299), hold +0.022 ns
     - 16 slice outputs buffered, clock trim (25 buffers, 5 added), 25 + 5 cells sized, 59 hold buffers: +0.108 ns, hold +0.050 ns
     - 253
     - 0 markers after 15 iterations, one antenna round (3 nets), 0 markers
   * - second (18:28 to 18:32)
     - setup +0.010 ns, hold +0.046 ns
     - 1 cell sized, 4 hold buffers: +0.109 ns, hold +0.051 ns
     - 10
     - 17, 5, 4, 0
   * - third (18:33 to 18:37)
     - setup +0.109 ns, hold +0.051 ns
     - no violation found
     - 0
     - \-

The first round's reroute took 0.098 ns from its own figure, the second's
none. The open-net stage found no open net, and the final database, GDS
and parasitics were written by 18:38 (``open nets: 0 of 55546 nets``).
The third round changed nothing; it stays in the flow, since a round that
changes cells needs one after it that reads their reroute.

Flat timing (``make flat-timing THREADS=11 SLICE_THREADS=4``, 18:38 to
18:41)::

    mode   corner    setup WNS    setup TNS  count   hold WNS     hold TNS  count
    func   slow          0.066        0.000      0          -            -      -
    func   typical       1.906        0.000      0      0.103        0.000      0
    func   fast              -            -      -      0.051        0.000      0
    shift  slow          2.513        0.000      0          -            -      -
    shift  typical       4.757        0.000      0      0.103        0.000      0
    shift  fast              -            -      -      0.051        0.000      0

.. image:: ecn_switch_release8.png

The final top of this run, drawn from its GDS by KLayout.

Slice sign-off
--------------

The slice's final database and views are those of release-7, byte for
byte; its GDS was written again by the rebuild (17:21) and judged afresh.

- Plain (``signoff run signoff/ecn_slice.toml -j 3 --record``, 18:19 to
  19:01): ``SIGNOFF PASS ecn_slice: 29 passed``; setup +0.066364 ns, hold
  +0.04788 ns, power 47.518 mW in the workload's measuring window (44.635
  mW over the whole run in release-7), written to ``runs/signoff.csv``.
- At release (``signoff run signoff/ecn_slice.toml -j 3 --release --out
  build/signoff/ecn_slice_release``, 19:01 to 19:28): ``SIGNOFF PASS
  ecn_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
  Mutants 26 of 30 by the slice's own bench (survivors 0, 17, 22 and 32, as
  in release-7) and 20 of 20 in control; record 18 of 18.
- Static IR by rail (``tests/report/ir_share.py``): VDD 1.03 mV (0.086%),
  VSS 9.72 mV (0.81%), SRAM array supply 0.018 mV.
- Cells (``make report-cells LEVEL=ecn_slice THREADS=4``): power in the
  window 47.47 mW, 33.3% of it in the clock network.
- Floorplan check on the final slice: pass (55.9% of the core). Scan shift
  on its netlist: 4 chains, 0 failures in 24 s.
- Strict antenna check on the rewritten GDS (``make antenna-check
  LEVEL=ecn_slice THREADS=2``, 21:07 to 21:12): ``strict antenna check: 0
  faults, 0 items at or below 220 that stand``.

Checks on the final top
-----------------------

- Strict antenna check (``make antenna-check LEVEL=ecn_switch``, 18:42 to
  19:08): ``strict antenna check: 0 faults, 44 items at or below 220 that
  stand``, on two gates: the one inside slice 0 at 205 from Metal4 up, as
  in release-7, and one at (1,997.2, 1,880.5) at 201.2 from Metal2 up.
- Floorplan check on the final top: ``FLOORPLAN CHECK PASS ecn_switch``
  (785 signal pins on their edges, 20 of 20 scan chains stitched). Scan
  shift on its netlist: 20 chains, 0 failures in 145 s.
- Four-state reset check: pass. Latency record (``make latency``): 48 pairs
  and targets, worst 7 cycles, bound 9.
- Cells (``make report-cells LEVEL=ecn_switch THREADS=11``): 8,662 antenna
  diodes, 11,880 repair and ECO buffers, 1,666 hold buffers, 6,961 tie
  cells; the top's own power in the window 73.94 mW, 39.3% of it in the
  clock network.
- Slice view against flat timing at slow (``make report-view-error``):
  outputs within 0.024 ns, inputs 0.24 to 0.39 ns pessimistic in the view.

Top sign-off
------------

The first plain run (``signoff run signoff/ecn_switch.toml -j 11
--record``, 18:41 to 20:05) was started while the slice's own runs were
under way::

    SIGNOFF FAIL ecn_switch (not signed off): 27 passed; failed: drc, lvs, slack, levels

Its slack check failed only on the pending row of release-7's miss
(``nothing fails under the pending row ... remove the row``); the row went.
Levels and LVS found no slice run that had judged the slice's GDS, since
the slice's plain run had emptied its folder when the top's run began; for
the same reason its power (78.5 mW) left out the slices. One of its DRC
decks was killed by the kernel for memory (``klayout exited with -9``)
while the strict antenna check of the top ran beside it. The run was not
used, and its record was written over by the second.

The second plain run, alone on the machine (``signoff run
signoff/ecn_switch.toml -j 14 --record``, 20:06 to 21:03)::

    SIGNOFF PASS ecn_switch: 31 passed; not applicable: frozen, rebuilt, record

    figures: synth_cells=29792 power_mw=268.57 setup_slack_ns=0.10894
             hold_slack_ns=0.050981 bench_cycles_per_frame=9.62
             bench_latency_max_cycles=7

Slack 36 of 36, DRC 3 of 3 (the slice a black box, passed in its own
run), LVS 12 of 12, levels, bench 16 of 16, coverage 99.0% of lines and
98.0% of branches, mutants 26 of 30 and 18 of 20 (survivors 10, 15, 26 and
28, control 91 and 95, as in release-6), faults 1 of 1 (the free-list
fault fails the bench). Power 268.57 mW in the workload's window, each
slice counted with its own 47.52 mW. Static IR by rail: VDD 8.19 mV
(0.682%), VSS 9.8 mV (0.817%), SRAM array supply 0.3 mV (0.025%).

Top sign-off at release
-----------------------

``signoff run signoff/ecn_switch.toml -j 12 --release --out
build/signoff/ecn_switch_release`` (21:05 to 21:28, after the second plain
run had written its record, beside the landing check)::

    SIGNOFF PASS ecn_switch: 32 passed; not applicable: frozen, rebuilt

Record 19 of 19 against the plain run's figures, faults 1 of 1, mutants
26 of 30 and 18 of 20 by the top bench (the same survivors), levels on the
slice's release run. Its DRC leaves out the kit's extra rules at this size
(``the kit's extra rules were not run: this is a release of over 10,000
cells``); the plain run ran them and passed.

Hand-off
--------

``make handoff THREADS=4`` on both final levels (21:28 to 21:31): 35 files
in ``build/handoff/manifest.txt``, every read-back passed::

    gds ecn_switch: ecn_slice placed 4 times
    gds ecn_switch: 0 cells below ecn_slice hold other shape counts than in build/handoff/ecn_slice/ecn_slice.gds
    ecn_switch netlist: func slow: worst setup slack 0.109 ns, worst hold slack 0.153 ns
    ecn_switch netlist: func fast: worst setup slack 2.670 ns, worst hold slack 0.051 ns
    ecn_switch supply: 126474 connections to VDD and VSS, for 126474 supply pins of the instances
    ecn_switch views: LEF and Liberty pins are the 785 signal ports of the netlist

The verdicts report (``reports/signoff_verdicts.txt``) holds the four
runs, plain and at release at both levels, each ``SIGNOFF PASS``.

Still open
----------

- One ``make signoff`` from a clean checkout that passes at both levels;
  release 1.0.
- The slice's ECO rounds keep pin swaps and time a net that they rewire
  with no wire (in release-7 and release-8 they swapped no pin and put one
  buffer on an overloaded driver, ``eco_drive_0``). Changing them rebuilds
  the signed-off slice and, through its views, the top from its clock tree.
- The clock trim's new delay buffers are timed with no wire on their nets
  until the reroute; the chains' nets are short.
- ``trim_top_clock`` in ``flow/top/clock_tree.tcl`` is no longer called;
  it goes with the next change of the clock tree stage.
- The bench's weaknesses seen while writing the new test: the flood test's
  wait for the other ports can end quietly while a source is still busy;
  ``check_free`` retries ``FREE_CELLS`` but reads ``FREE_DESCS`` once; the
  workload's per-port counts in its window are printed, not checked;
  optional frames are left out of the queue occupancy, so queue-limit
  checks in tests that use them are approximate.
- The weaknesses listed in release-6 and release-7: the capacitance
  margin standing in for extraction on long port nets; test frames merging
  at ``RING_INTERVAL``; the 7 cycles at a ring closing not measured again;
  ``PRIORITIES`` = 8 not runnable in the bench; the Icarus deadlock hazard
  in ``ecn_table_engine``; the top's control survivors 91 and 95; mutant 3
  of the slice's draw proved equivalent only when its bounded proof ends
  within 20 s of processor time.
