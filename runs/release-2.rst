release-2: the top's ECO rounds with a bounded route
=====================================================

Cause
-----

In run release-1 the top's first ECO round routed its 377 changed nets
inside the routed top and then held two Metal2 shorts from iteration 24 to
iteration 40 of the detailed route, where each full pass took 20 minutes;
it was stopped after 2 h 46 min with no database.

Change
------

Commit 9b5e57d (``flow/common/eco.tcl``):

* A round's detailed route, and the route of each antenna round, stops
  after 16 iterations, and the router writes its markers every 4
  iterations (``8_eco_drc.rpt-4.rpt`` and so on).
* Every net that the source stage's router report names loses its wires
  in the round, with the nets whose pins changed, and is routed again in a
  fresh session. A name that is not in the database stops the round. The
  reading was tried on the top's iteration-4 report of release-1 (406 nets
  found) and on a report naming a net that does not exist (the round stops
  with ``eco: net no_such_net\[3\] of a marker ... is not in the
  database``).

The slice's rounds end by iteration 4 and read empty reports, so their
results stay: ``make LEVEL=ecn_slice THREADS=4 abstract`` ran both of the
slice's rounds again (09:26 to 10:01) and the final database, LEF and the
six Liberty views came out byte for byte equal to those of release-1
(SHA-256 compared). The two ECO databases themselves differ in their bytes;
the final database that is made from them does not.

CI (``env -u HOME CI=true bash .ci/run`` on a clean clone of 9b5e57d,
10:02 to 10:30): ``check: 10 passed, 0 failed``.

Build
-----

In the clone of release-1 under ``/var/cache``, pulled to 9b5e57d. The
top's stages up to its detailed route are those of release-1 (commit
92db68b, eleven threads, 0 router markers); their checksums did not change.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``make LEVEL=ecn_switch THREADS=11 SLICE_THREADS=4 -o
       slice-final-views build/ecn_switch/8_eco.odb`` (the slice's views
       held, while the slice's rounds ran beside it on four threads)
     - 09:26
     - 12:48
   * - ``make LEVEL=ecn_switch THREADS=11 SLICE_THREADS=4 -o
       slice-final-views gds spef`` (second round, final database, GDS,
       parasitics)
     - 14:11
     - 14:35
   * - ``signoff run signoff/ecn_switch.toml -j 14 --record`` on the final
       top (the slice's sign-off result of release-1 in place, on the same
       slice database)
     - 14:42
     - running when this was written

The first round's repairs were those of release-1, step for step (35 clock
delay buffers, 84 cells upsized and 14 pin swaps, setup -0.744 to +0.066
ns on the flow's extraction, path sizing 12 cells to +0.187 ns, 141 hold
buffers, 377 nets lose their wires). Its detailed route gave the same
counts as in release-1 and stopped at the bound::

    iteration  0 to 15:  8288 1964 1757 1153 1008 943 808 772 762 512 146 132 57 48 48 48
    after iteration 15:  9 markers
    markers written:     1008 (iteration 4), 762 (8), 57 (12), 9 (16)

Five nets then broke the antenna ratio. The antenna round put in diodes and
routed again, from 1,505 violations to the same 9 markers in its 16
iterations, which took 1 h 46 min; no antenna violation was left. The
round's summary: ``nets rerouted 377``, ``router markers 9``, ``antenna
rounds 1``.

The nine markers are at two places below slice 0, on four nets:

=================================  ===================================================================
place (um)                         nets
=================================  ===================================================================
x 958.0, y 2,288.6 to 2,289.1      ``u_ring.age_periods[0]`` and ``u_ring.interval_cycles[11]``: Metal2 short and spacing, at the pins of a row of ``xnor2_1`` and ``nand3b_1`` cells
x 1,083.9 to 1,084.3, y 2,277.1    ``u_crossbar.u_request.g_source[0].u_backing.push_data[73]`` (to ``u_slice0/xreq_addr[3]``) and ``u_ring.interval_cycles[18]``: Metal2 short and spacing, among ``nand4_1``, ``xor2_1`` and ``nor2_1`` cells
=================================  ===================================================================

