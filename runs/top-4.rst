top-4: the top's clock tree and a global route that still overflows
====================================================================

The top of commit 1324274 was placed by ``make place LEVEL=ecn_switch
THREADS=6 SLICE_THREADS=4`` (06:41 to 06:50) on the slice's early views, and
its tree stage (``flow/top/cts.tcl``, 07:04 to 07:09) and global route
(``flow/top/grt.tcl``) ran from the stage scripts on the routed slice's views
of 06:35. Detailed routing of the top was not started, because global route
did not finish without overflow.

Placement
---------

With the kit's cut resistance and the corner capacitance in the estimates
(slice-3), placement ends at -0.23 ns, 47,770 cells, 20.0% of the rows::

    worst slack max -0.23
    tns max -2.67
    top cells 47770, cell area 1118794 um2 in 5596268 um2 of rows (20.0%)

Clock tree
----------

Given the slices as sinks, the tree builder balanced their stated insertion
delay by a chain of 45 buffers ahead of the register tree, 9 ns of latency,
and the worst path read -7.2 ns. The slices now leave the tree builder's
sinks. Each gets a path of trunk buffers from the clock port to its pin,
padded with delay buffers until the pin is due at the registers' mean
arrival less the slice's own latency (the mean of its view's clock tree path
range: 2.89 ns slow, 1.77 typical, 1.15 fast)::

    clock round 4: registers slow 6.348 ns, typical 4.141 ns, fast 2.908 ns
    clock tap clock_tap_u_slice0     slow 3.435 ns, ..., 21 delay buffers, 23 wanted, 0.225 ns off
    clock tap clock_tap_u_slice3     slow 3.410 ns, ..., 9 delay buffers, 11 wanted, 0.200 ns off

The delay buffers scale differently with the corner than the slice's own
tree does, so no chain length meets all three corners better than about
0.2 ns. The loop also pads the registers whenever any slice ends late at any
corner, which raised the register latency from 5.72 to 6.35 ns over five
rounds. Both are open.

The tree builder clocked both SRAMs about 0.3 ns after the registers, and
the link SRAM's read data into the queue manager's answer was the worst path
(-0.85 ns). Each SRAM now takes its clock from the first tree net 0.7 ns ahead
of the registers' mean (``clock_macros_ahead``), which brought that path to
-0.30 ns.

After the tree and its repair (``reports/6_cts_summary.txt``)::

    setup repair final: -0.319 ns at u_qm.qrsp_cell[14]
    hold repair: 4840 hold buffers, hold +0.050 ns
    worst slack max -1.361
    tns max -12.629
    worst slack min 0.039

The hold buffers went onto the slice boundary paths, where the slice clock
pins stand up to 0.2 ns off, and took the worst setup path, ``u_slice1`` into
``u_crossbar.u_request.head_request[7]``, to -1.36 ns.

Global route
------------

The first global route kept overflowing through fifteen extra rounds. A
route with five rounds and overflow allowed showed where::

    Metal3         1481676        379259           25.60%             4 /  0 / 3717
    Metal5         1800022        228541           12.70%             5 /  0 / 776
    Total          5881156       1064947           18.11%             9 /  4 / 4684

- 3,245 of the 4,067 overflowing tiles had no capacity at all, and 59 nets
  made them. They join logic on both sides of a slice within its height (for
  instance the stream repeaters of ports 0 and 1 in the west margin and the
  stations east of slice 0), and the router does not search beyond a net's
  own bounding box, so the route runs straight across the slice. Each such
  net now gets a buffer past the slice's nearer corner; 19 were found and
  the zero-capacity tiles fell to 831.
- The remaining zero-capacity tiles lie at the port edges of slice 0 and
  slice 1 between x = 900 and 1,200 um, where the slice's pins crowd the
  tiles that the slice's obstruction covers, and just inside the corner of
  slice 1 beside the channel to slice 2.
- About 1,600 tiles in the crossbar band overflow by one track (capacity
  26, usage 27) on Metal3 and Metal5.

With the router keeping more of Metal2 and Metal3 (0.3 and 0.2 in place of
0.65 and 0.5) and the corner buffers, the overflow is 2,434::

    Metal3         1481676        378364           25.54%             5 /  0 / 1315
    Metal5         1800022        230186           12.79%             6 /  0 / 848
    Total          5881156       1069842           18.19%            13 /  4 / 2434

A shifted routing grid (``-grid_origin``) changed nothing.

Still open
----------

- The band and the slice port edges need more room: a taller band, or the
  slice's port pins spread over more of its edge. Either changes the
  floorplan and is the next run.
- Detailed routing, extraction, GDS and the timing sign-off of the top have
  not run. Sign-off on the database after the tree
  (``signoff run signoff/ecn_switch.toml -D stage=6_cts``) lists the
  function and logic checks, and fails every check that needs routed wires.
