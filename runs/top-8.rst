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
about 0.06 ns worse than the flow in run top-6, so this margin is thin.
Sign-off, flat timing and scan shift have not run on this database.

The layout pictures ``ecn_switch_final.png`` and ``ecn_slice_final.png`` are
now drawn from the GDS by KLayout (``make layout-picture``).
