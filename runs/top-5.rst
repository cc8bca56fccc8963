top-5: a global route without overflow, a shorter clock tree, and the first detailed route of the top
======================================================================================================

The top's stages ran from the stage scripts (``flow/top/floorplan.tcl``,
``pdn.tcl``, ``place.tcl`` at six threads from 17:10; ``cts.tcl`` and
``grt.tcl`` at six threads from 17:20; ``flow/common/route.tcl`` at eight
threads from 17:36), on the synthesized and scan-stitched top of commit
75ff435 and the routed slice's views of run slice-4. The flow changes are in
commit ad50f9d. The outline is the one fixed at RTL freeze (S = 4,248.72 um).

Global route overflow
---------------------

Run top-4 ended global route with 2,434 overflowing tiles. Binned by
position, 1,700 of them lay at x = 1,000 to 1,200 um, y = 1,700 to
2,300 um: between the east corners of slices 0 and 1, where every wire from
both slices' port edges turns east to the crossbar. A count on the routed
database of run top-4 gave 1,358 nets across x = 1,205 um, against about
1,070 horizontal tracks in the 300 um between the slices after derating.
About 980 of the overflowing tiles had no capacity at all: they lay inside
the slices' corners, where the router had spilled the surplus.

The outline's side is set by its height (2 x (128.52 + 1,693.44 + 302.40)
um), and the north strip above slice 0 had 427 um, of which its stations use
170. Slice 0 now stands 200 um higher (``top_slice0_lift_um``), so the band
is 500 um high west of the column east of slice 0, and the crossbar's fence
takes that column's foot up to slice 0's port edge.

The first global route after that change ended with no overflow, but the
timing after its repair read -14.16 ns with 14 ns of slew. The worst nets
lay in the first station of port 1, a fence 43 um wide and 945 um tall in
the 100 um west margin. The guides of one three-pin net, 260 um tall, ran
up the margin to the band, east to the channel at x = 1,205 um, down the
channel to the south strip and back west: 6 mm of route, because the
margin's vertical tracks beside the stations were taken. The bottom row
needs 3,500 um across and the outline is 4,248.72 um wide, so the west
margin went to 200 um (``top_west_margin_um``); the stations of ports 0 and
1 are now 93 um wide and 438 um tall. With both changes::

    Metal2 .. Metal5          0 /  0 /  0        (Max H / Max V / Total Overflow)
    Total wirelength: about 8.78 mm x 1000 (GRT-0018)

Clock tree
----------

In run top-4 the register tree had 5.7 ns of latency at the slow corner.
Two causes showed in the expanded clock paths:

- The tree builder built the two SRAMs a tree of their own and put eight
  delay buffers (1.0 ns) ahead of every register to balance it. The SRAMs
  now leave its sinks like the slices, and each joins the nearest leaf of
  the register tree afterwards; the SRAM clock step then moves it up that
  branch.
- Buffers every 150 um gave each of the H-tree's top levels a chain of 7
  buffers. With the 5% derate on both sides of every path, each nanosecond
  that two clock paths do not share costs about 0.1 ns of slack. The step is
  now 300 um, for the register tree and for the slices' own clock paths.