Slice 0 stands MX with its south edge at y 2,324.70 um. That edge carries
559 of its Metal2 pins and 64 of its Metal4 pins (160 Metal2 pins are on its
north edge), and the ring manager's cells stand 10 um below it, behind the
slice halo. In release-1, 659 of the round's 1,008 iteration-4 markers lay
in x 800 to 1,300 and y 2,200 to 2,330 um, and the main route's last markers
(its iteration-10 report) were there as well. The markers of this round end
in the same band.

Second round
------------

The second round reads the first round's report, so the four nets lose
their wires with the nets that its own repairs change. On the extraction of
the first round's database the top reads setup -0.061 ns (TNS -0.097 ns)
and hold +0.036 ns before the second round's repairs
(``8_eco2_before.txt``).

The second round's repairs: no clock delay buffer, setup -0.061 to +0.100
ns by 9 cells upsized and 7 pin swaps, path sizing 3 cells (0.100 to 0.396
ns on its path), 51 hold buffers (to +0.050 ns), and 63 cells legalized.
Its detailed route went 544, 125, 109, 16, 13, 13, 0 violations and ended
with 0 markers in its seventh iteration (14:11 to 14:34); no net broke the
antenna ratio. The final database, GDS and the three corners' parasitics
followed by 14:35.

The round's own count, ``eco: 4 nets lose their wires``, names only the
four nets of the markers, though 63 cells were placed or resized and the
route began with 544 violations, so the repaired nets were routed again.
Why the script's count misses them was not found; sign-off's LVS and
routing checks of the final top are what show the wiring.

Sign-off of the top
-------------------

``signoff run signoff/ecn_switch.toml -j 14 --record`` (signoff 1.6d) on
the final top of commit 9b5e57d, from 14:42. The checks that had ended at
14:57, each line as sign-off wrote it::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  crossings    5 of 5 items passed, 119 s
    PASS  antenna      1 of 1 items passed, 169 s
    PASS  bench        16 of 16 items passed, 205 s
    PASS  placement    3 of 3 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  grid         7 of 7 items passed, 232 s
    PASS  macros       15 of 15 items passed, 273 s
    PASS  parasitics   3 of 3 items passed, 284 s
    PASS  electrical   19 of 19 items passed, 302 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  corners      12 of 12 items passed, 341 s
    PASS  clocks       16 of 16 items passed, 684 s
    PASS  constrained  19 of 19 items passed, 684 s
    PASS  exceptions   3 of 3 items passed, 684 s
    PASS  sdc          23 of 23 items passed, 688 s
    PASS  gatesim      24 of 24 items passed, 785 s

Worst slack in sign-off's timing tables (``sta.tsv`` of each mode and
corner), in ns:

======  ========  =================================================  ===================================================
mode    corner    setup                                              hold
======  ========  =================================================  ===================================================
func    slow      +0.098 (``u_crossbar.u_return.out_payload[32]``)   +0.169
func    typical   +1.849                                             +0.107
func    fast      +2.548                                             +0.050 (``u_tx_station3.u_buffer...stored[28]``, scan data pin)
shift   slow      +3.923                                             +0.169
shift   typical   +5.567                                             +0.106
shift   fast      +6.489                                             +0.050
======  ========  =================================================  ===================================================

By 15:15 these had passed as well::

    PASS  routing      6 of 6 items passed, 1045 s
    PASS  power        4 of 4 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  rtl          6 of 6 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1537 s

Mutants at the top: survivors 9, 23, 25, 28 of 30, and 92 and 106 in
control, as sign-off's notes name them. Then::

    PASS  lvs          12 of 12 items passed, 2047 s

