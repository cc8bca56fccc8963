release-6: both levels of the mended RTL built again by make signoff, and the top to its final database
=====================================================================================================

Purpose
-------

The RTL of 97fdd26 (a frame cancelled at a port going down is answered
once, and a frame that leaves whole is answered at once) had been laid
out to the top's first ECO round in run release-5, on a machine that was
then replaced, so that no build folder was left. This run builds both
levels again from the committed files and takes the top to its final
database and sign-off.

Build
-----

A clean clone of main under ``/var/cache`` at 3881d43, with its build
folder under ``/var/cache`` too, ran ``make signoff THREADS=11`` (the
slice at its 4 threads) from 14:10. The top's synthesis and placement ran
beside the slice's route, once the slice's early views existed, by ``make
LEVEL=ecn_switch THREADS=11 SLICE_THREADS=4 place`` (14:12 to 14:24); the
top's own step then went on from the clock tree.

The slice went from synthesis to GDS between 14:10 and 15:00, with its
views and parasitics by 15:02. Its figures are those of release-5 to the
last digit (21,667 cells counted by sign-off, setup +0.07724 ns, hold
+0.044156 ns, 44.612 mW), and the top's placement, clock tree and global
route repeated release-5's figures too (placement -0.821 ns at
``u_qm.qrsp_cell[16]``; global route -0.243 ns, TNS -7.012 ns, hold
+0.026 ns, no overflow).

Slice sign-off
--------------

::

    SIGNOFF PASS ecn_slice: 28 passed                      (plain, --record, 15:01 to 15:47)
    SIGNOFF FAIL ecn_slice (not signed off): 28 passed; failed: mutants   (--release, 15:47 to 16:31)

    fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent, 1 set aside)

The plain run catches 27 of 30 with both benches and 20 of 20 in
control. At a release only the design's own bench binds, which for the
slice is the top bench run through slice 0 (the runs that its design file
lists), and it catches 25 of 30. Release-5 caught 26 of 30 there with the
same RTL and benches. The survivors:

- 3, ``src_alternate_valid`` never reset (``rtl/slice/ecn_lookup.sv``):
  new among the survivors. Both bits are written from the lookup answers
  of slots 2 and 3 before the choice that reads them one cycle after slot
  3, and the slot counter runs 0 to 3 from reset, so the reset value is
  never read. By that reasoning the mutant is equivalent; sign-off's
  bounded proof of it ended undecided (no difference in 7 frames, at its
  limit of 8), and an undecided mutant counts as a survivor. No own proof
  was made.
- 22, ``dst_hit[1]`` inverted while slot 0 writes ``dst_hit[0]``: slot 1
  writes ``dst_hit[1]`` before it is read, so by the same reasoning it is
  equivalent.
- 32, ``pcp[1]`` of the slice's second receive port stuck at 1: the top
  has ``PRIORITIES`` = 2, whose queue index takes only ``pcp[2]``, so no
  output of the top depends on that bit; the slice's own bench
  (``tb/slice``, run ``forwarding``) catches it.
- 0, ``whole_owed`` set in a ``JUDGE`` cycle without ``tx_whole`` (the
  cancel then ends in a cut): the port sends a ``left`` after the cut
  that the queue manager ignores, since no frame of that port is parked.
  The slice's own bench sees the op (run ``transmit``). Scratch tests beside
  a copy of the top bench, built with sign-off's mutant models, ran 190
  link falls on transmit ports (a MAC taking every beat, and a MAC stalled
  1 to 9 beats before the end of a 200-byte frame and released 0 to 14
  cycles after the fall): with and without the mutant the same frames
  left whole and every abort beat was presented in the same cycle. The weakness listed in
  release-5 ("the top bench does not require the abort beat after a frame
  let go whole") misread this survivor; it has no effect at the top's
  ports in those cases.
- 17, the ``IDLE`` case match stuck at 1 for ``cell_number``: the dispatch
  start that it then lets clear the count in other states needs a held
  dispatch outside ``IDLE``, which was not shown to occur; not proved.

So the release bar is not met by this run's draw, and the benches were
not changed to meet it. The slice's own-bench miss stays open.

Slice IR (``tests/report/ir_share.py``): VDD 0.935 mV (0.078%), VSS
9.83 mV (0.819%), SRAM array supply 0.013 mV. Floorplan check on the final
slice: pass. Scan shift on the final netlist: 4 chains of 1,210, 1,210,
1,210 and 1,207 flops, 0 failures.

Top layout
----------

The detailed route went 38,577, 13,941, 12,195, 1,051, 708, 692, 512,
447, 408, 183, 31, 3 and 0 violations, and its antenna rounds ended at 0
(15:13 to 16:23). The first ECO round (16:23 to 17:12) repeated
release-5's: 16 slice outputs buffered, 29 clock delay buffers added or
removed, 205 nets routed again to 0 markers.

The second ECO round read -0.064 ns setup and +0.043 ns hold on the first
round's extraction, as in release-5. Its clock trim added one delay
buffer to the ring hub's chain of 21 (0.080 ns off, at the trim's
threshold of 0.08 ns), sizing took setup to +0.109 ns on its own timing
(2 cells up, 4 pin swaps) and 7 hold buffers took hold to +0.050 ns; 23
nets lost their wires. Its detailed route went 4,188, 1,052, 877, 753,
714 and 712 violations in five iterations of 1 to 8 minutes each, every
marker in one spot of about 20 x 5 um at (900, 2284) on Metal2 (556
shorts, 158 spacing), in the ring manager's logic, among the nets of the
ring hub's delay chain and their neighbours. Release-5's second round had
53 violations when that run stopped. The round was stopped at 17:48.

