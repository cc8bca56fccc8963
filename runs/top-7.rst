top-7: the top's clock balanced on a calibrated clock wire and trimmed on extraction
====================================================================================

``make LEVEL=ecn_switch THREADS=8 SLICE_THREADS=4 gds spef`` from the
placed top of run top-6 (its placement inputs had not changed), at commit
22bf961: clock tree and global route (03:37 to 03:50), detailed route with
two antenna rounds (03:50 to 05:50), both ECO rounds (05:51 to 07:17),
final database, GDS and parasitics (to 07:22). The slice is the
database of run slice-5: its ECO stage reran because ``flow/common/eco.tcl``
changed, and gave the same database byte for byte, so its views stayed as
they were.

Cause
-----

Run top-6 missed the port-register skew at the slow corner (0.599 ns
against 0.5, 60 of 785 registers) because its balance ran on the placement
estimate, which takes every clock wire at the platform's 2.5 ohm/um. The
top's trunks run on the upper layers, and the extraction put the hubs
between 3.97 ns (station 7) and 5.10 ns (the ring manager) where the
estimate had them between 4.68 and 4.97 ns. Its setup miss (-0.057 ns, slice
0 to the crossbar) came from an ECO that closed setup to 0 on its own
figures, which sign-off read 0.06 ns worse, and its slew miss from the ECO
passing over every pin of an SRAM, inputs included.

Fix
---

- ``flow/top/clock_tree.tcl``: the tree's balance estimates clock wires at
  0.8 ohm/um with the platform's capacitance. Against the extraction of run
  top-6 this put every tap's estimate within -0.12 and +0.22 ns.
- ``flow/top/eco_clock.tcl``, in each ECO round: every hub, slice and SRAM
  tap is read from the extracted parasitics at all three corners. Each
  tap's chain of delay buffers is lengthened or shortened towards the
  target that leaves the least worst error, where it is off by more than
  0.08 ns. The new buffers are legalized and routed with the round's other
  changes, ahead of its repairs.
- ``flow/common/eco.tcl``: setup sizing at the top aims for 0.1 ns of slack
  (the slice's stays at 0), and an overloaded input pin of an SRAM or a
  slice has its driver upsized.

The first ECO round read the taps at 4.36 to 4.74 ns at the slow corner
(top-6: 3.97 to 5.10 ns) and changed 32 delay buffers::

    clock trim: target clock_tap_u_qm_u_link_u_macro, worst error 0.067 ns, 32 delay buffers added or removed
    clock trim: clock_tap_u_tx_station7_hub0  slow 4.395 ns, typical 2.797 ns, fast 1.858 ns, 6 delay buffers to 7, 0.193 ns off to 0.067
    clock trim: clock_tap_u_rx_station3_hub0  slow 4.363 ns, typical 2.737 ns, fast 1.834 ns, 16 delay buffers to 18, 0.225 ns off to 0.040

Stage figures
-------------

==========================  ===========  ===========  ====================================
stage                       setup (ns)   hold (ns)    other
==========================  ===========  ===========  ====================================
clock tree                  -0.066       +0.041       866 hold buffers; estimate's worst tap error 0.099 ns
global route, before repair -0.734       -0.065
global route, after repair  -0.017       +0.039       overflow 0, 152 hold buffers
detailed route              \-           \-           0 markers, 2 antenna rounds
first ECO round, its input  -0.541       +0.031       extracted; taps 4.36 to 4.74 ns slow
first ECO round             \-           \-           32 delay buffers, 71 upsized, 135 hold buffers, 0 markers
second ECO round, its input -0.021       +0.044       extracted; 0 overloaded pins
second ECO round            \-           \-           4 delay buffers, 4 upsized, 1 hold buffer, 0 markers
==========================  ===========  ===========  ====================================

The first round's sizing, after the trim had moved the clocks, took setup
from -0.800 to +0.104 ns on its own figures; the second round read -0.021
ns from the new extraction and sized it to +0.095 ns.

The GDS rule followed the DEF, which has no recipe, so make did not rebuild
the GDS after the final database changed; it now follows the database too,
and the GDS was written at 07:22 from the final database of 07:18.

Flat timing
-----------

``tests/flat/run.sh`` (07:22, 229 s), both levels' final netlists and
parasitics::

    mode   corner    setup WNS    setup TNS  count   hold WNS     hold TNS  count
    func   slow         -0.039       -0.039      1          -            -      -
    func   typical       1.681        0.000      0      0.088        0.000      0
    func   fast              -            -      -      0.049        0.000      0
    shift  slow          3.534        0.000      0          -            -      -

The seven misses of run top-6 from slice 0 into the crossbar are gone. The one
left is inside the ring manager, ``u_ring.interval_cycles[0]`` to
``u_ring.ring_send[0]``: 7.1 ns of logic through single-drive cells
(``nand4_1``, ``nor3_1``, ``xnor2_1`` and two ``buf_1`` fanout buffers), both
ends behind the ring's 23 delay buffers, which reconvergence credits with
0.430 ns.

Sign-off
--------

``signoff run signoff/ecn_switch.toml -j 8 --record`` from 07:22 (drc took
4,992 s) ended ``SIGNOFF FAIL`` with 25 checks passed, drc, lvs, ir, power,
antenna, routing, macros, gatesim and equiv among them. Port-register skew
and every slew now pass: clocks and electrical failed only on their pending
rows, which had nothing left under them and are gone. Sign-off's hold is
+0.043 ns, its power 249.86 mW, and its wire length 7.37 m. Left, each in
``signoff/pending``::

    slack        setup/func/slow -0.039 ns, u_ring.interval_cycles[0] to u_ring.ring_send[0], 1 of 23,019 endpoints
    mutants      25 of 30 (bar 85%)
    levels       the slice is not PASS (its mutant bar)

No check was run again after the stale rows went. Scan shift through all
20 chains of the final netlist passes (``tests/scan/run.sh``, 333 s), and
so does the floorplan check on the final database.

Next steps
----------

- The ring path: the second round sized it to +0.095 ns on its own
  figures, and the reroute read 0.134 ns worse. A third round, or buffering
  of the two ``buf_1`` fanout stages on that path, should close it.