The run ended at 16:27 (6,296 s for DRC)::

    PASS  drc          3 of 3 items passed, 6296 s
            note: black boxes, not checked inside: ecn_slice (passed in build/signoff/ecn_slice/report.json)
    FAIL  levels       0 of 1 items passed, 0 s
            fail ecn_slice: /var/cache/ecn-release-build/signoff/ecn_slice_release/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=249.75 period_ns=8.333 setup_slack_ns=0.098118 hold_slack_ns=0.0497 ...
    SIGNOFF FAIL ecn_switch (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

The top fails on ``levels`` alone: it reads the slice's result at a
release (run release-1), which fails on the slice's mutant bar alone (the
listed miss ``release:ecn_slice:mutants``). The slice's plain sign-off of
the same database passes. ``signoff/pending`` now lists the item as
``ecn_switch:levels:ecn_slice`` with that cause; the run was not repeated
with the row in place.

While DRC ran, one of its extra decks wrote a marker of rule M4.d (Metal4
area, 0.058 um2 at x 794.78 to 794.98, y 1,820.975 to 1,821.265 um): the
Metal4 enclosure of slice 1's own Via3 at its pin ``station[20]``, inside
the slice's outline, where the GDS that sign-off checks holds the slice's
vias but not its Metal4 wire into them (in the top's own GDS the two merge
into 6.685 um2). Taking it for a miss of sign-off's, a ``tool:`` row and a
window check of the project's own were committed (2d0772b, 334ca33). The
finished DRC check counts no violation there, since the slice is a black
box at the top and was checked on its own, so both were taken out again
before this record was closed. The sign-off at
release of the top was not run. The top's IR share by rail
(``tests/report/ir_share.py build/signoff/ecn_switch --write``, after the
run)::

    VDD                               1.2     6.83     0.569      1.5       3  clkbuf_leaf_57_clock_tap_u_crossbar_0_0_out (1950.68, 1833.75)
    VSS                               1.2     6.99     0.583      1.5       3  slice_diode_138 (826.8, 2313.36)
    VDDARRAY! (SRAMs, on VDD)         1.2    0.228     0.019        -       3  u_qm.u_desc.u_macro (1896.9600, 3327.6220)

With the slice's 0.072% (VDD) and 0.847% (VSS), the block drops 0.641% and
1.430% of 3%. ``runs/signoff.csv`` holds the top's figures of this run
(``--record``).

The project's own steps of ``make signoff`` (tests/signoff.sh), run in a
script of the same commands beside the sign-off (14:58 to 15:12):

=================================  ======  ================================================================
step                               result  figure
=================================  ======  ================================================================
top floorplan check (``8_final``)  pass
top scan shift (``8_final``)       pass    20 of 20 chains; the slices' 16 of 1,196 to 1,197 flops, the top's 3,498, 3,498, 3,498 and 89
flat timing                        pass    func slow setup +0.026 ns; func fast hold +0.050 ns; shift slow setup +3.923 ns
four-state reset check             pass
latency record                     pass    48 pairs and targets, worst 7 cycles against 9
top cell breakdown                 pass    388,742 cells with 327,577 fillers; 2,657 clock tree buffers and inverters, 744 in balancing chains, 11,703 repair and ECO buffers, 1,442 hold buffers, 6,929 tie cells, 7,580 antenna diodes
=================================  ======  ================================================================

Flat timing's worst boundary paths at slow (``build/flat/boundaries.txt``):
slice 0's outputs +0.071 ns (``u_slice0/u_bank.bret_valid`` to
``u_crossbar.u_return.out_payload[32]``), slice 1 +0.103, slice 2 +0.112,
slice 3 +0.322 ns. The slice's floorplan check and scan shift (4 chains)
passed on its final database (15:15 to 15:17).

The slice's view against flat timing at the top (``make report-view-error
LEVEL=ecn_switch``, 15:12 to 15:15), on the view's worst path of each slice
and direction; the error is the view's slack less the flat slack, split
into pessimism removal, clock-path derate, data-path derate and the delay
model:

=======  ========  =======  =====  =====  ==========  ========  ========  =====
check    slice     pins     view   flat   difference  clk der   data der  model
=======  ========  =======  =====  =====  ==========  ========  ========  =====
setup    u_slice0  output   0.098  0.071  +0.027      +0.143    -0.142    +0.026
setup    u_slice1  output   0.132  0.103  +0.029      +0.144    -0.143    +0.027
setup    u_slice2  output   0.137  0.112  +0.025      +0.144    -0.143    +0.024
setup    u_slice3  output   0.344  0.322  +0.022      +0.144    -0.143    +0.022
setup    u_slice0  input    2.015  1.662  +0.353      +0.143    +0.115    +0.094
hold     u_slice0  input    0.301  0.246  +0.055      +0.059    +0.007    -0.011
hold     u_slice3  output   0.069  0.073  -0.004      +0.059    -0.059    -0.004
=======  ========  =======  =====  =====  ==========  ========  ========  =====

The view is optimistic by 0.022 to 0.029 ns on the slices' output paths at
setup, mostly in the delay model; its worst input paths are the reset's
recovery paths, with more than 1.6 ns of slack either way.

Hand-off views
--------------

``make -k -j 8 handoff-views`` on the same build (15:35 to 15:37) wrote
every view of both levels into ``build/handoff``: GDS, LEF, Liberty at
three corners, plain netlist and the one with supply pins, SPEF at three
corners, SDC of both modes, flat timing reports and the latency record.
The only target that failed was the file of sign-off verdicts, since the
top's sign-off had not yet written its verdict. ``make -k -j 8
handoff-readback`` (15:37 to 15:39) then read every view back in fresh
sessions and passed, with these lines among others::

    gds ecn_switch: ecn_slice placed 4 times
    gds ecn_switch: 0 cells below ecn_slice hold other shape counts than in build/handoff/ecn_slice/ecn_slice.gds
    ecn_switch netlist: func slow: worst setup slack 0.098 ns, worst hold slack 0.169 ns
    ecn_switch netlist: func fast: worst setup slack 2.546 ns, worst hold slack 0.050 ns
    ecn_switch supply: 122332 connections to VDD and VSS, for 122332 supply pins of the instances
    ecn_switch views: build/handoff/ecn_switch/ecn_switch_slow.lib: clock pin clk_core, clock tree path 2.96156 to 1.52081 ns
    ecn_switch views: build/handoff/ecn_switch/ecn_switch_typical.lib: clock pin clk_core, clock tree path 1.86723 to 2.82086 ns
    ecn_switch views: build/handoff/ecn_switch/ecn_switch_fast.lib: clock pin clk_core, clock tree path 1.27158 to 1.93045 ns

The top's slow Liberty view states the insertion delay of ``clk_core``
with its minimum (2.962 ns) above its maximum (1.521 ns), which cannot be
right: the ECO's clock trim put the top's taps at 4.28 to 4.74 ns at slow,
and 1.52 ns is about the arrival at a slice's clock pin. The read-back now
fails on such a range (commit 6b6e505) and was run again on these views:
it stops with ``build/handoff/ecn_switch/ecn_switch_slow.lib: clock pin
clk_core, clock tree path from 2.96156 to 1.52081 ns, its minimum above
its maximum``, and passes the slice's three views. The read-back now checks the
falling clock's range as well (commit c0e6f59): ``clk_core``'s
maximum clock tree path for a falling clock is 1.436, 0.940 and 0.651 ns
at slow, typical and fast, below its minimum of 2.683, 1.730 and 1.172 ns
in all three views, and about the arrival at a slice's clock pin; the
views that a routed top standing in for the final one gave in release-1
had the same falling values and a rising maximum of 4.596 ns at slow. So
the view writer takes the slices' clock pins as clock tree ends for some
of its figures; ``clk_fabric``'s ranges are ordered (1.234 to 1.298 ns at
slow). The slice's views pass the check at both edges. The cause in the
view writer was not found further. Until it is, ``make handoff`` fails at the top's
read-back, and the chip has no valid insertion delay for ``clk_core`` at
the slow corner from the views.