Commit 2c50957 keeps the delay chains in the second round: only the first
round trims. The first round's inputs changed with it, so it ran again
from 17:48.

The first round repeated its database byte for byte (18:36). The second
round (18:36 to 18:45) read -0.064 ns setup and +0.043 ns hold on the first
round's extraction, kept the delay chains, sized setup to +0.109 ns on its
own timing (2 cells up, 3 pin swaps) and added 7 hold buffers (+0.050 ns);
its detailed route went 124, 49, 33 and 0 violations with no antenna
round. The open-net stage found no open net, and the final database, GDS
and parasitics were written by 18:47 (``open nets: 0 of 55521 nets``).

Top sign-off
------------

On the final top of commit 2c50957's flow (RTL of 97fdd26), ``signoff run
signoff/ecn_switch.toml -j 14 --record`` (18:53 to 20:20)::

    PASS  drc          3 of 3 items passed, 4968 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ecn_slice: .../signoff/ecn_slice_release/report.json says FAIL
    SIGNOFF FAIL ecn_switch (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

    figures: synth_cells=29792 power_mw=250.67 setup_slack_ns=0.073374
             hold_slack_ns=0.049391 bench_cycles_per_frame=9.62
             bench_latency_max_cycles=7

Every other check passed: slack, corners, electrical, DRC, LVS, IR,
gate-level simulation, equivalence, bench (16 of 16) and coverage (99.0%
of lines, 98.0% of branches). The levels check reads the slice's latest
run, its release run, which failed on mutants, so the top is not signed
off while the slice is not.

Mutants at the top: 26 of 30 and 18 of 20 (survivors: ``tag_busy[19]``
of slice 2, ``ended`` of station 3 never reset, port 2's reset
synchronizer's first stage stuck at 1, the buffer SRAM's read during a
write; control: ``header_now`` of slice 1's first receive port inverted, and ``q_valid`` of slice 1's first transmit port stuck at 0 in ``!q_valid``).
LVS read the slice as a black box, passed in the slice's own plain run.
The top's release run was not made, since the slice does not pass at
release.

Own checks on the final levels
------------------------------

- Floorplan check on the final top: pass (L of side 4,248.72 um, channels
  49.9 um, 785 signal pins on their edges, 20 of 20 scan chains stitched).
- Scan shift on the final top's netlist: 20 chains (16 of the slices, of
  1,207 to 1,210 flops; 3 of 3,547 and one of 89 at the top), 0 failures
  in 455 s.
- Flat timing (``make flat-timing``, both final netlists and parasitics):
  func slow setup +0.073 ns, func fast hold +0.044 ns, func typical +1.669
  and +0.095 ns, shift slow +2.499 ns, shift fast hold +0.044 ns, no
  violating path; boundary paths at slow from +0.136 ns (slice 1's
  ``bret_dst[0]`` to the crossbar) up.
- Slice view against flat timing at slow: outputs within 0.021 ns,
  inputs 0.26 to 0.41 ns pessimistic in the view.
- Four-state reset check: pass. Latency record (``make latency``): 48
  pairs and targets, worst 7 cycles.
- Cells (``make report-cells``): 29,798 at synthesis; in the final top
  62,098 standard cells besides fillers (11,887 repair and ECO buffers,
  3,381 in the clock tree and its balancing chains, 898 clock load cells,
  7,554 antenna diodes, 6,961 tie cells); the top's own power on the
  workload 68.35 mW, 42.0% of it in the clock network.
- Static IR by rail (``tests/report/ir_share.py``): VDD 6.64 mV (0.553%),
  VSS 7.88 mV (0.657%), SRAM array supply 0.232 mV (0.019%).

.. image:: ecn_switch_release6.png

The final top of this run, drawn from its GDS by KLayout
(``flow/common/picture.py``).

A ``make layout-picture LEVEL=ecn_switch`` without the top's thread count
began to build the top again at 4 threads (19:11), since a stage's
checksum holds its thread count; it was stopped in placement, before any
file that sign-off reads. Stages 1 to 5 were then made again at 11 threads
(19:24) to put the build folder back, and the picture was drawn by
calling ``flow/common/picture.py`` on the GDS.

Still open
----------

- The slice at release: its own bench, the top bench run through slice 0,
  catches 25 of the 30 mutants of this draw, one short of the bar. The
  survivors above have no effect at the top's ports that was found; the
  slice's own bench is what reaches them, and at a release it does not
  count.
- The top's release sign-off, the hand-off read-back on this top, and one
  ``make signoff`` run that passes from a clean checkout; release 1.0.
- The capacitance margin in the slice's ECO rounds stands in for an
  extraction that reads under sign-off's on long port nets.
- Test frames that fall due during a data frame leave as one; the 7
  cycles at a ring closing were not measured again; ``PRIORITIES`` = 8
  cannot be run in the bench; the Icarus deadlock hazard in
  ``ecn_table_engine``; control survivors 91 and 95 at the top.
