top-8: sizing of weak paths in the ECO
======================================

Cause
-----

Sign-off of run top-7 missed setup by 0.039 ns at one endpoint, from
``u_ring.interval_cycles[0]`` to ``u_ring.ring_send[0]``. Timing the second
ECO round's database on the first round's extraction read the path at
-0.034 ns with every cell unchanged. The round's repair had swapped the inputs
of two gates and reported +0.095 ns, but sized none of the path's sixteen
cells of drive 1 or 2 (slews of 0.4 to 0.8 ns at the slow corner)::

    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.

Fix
---

After its repair, each ECO round at the top now gives every cell of drive 1
or 2 on a path still under the 0.1 ns setup margin the next drive of its
function, where the cell's hold slack stays above 0.1 ns, and undoes a pass
that leaves those paths worse (``flow/common/path_sizing.tcl``). On the
second round's input in a separate session, six cells took the path from
-0.034 to +0.499 ns. The slice's rounds do not run the step; its ECO
databases came out byte for byte as before, so its final database and views
did not change.

Result
------

The top was rebuilt by make from its first ECO round (09:45 to 11:04, eight
threads). Round one: 71 cells upsized by repair, none left for path sizing,
135 hold buffers, 309 nets rerouted, one antenna round, 0 markers. Round
two: 4 clock delay buffers trimmed, path sizing took 5 cells up (0.095 to
0.540 ns on the path), 6 nets rerouted, 0 markers.

Timing of ``8_final`` on its own extraction (OpenROAD, three corners
loaded): setup +0.079 ns (``u_crossbar.u_request.out_payload[315]``, a
path from slice 0), TNS 0, hold +0.049 ns. Sign-off read the slice-0 paths
about 0.06 ns worse than the flow in run top-6, so this margin was thought
thin; sign-off read the same figure (below).

Sign-off
--------

The slice was signed off first, on the same slice database (``signoff run
signoff/ecn_slice.toml -j 5 --record``, 15:27 to 15:51, commit f7e1bfc)::

    PASS  slack        36 of 36 items passed, 575 s
    PASS  mutants      2 of 2 items passed, 1428 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS ecn_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Mutants there were 26 of 30 (6 proved equivalent, 1 set aside) and 20 of 20
in control, with the slice bench as an extra bench. The slice bench gained
its discard-length check (commit 4facc3c) while this run was going, so
bench and mutants were run again on that commit (``--only bench,mutants -j
3``, 16:18 to 16:24): both pass, with the same 26 of 30 and the same four
survivors (3, 14, 21, 35).

The first top run (started 15:27, beside the slice's) was stopped at 16:16.
Its slack check failed only on the pending row of top-7's setup miss
(``nothing fails under the pending row ... remove the row``), and its lvs
check ended in error on the slice (``nothing shows that this macro is
clean``): it had read the slice's sign-off folder while the slice's own run,
started at the same time, had emptied it. The rows for setup, flat timing
and levels were removed and the top run again (``signoff run
signoff/ecn_switch.toml -j 8 --record``, from 16:17, commit 2e7ef87)::

    PASS  slack        36 of 36 items passed, 421 s
    PASS  lvs          12 of 12 items passed, 1397 s
    OPEN  mutants      1 of 2 items passed, 1423 s
    PASS  drc          3 of 3 items passed, 4479 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=249.86 period_ns=8.333 setup_slack_ns=0.078748 hold_slack_ns=0.043354 ...
    SIGNOFF OPEN ecn_switch (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The only open item is the mutant bar (25 of 30 against 26, the same five
survivors as before, listed in ``signoff/pending``).

Worst slack of each mode and corner at sign-off (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow 1.08 V 125 C
     - +0.079 (``u_slice0/xreq_bank[1]`` to ``u_crossbar.u_request.out_payload[315]``)
     - +0.160
   * - func
     - typical 1.20 V 25 C
     - +1.876
     - +0.088
   * - func
     - fast 1.32 V -40 C
     - +2.552
     - +0.043
   * - shift
     - slow
     - +3.538
     - +0.160
   * - shift
     - typical
     - +5.352
     - +0.088
   * - shift
     - fast
     - +6.363
     - +0.043

Own checks on this database
---------------------------

* Flat timing (``tests/flat/run.sh``, THREADS=2, 15:33 to 15:38): ``flat:
  PASS``. Func setup +0.017 ns at slow, at ``u_slice<n>/u_tx1.q_valid`` to
  ``u_slice<n>/u_ingress.q_mask[3]`` inside each slice (the slice's own
  sign-off reads +0.017 ns there too); the worst boundary path is slice 0 to
  ``u_crossbar.u_request.out_payload[315]`` at +0.049 ns, against +0.079 ns
  through the slice's Liberty view. Hold +0.088 ns at typical and +0.049 ns
  at fast. Shift setup +3.538 ns, hold +0.049 ns.
* Scan shift (``STAGE=8_final tests/scan/run.sh ecn_switch``): 20 chains,
  0 failures, ``scan: PASS``.
* Floorplan check on ``8_final``: ``FLOORPLAN CHECK PASS ecn_switch``
  (channels 49.9 um, 20 of 20 chains, no signal wire above Metal5).

The layout pictures ``ecn_switch_final.png`` and ``ecn_slice_final.png`` are
now drawn from the GDS by KLayout (``make layout-picture``).

Rebuild from a clean clone
--------------------------

In a clean clone with an empty build folder, ``make LEVEL=ecn_slice
THREADS=4 abstract gds spef`` (commit 4facc3c, 16:00 to 16:51) and then
``make LEVEL=ecn_switch THREADS=8 SLICE_THREADS=4 gds spef`` (commit
2e7ef87, 16:58 to 20:43) rebuilt both levels. Compared by SHA-256 with the
signed-off build: the slice's databases, netlist, LEF and three Liberty
views, and the top's synthesis netlist, scan, floorplan, grid, global
route, detailed route, both ECO and final databases, final netlist and DEF
are identical. The placement and clock tree databases of the top differ
while the netlist written from placement and every later database are
identical; the cause was not looked into. The GDS of both levels differs
only in its date records, and the parasitics only in their ``*DATE`` line.