The tree stage also copies a clock buffer whose fanout is over 8 (the
library's limit, which sign-off applies to clocks): 40 first buffers of the
crossbar's gated branches had 16 loads each.

The link SRAM's read (6.8 ns from its clock at the slow corner) then missed
by 0.67 ns with the SRAMs clocked 0.7 ns ahead of the registers' mean
arrival; a trial with 1.4 ns ahead met it, and 1.4 ns is now the setting.

Results at the tree stage (estimates after placement, slow corner for setup,
fast for hold)::

    run top-4:  registers 6.35 ns slow,  -1.361 ns setup, hold +0.039 ns, 4,840 hold buffers
    run top-5:  registers 5.19 ns slow,  -0.448 ns setup, hold +0.028 ns

Global route and its repair
---------------------------

After global route, before repair: -1.017 ns setup, -0.481 ns hold. After
repair with global route parasitics::

    worst slack max -0.427
    tns max -10.598
    worst slack min 0.018

The remaining setup misses are stream inputs into the stations of ports 6
and 7 (``tx6_tready`` to ``u_tx_station6.tdata[19]``, -0.43 ns) and the reset
input into the same stations (-0.29 ns against its 8 ns bound). The first
carries hold buffers from the tree stage, three delay cells with 2 ns at the
slow corner, where the routed path's hold slack at the fast corner is 0.32
to 0.97 ns. The ECO now removes such buffers first (``flow/common/
surplus_hold.tcl``): on the global-routed database it removed 84 and took the
worst setup slack of that session's estimate from -0.908 to -0.295 ns, with
hold unchanged at +0.018 ns.

Electrical items left after global route: 8 drivers over the fanout of 8
(repair's own buffers) and one SRAM data input at its slew limit.

Detailed route
--------------

``flow/common/route.tcl`` at eight threads, 17:36 to 18:49: the first pass
ended with 0 router markers after 7 iterations (40,443 violations after the
first); three antenna rounds, each a detailed route of its own, left one net
over the ratio (ANT-0002, 1 net). Fill and power connection followed::

    router markers 0
    antenna rounds 3

ECO round
---------

The ECO round (``flow/common/eco.tcl`` on the extraction of ``8_route``,
18:51) buffered or upsized 2 overloaded drivers and then stopped at
``global_route -start_incremental`` with ``GRT-0703`` (no segment of the
routing reaches a pin position). The cause was not found in this run. The
final database, GDS and parasitics were therefore written from the detailed
route itself (``FINAL_SOURCE=8_route``, 18:50, ``flow/common/final.tcl`` and
``final_db.tcl``, ``gds.py``, ``extract.tcl``), and the removal of surplus
hold buffers has not run on a routed top.

The final database is now read afresh from the final DEF
(``flow/common/final_db.tcl``), so it holds only the slice's final master;
sign-off's ``macros`` item, which compared the early LEF in run top-4, now
passes.

Sign-off
--------

``signoff run signoff/ecn_switch.toml -j 6 --record`` from 18:51 on that
database. Passing: lock, design, size, structure, placement, equiv, crossings
(with the slices' scan outputs listed as static in the functional mode),
grid, bench, coverage, gatesim and rtl. Routing, parasitics, corners, sdc,
exceptions, power, macros, ir and lvs failed only on their rows in
``signoff/pending`` from run top-4, which said that the top was not routed;
those rows are removed. Missing, each with its row in ``signoff/pending``::

    antenna      1 net, u_tx_station0.head[5], ratio 209.13 (at most 200)
    electrical   2 pins, u_ring.splice_valid/Q 308.6 fF (at most 300)
    slack        setup/func/slow -0.849 ns (u_slice2/xreq_bank[1] to a crossbar clock gate), 248 endpoints
                 hold/func/slow -0.269 ns, typ -0.181 ns (u_rx_north0.out_valid to u_slice0/rx0_valid)
                 hold/func/fast -0.154 ns (a station scan path), removal/func/fast -0.006 ns
    clocks       port_skew/func/slow 1.299 ns (at most 0.5), 502 of 785 port registers
                 slew/func/typ 399.5 ps (at most 150), 13 pins at station 7
    constrained  scan_out[0] to [15] unconstrained in both modes
    mutants      25 of 30 (open, bar 85%)

The drc item (4,302 s, the slices and SRAMs as black boxes, the slice's
own drc having passed) passes, as its only failing line was the pending row
from run top-4. The run ended at 20:05 with SIGNOFF FAIL and wrote the top's
figures to ``runs/signoff.csv``: power 251.3 mW (each slice counted with its
own 44.49 mW), wire length 7.73 m, 50,617 timed endpoints.

Flat timing
-----------

``tests/flat/run.sh`` (19:18, 163 s), both levels' ``8_final`` netlists and
extracted parasitics, each slice instance with its own::

    flat: func slow, setup WNS -1.246 TNS -123.026 ns, 348 violating
    flat: func typical, hold WNS -0.265 TNS -7.745 ns, 191 violating
    flat: func fast, hold WNS -0.204 TNS -7.836 ns, 211 violating
    flat: shift slow, setup WNS 3.794 TNS 0.000 ns, 0 violating
    flat: FAIL

Boundary paths at the slow corner (setup)::

    u_slice0  output  -0.601  u_slice0/u_bank.bret_dst[1] -> u_crossbar.u_return.out_payload[214]
    u_slice1  output  -0.323  u_slice1/u_client.xreq_bank[0] -> u_crossbar.u_request.g_source[3]...
    u_slice2  output  -0.873  u_slice2/u_client.xreq_bank[1] -> u_crossbar.u_request.g_source[3]...
    u_slice3  output  -0.646  u_slice3/u_client.xreq_bank[1] -> u_crossbar.u_request.out_payload[305]

Flat setup is 0.4 ns worse than sign-off's top-level figure, which reads the
slices through their views.

Diagnosis and next steps
------------------------

- Slice-to-crossbar setup and slice-input hold at the slow corner share one
  cause: the slices' clock paths and the register tree share only the port
  buffer, so the 5% derate acts on about 5 ns of clock path on each side.
  A trunk shared by the slice taps and the register tree's roots, and a
  register tree whose latency is near the slices' own, would cut that.
- Port registers: the top needs the slice's step that draws port registers
  to the mean arrival.
- The ECO's incremental global route on the routed top (GRT-0703) must be
  mended before its repair can run.

Picture
-------

``runs/ecn_switch_final.png`` (``make picture`` on ``8_final.odb``): the L
outline with the four slices and two SRAMs; standard cells are below the
picture's resolution.
