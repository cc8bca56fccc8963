Runs
====

One row for each run that decided something. Figures are at the slow
corner (1.08 V, 125 C) with 5% derate and 250 ps setup uncertainty, with
placement parasitics unless the stage says otherwise. Hold at placement is
with ideal clocks. A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - slice-1
     - ccfab29
     - ``ecn_slice``
     - placement
     - +0.04
     - 0.00
     - +0.75
     - 9,520 (trial global route, not in the flow)
     - \-
     - core 1,804,036 um2 (1100.00 x 1693.44 um), 53.0%
   * - top-1
     - 2330ed9
     - ``ecn_switch``
     - placement
     - -1.60
     - -1604
     - not measured
     - \-
     - \-
     - L of 13.64 mm2 (S = 4,263.84 um), rows 20.3% used

   * - slice-2
     - 472f549
     - ``ecn_slice``
     - global route
     - -0.381
     - -3.320
     - +0.046
     - 0
     - \-
     - 1,004,886 um2 of cells, 56%
   * - top-2
     - fc05d82
     - ``ecn_switch``
     - placement
     - -0.90
     - -10.6
     - not measured
     - \-
     - \-
     - 31,738 cells at synthesis, 50,362 placed
   * - top-3
     - b4a68a9
     - ``ecn_switch``
     - placement
     - -0.16
     - -1.09
     - not measured
     - \-
     - \-
     - 29,295 cells at synthesis, 47,767 placed, rows 20.0% used

   * - slice-3
     - 472f549
     - ``ecn_slice``
     - GDS, sign-off trial
     - -0.588 (extracted)
     - -16.3
     - +0.037
     - 0
     - 0 router markers, DRC and LVS pass
     - 555,090 um2 of cells
   * - slice-4
     - 1324274
     - ``ecn_slice``
     - GDS, sign-off
     - +0.048 (sign-off)
     - 0.00
     - +0.058
     - 0
     - 0 router markers, DRC and LVS pass
     - 541,627 um2 of cells, 1.80 mm2 core
   * - top-4
     - 75ff435
     - ``ecn_switch``
     - global route, overflow
     - -1.361 (after the tree)
     - -12.6
     - +0.039
     - 2,434
     - \-
     - 47,770 cells placed, 4,840 hold buffers added
   * - top-5
     - ad50f9d
     - ``ecn_switch``
     - detailed route, GDS, sign-off (no ECO round)
     - -0.849 (sign-off, extracted)
     - -67.39
     - -0.269 at slow, -0.154 at fast (sign-off)
     - 0
     - 0 router markers; 1 antenna net
     - L of 13.54 mm2 (S = 4,248.72 um), rows 20.0% used at placement
   * - slice-5
     - b9ce914
     - ``ecn_slice``
     - GDS, sign-off (rebuilt from an empty build folder)
     - +0.017 (sign-off)
     - 0.00
     - +0.069
     - 0
     - 0 router markers, DRC and LVS pass
     - 541,956 um2 of cells, 1.80 mm2 core
   * - top-6
     - b9ce914
     - ``ecn_switch``
     - GDS, two ECO rounds, sign-off
     - -0.057 (sign-off, 3 endpoints); flat -0.077
     - -0.088
     - passes at every corner (sign-off); flat +0.050
     - 0
     - 0 router markers, no antenna net
     - L of 13.54 mm2, 49% of the core at global route
   * - top-7
     - 22bf961
     - ``ecn_switch``
     - GDS, two ECO rounds with clock trim, sign-off
     - -0.039 (sign-off, 1 endpoint); flat -0.039
     - -0.039
     - passes at every corner (sign-off, +0.043); flat +0.049
     - 0
     - 0 router markers, no antenna net
     - L of 13.54 mm2, 49% of the core at global route
   * - top-8
     - f7e1bfc (signed off at 2e7ef87)
     - ``ecn_switch``
     - GDS, two ECO rounds with path sizing, sign-off
     - +0.079 (sign-off, every mode and corner met); flat +0.017
     - 0.000
     - +0.043 (sign-off, fast); flat +0.049
     - 0
     - 0 router markers, one antenna round in the first ECO; DRC, LVS and levels pass at sign-off
     - L of 13.54 mm2
   * - release-1
     - dd14c73 and 33d79e6 (slice); top from 92db68b, ECO on 33d79e6
     - both
     - slice: GDS, sign-off PASS (again on 33d79e6); top: detailed route, 0 markers; first ECO round's route did not converge (2 Metal2 shorts), stopped
     - slice +0.026 (sign-off); top -0.055 (global route)
     - slice 0.000; top -0.071
     - slice +0.050 (sign-off); top +0.034 (global route)
     - 0
     - slice: 0 markers, DRC and LVS pass at sign-off
     - slice 1,862,784 um2; L of 13.54 mm2

   * - release-2
     - 9b5e57d
     - top
     - the top's ECO rounds with their route bounded at 16 iterations: 9 markers after the first round, 0 after the second; final top, GDS; sign-off FAIL on levels alone (the slice's release result), every other check passing
     - top +0.098 (sign-off, slow)
     - top 0.000
     - top +0.050 (sign-off, fast)
     - \-
     - top: 0 markers after the second ECO round; DRC and LVS pass at sign-off
     - L of 13.54 mm2

   * - release-3
     - b3e7e88 to cc86ba3 (RTL mends, then flow fixes); top's ECO and open-net stage from 23c4898 to 2788367
     - both
     - slice: GDS, sign-off PASS plain and at release; top: slice output buffers in the ECO rounds, 36 markers after the first, 0 after the second, one open net routed again; sign-off PASS plain and at release
     - slice +0.015, top +0.079 (sign-off, slow)
     - 0.000
     - slice +0.050, top +0.050 (sign-off, fast)
     - 0
     - both: 0 markers, no open net, DRC and LVS pass at sign-off
     - slice 1,862,784 um2; L of 13.54 mm2
   * - release-4
     - 4cf4014 and 49528a6 (cancel answer); slice ECO margin f2ecdf3
     - both
     - slice: GDS, sign-off PASS plain; top: synthesis to detailed route, not finished in this run
     - slice +0.011 (sign-off, slow); top +0.009 at global route
     - 0.000
     - slice +0.050 (sign-off, fast)
     - 0
     - slice: 0 markers, DRC and LVS pass at sign-off
     - slice 1,862,784 um2
   * - release-5
     - d5558a1, c677778 and 97fdd26 (whole answer); slice ECO capacitance margin d0215a6; top global route 34990f7
     - both
     - slice: GDS, sign-off PASS plain and at release; top: synthesis to detailed route (0 violations), first ECO round started, not finished in this run
     - slice +0.077 (sign-off, slow); top -0.243 at global route
     - slice 0.000; top -7.01 at global route
     - slice +0.044 (sign-off, fast); top +0.026 at global route
     - 0
     - slice: 0 markers, DRC and LVS pass at sign-off
     - slice 1,862,784 um2
   * - release-6
     - 3881d43 and 2c50957 (top ECO rounds: only the first trims the clock taps' delay chains)
     - both
     - both levels from the committed files to GDS; slice sign-off PASS plain, FAIL at release (mutants, 25 of 30 by its own bench); top sign-off FAIL plain on levels alone (28 passed), since the slice fails at release, release not run
     - slice +0.077, top +0.073 (sign-off, slow); flat +0.073
     - 0.00
     - slice +0.044, top +0.049 (sign-off, fast); flat +0.044
     - 0
     - 0 markers at both levels; DRC and LVS pass at sign-off
     - slice 1,862,784 um2; top 13.54 mm2
   * - release-7
     - 0b25b54 (antenna diodes at every macro and port edge, strict antenna check) and e4c9b74 (top ECO: the clock trim adds the fewest buffers within its threshold)
     - both
     - both levels from the committed files to GDS; slice sign-off PASS at release (30 passed) and plain (29 passed), strict antenna check 0 faults; top to its final database, sign-off not run in full: its slack check fails
     - slice +0.066 (sign-off, slow); top -0.137 (sign-off's slack check and flat, slow, 2 endpoints in the ring manager)
     - slice 0.000; top -0.205
     - slice +0.048 (sign-off, fast); top flat +0.050 (fast)
     - 0
     - 0 markers at both levels; slice DRC and LVS pass at sign-off; top DRC and LVS not run
     - slice 1,862,784 um2; top 13.54 mm2
   * - release-8
     - fbf17dd (top ECO rounds time rewired nets with their extracted wire and swap no pins) and 7f9d341 (bench test deep_queue, workload run past 256 descriptors, power in the workload's window)
     - both
     - top laid out again from its first ECO round; slice sign-off PASS plain (29 passed) and at release (30 passed); top sign-off PASS plain (31 passed) and at release (32 passed)
     - slice +0.066 (sign-off, slow); top +0.109 (sign-off, slow); flat +0.066
     - 0.00
     - slice +0.048 (sign-off, fast); top +0.051 (sign-off, fast); flat +0.051
     - 0
     - 0 markers at both levels; DRC and LVS pass at sign-off at both levels
     - slice 1,862,784 um2; top 13.54 mm2

Records: slice-1 and top-1 (the trial placement of both levels), bench-1
(the testbench on the RTL, with the latency record in ``latency.txt``),
bench-2 (the sustained workload, from 12.30 to 8.70 cycles a frame),
slice-2 (a routable slice floorplan, clock tree and global route), top-2
(logic depth and size of the top), top-3 (the top at its trial target),
slice-3 (the first detailed route, GDS and sign-off trial of the slice),
slice-4 (the slice's clock trunk and its sign-off), top-4 (the top's
clock tree and its global route overflow), top-5 (the top's floorplan
inside the frozen outline, its first detailed route, sign-off and flat
timing), slice-5 (the slice rebuilt, and its views with the scan outputs'
arcs), top-6 (the top's regional clock tree and its first ECO rounds) and top-7
(the clock balanced on a calibrated wire and trimmed on extraction) and top-8
(sizing of weak paths in the ECO, and the sign-off that meets timing), and
release-1 (the closing build after the register port, extraction, grid and
GDS fixes), release-2 (the top's ECO rounds with a bounded route) and
release-3 (four RTL defects mended, both levels laid out again),
release-4 (each transmit cancel answered with a done or a cut) and
release-5 (a frame that leaves whole answered at once, and the copies
behind it released without the MAC) and release-6 (both levels of that
RTL built again by make signoff, and the top to its final database and
sign-off) and release-7 (antenna diodes at every macro and port edge, the
strict antenna check, and both levels built again) and release-8 (ECO rounds
that time rewired nets with their extracted wire, and a bench that fills
the queues).
Sign-off's own figures of both levels are in ``signoff.csv``.
