top-6: a regional clock tree for the top, and the first ECO rounds on the routed top
=====================================================================================

``make LEVEL=ecn_switch THREADS=8 SLICE_THREADS=4`` from an empty build
folder, with the slice of run slice-5: placement (21:08 to 21:18, again at
22:03 to 22:14 after a settings change that left the placement as it was),
clock tree, global route and detailed route (22:14 to 23:22), both ECO
rounds (23:24 to 00:03), final database, GDS and parasitics (to 00:07), all
at commit bbd9187. Sign-off ran from 00:07 on that result at commit b9ce914,
whose flow files are the same.

Cause
-----

In run top-5 the tree builder built one H-tree over the whole L below a tap
at the port, and the slices had clock paths of their own from the port. Its
tree spread the port registers over 1.3 ns at the slow corner (502 of 785
beyond 0.5 ns), and the slices' and registers' clock paths shared only the
port buffer, so every slice-to-top path paid the 5% derate on about 5 ns of
clock on each side (setup -0.849 ns, hold -0.269 ns at sign-off).

Fix
---

``flow/top/cts.tcl`` now builds the top's tree as the slice's is built
(``flow/top/clock_tree.tcl`` holds its procedures and settings):

- A spine of ``buf_16`` buffers every 500 um runs east from the clock pin
  along its own row. Points that the spine cannot reach straight past a
  slice or an SRAM get corridors at the free x positions (eight corridors,
  among them the west margin, the channels and east of slice 3).
- The 4,602 registers and 114 clock gates of ``clk_core`` form regions by
  module, and the crossbar, the queue manager and the core registers are cut
  into 700 um tiles. Regions of fewer than 16 sinks (the reset
  synchronizers) join the nearest larger one. Each region's path ends in
  hubs of at most eight loads, and each hub drives the region's register tap
  and up to seven gate taps, each with its own tree.
- Each slice and SRAM gets a path and a tap of its own. The taps are then
  balanced in two steps: within each hub to its latest tap, then every hub,
  slice and SRAM to one target, a slice being due its view's latency
  (2.915 ns slow, 1.782 ns typical, 1.165 ns fast) ahead of the registers'
  mean and an SRAM 1.4 ns ahead. The estimate's worst error was 0.168 ns
  (slices 0 and 1)::

    clock top round 2: clock_tap_u_tx_station7_hub0  slow 4.740 ns, typical 3.274 ns, fast 2.413 ns, 3 delay buffers
    clock top round 2: clock_tap_u_ring_hub0         slow 4.975 ns, typical 3.123 ns, fast 2.133 ns, 26 delay buffers
    clock top round 2: clock_tap_u_slice3            slow 1.931 ns, typical 1.359 ns, fast 1.017 ns, 0 delay buffers

The tree has 714 delay buffers in front of its taps and 48 buffers copied
for fanout. The slices' views now carry their scan outputs' arcs (run
slice-5), and the repair after global routing keeps 25% of each driver's
capacitance in hand, because sign-off's extraction put the ring manager's
long nets 18% over the estimate.

The ECO round (``flow/common/eco.tcl``), which stopped on ``GRT-0703`` in
run top-5, ran through on this database without a change to it. The
incremental global route and the reroute of the changed nets completed in
both rounds.

Stage figures
-------------

==========================  ===========  ===========  ====================================
stage                       setup (ns)   hold (ns)    other
==========================  ===========  ===========  ====================================
placement                   -0.21        \-           47,851 cells
clock tree                  -0.130       -0.004       1,131 hold buffers; registers 4.61 to 4.99 ns slow
global route, before repair -0.887       -0.076
global route, after repair  -0.038       +0.035       overflow 0, 94 hold buffers
detailed route              \-           \-           0 markers after 11 iterations, 3 antenna rounds
first ECO round, its input  -0.620       -0.216       extracted; 2 drivers over capacitance
first ECO round             \-           \-           50 cells upsized, 78 hold buffers, 0 markers, no antenna net
second ECO round, its input -0.058       +0.048       extracted; one SRAM data pin at 0.62 ns slew
second ECO round            \-           \-           3 cells upsized, 5 hold buffers, 0 markers
==========================  ===========  ===========  ====================================

Flat timing
-----------

``tests/flat/run.sh`` (00:12, 172 s), both levels' final netlists and
parasitics::

    flat: func slow, setup WNS -0.077 TNS -0.196 ns, 7 violating
    flat: func typical, hold WNS 0.050 TNS 0.000 ns, 0 violating
    flat: func fast, hold WNS 0.050 TNS 0.000 ns, 0 violating
    flat: shift slow, setup WNS 3.860 TNS 0.000 ns, 0 violating
    flat: FAIL

Setup went from -1.246 ns to -0.077 ns and hold from -0.204 ns to +0.050 ns
(run top-5). The seven misses all start in slice 0 (``bret_valid`` and
``xreq_valid``) and end in the crossbar's return and request registers.

Sign-off
--------

``signoff run signoff/ecn_switch.toml -j 8 --record`` from 00:07 (commit
b9ce914; drc took 4,846 s) ended ``SIGNOFF FAIL`` with 22 checks passed,
drc, lvs, ir, power, routing, macros, gatesim and equiv among them. Hold at
every corner, removal, antennas, capacitance, clock slew and the
constrained endpoints (the scan outputs included) now pass, so their pending
rows from run top-5 are gone, and so is the crossing entry for the slices'
scan outputs, which their views now time. Left, each in
``signoff/pending``::

    slack        setup/func/slow -0.057 ns, u_slice0/xreq_valid to u_crossbar.u_request.out_payload[314], 3 endpoints
    clocks       port_skew/func/slow 0.599 ns (at most 0.5), u_tx_station7.tdata[3] at 4.0 ns, mean 4.599, 60 of 785
    electrical   slew/func/slow u_qm.u_link.u_macro/A_DIN[14] 0.617 ns (at most 0.595)
    mutants      25 of 30 (bar 85%)
    levels       the slice is not PASS (its mutant bar)

The run wrote the top's figures to ``runs/signoff.csv``: power 249.78 mW
(each slice counted with its own 44.5 mW), wire length 7.36 m.

Diagnosis and next steps
------------------------

- Port skew: the balance ran on the placement estimate, which takes every
  clock wire at 2.5 ohm/um. Against the extracted tree, the taps with the
  longest trunks came out early (station 7 by 0.71 ns, the southern
  stations by 0.4 to 0.5 ns) and the ring's tap, which has 26 delay buffers
  and a short trunk, 0.13 ns late. Estimating the same routed tree with the
  global route's parasitics did not help (station 7 still 0.59 ns off). With
  a clock wire of 0.8 ohm/um and the same capacitance, every tap's estimate
  lies within -0.12 and +0.22 ns of the extraction (standard deviation
  0.093 ns, against 0.190 ns now). The balance should use that value, and
  an ECO step should trim each tap's chain against the extracted arrivals.
- Setup: both ECO rounds close setup on the top's own timing of the
  extracted database (+0.008 ns), and sign-off reads 0.06 ns less on the
  slice 0 paths. The rounds need a setup margin of about 0.1 ns.
- The SRAM data pin: the ECO's overloaded-driver step skips every pin of a
  block, inputs too, so this pin's driver was never upsized.

With the pending rows and the crossing entry brought up to date,
``signoff run signoff/ecn_switch.toml -j 4 --only
crossings,antenna,electrical,slack,constrained,clocks`` (01:37, on the same
database) reads crossings, antenna and constrained PASS and electrical,
slack and clocks OPEN, each only on its pending row.
