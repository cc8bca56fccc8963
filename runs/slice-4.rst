slice-4: a clock tree that keeps out of the SRAM channels, and sign-off of the routed slice
===========================================================================================

``make gds abstract spef LEVEL=ecn_slice THREADS=4`` with the new clock tree
stage (``flow/slice/cts.tcl``, ``flow/slice/clock_tree.tcl``), runs of 06:03
to 06:35, then the ECO stage again after its fixes (06:53). Sign-off ran on
the result of 06:35 (``signoff run signoff/ecn_slice.toml``, 06:45).

Cause
-----

The tree builder put the root of its H-tree at the centroid of the sinks,
which lies over the SRAM column. Fourteen of its nets then crossed an SRAM
and got a buffer at a channel mouth after the tree was built, which
unbalanced it. From the trial of slice-3::

    2.68 source latency u_tx0.state[0]$_DFFE_PN1P_/CLK ^
   -1.41 target latency u_tx0.u_gate.u_cell/CLK ^
    1.52 setup skew

and sign-off found 28 port registers more than 0.5 ns from the mean.

Fix
---

The trunk now starts at a root buffer beside the clock pin, crosses the port
band to the strip and runs down the strip, with a ``buf_8`` at least every
200 um. The sinks are split into regions (port band, strip, below the column,
each channel behind its mouth buffer, each clock gate), and each region gets a
tap off the nearest trunk buffer and a tree of its own
(``clock_tree_synthesis -clk_nets``). The early taps are then padded with
``buf_4`` delay buffers until each region's mean register arrival meets the
latest one at both corners, and each SRAM gets a tap delayed to 0.1 ns ahead
of the registers. The balance converged in two rounds::

    clock balance round 2: target slow 2.870 ns, fast 1.208 ns, delay buffer slow 0.123 ns, fast 0.052 ns
    clock tap clock_tap_port           slow 2.836 ns, fast 1.193 ns, 8 delay buffers, 8 wanted
    clock tap clock_tap_below          slow 2.870 ns, fast 1.208 ns, 0 delay buffers, 0 wanted
    clock tap clock_tap_u_table        slow 2.777 ns, fast 1.182 ns, 4 delay buffers, 4 wanted

Results
-------

Arrivals at the register clock pins, measured on the same placement before
and after the change (placement estimate, propagated clocks):

==================================  ===================  ===================
figure                              old tree             new tree
==================================  ===================  ===================
slow arrivals min / mean / max      2.367 / 2.816 /      2.649 / 2.837 /
                                    3.259 ns             2.936 ns
fast spread                         0.410 ns             0.132 ns
port registers beyond 300 ps        269                  0
worst register clock slew, slow     0.441 ns             0.091 ns
hold buffers added at the tree      1,152                341
==================================  ===================  ===================

Stage figures of this run (slow corner for setup, all corners for hold):

======================  ========  ========  =========  ========  ==============
stage                   WNS (ns)  TNS (ns)  hold (ns)  overflow  area (um2)
======================  ========  ========  =========  ========  ==============
5 placement             +0.06     0.00      \-         \-        958,114 (53%)
6 clock tree            -0.006    -0.043    +0.049     \-        \-
7 global route          -0.120    -0.351    +0.047     0         991,053 (55%)
8 route, extracted      -0.199    -0.419    -0.019     \-        0 router markers
8 ECO, sizing and hold  +0.070    0.00      +0.051     \-        3 resized, 13 hold
                        (estimate)                               buffers
======================  ========  ========  =========  ========  ==============

Sign-off of the routed slice of 06:35 passed lock, size, design, placement,
antenna, crossings, grid, routing, equiv, macros, parasitics, corners,
slack (all 36 items: setup, hold, recovery, removal in both modes at every
corner), LVS, bench, coverage, exceptions, clocks, constrained and sdc. It
failed:

- structure: the ``[[allow]]`` entry for ``test_mode`` as an unread input no
  longer matched, since the scan output gates read it. The entry is removed.
- electrical: 32 port buffers over 300 fF at the slow corner (worst
  ``input13202/X``, 354 fF), 4 pins at 2.516 ns of slew for 2.507, and the
  four scan outputs driven by their AND gates with no buffer, because
  ``buffer_ports`` leaves out a port that case analysis holds constant.

The ECO stage now gives each such output a buffer and moves each overloaded
driver to the next drive of its function, and the scan stitching adds the
output buffer itself for later runs. The ECO of 06:53 on this slice added
the four buffers, upsized 32 drivers, resized 3 cells for setup and added 13
hold buffers, and rerouted 103 nets with no router marker. The final
database, GDS, views and parasitics were written from it at 07:05.

Sign-off of that slice (``signoff run signoff/ecn_slice.toml --record``,
07:06 to 07:25)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst place7732/A 2.534 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input13233/X 302.9 fF (at most 300)
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL ecn_slice (not signed off): 26 passed; failed: electrical; open: mutants

with setup slack +0.048 ns, hold +0.058 ns, 44.5 mW on the workload,
2,225,000 um of wire and 541,627 um2 of cells. The two nets that remain over
their limits were within them on the parasitics that the ECO read, and went
over once it rerouted them. They stand in ``signoff/pending``. A second ECO
round on the rerouted database was not run.

Not done: the scan shift simulation and the flat timing on this netlist are
recorded with the top. The stage scripts ran at four threads from the
commands above, not from a clean ``make``, because a stray run at six
threads had rewritten the slice's stage checksums; the placement that this
slice grew from is the one of 06:04.

.. image:: ecn_slice_final.png

Second ECO round
----------------

A second round on the rerouted database (``8_eco2``, 09:4x) read the
extraction of the first round's result. It buffered the ``o21ai_1`` that
drives ``u_bank.head_wdata[59]`` (the function has no larger drive), upsized
``input13233`` and rerouted four nets with no router marker. The final
database, GDS, views and parasitics were written from it at 10:02. Its
sign-off run (``signoff run signoff/ecn_slice.toml -j 8 --record``, started
10:02) gave SIGNOFF FAIL only on the four pending electrical rows, each
reporting that nothing fails under it any more: slew and capacitance pass in
both modes at every corner. Slack: setup +0.048 ns, hold +0.058 ns; power
44.49 mW; cell area 541,675 um2; DRC, LVS, IR, gate-level simulation and
coverage pass. The four rows were removed, which leaves the mutant bar
(24 of 30) as the slice's only open item.
