# Switch core of an eight-port Ethernet ring switch

`ecn_switch` is the switching core of an eight-port Ethernet consist network
switch for rail vehicles, in IHP SG13G2 at 120 MHz. Eight 32-bit
AXI4-Stream ports from the MACs share one 32 KB frame buffer and a
2,048-entry MAC table, both striped over four hardened slice partitions
(`ecn_slice`, two ports each, three SRAMs each). The top holds the 4x4
64-bit crossbar, the queue manager with its descriptor and link SRAMs, the
ring manager that watches the ring on ports 0 and 1, and an AHB-Lite
register port on its own 50 MHz clock.

![routed top](runs/ecn_switch_final.png)

The routed top of run top-8, drawn from its GDS by KLayout: four slice
instances (three SRAMs each) in the L, the queue
manager's two SRAMs in the north arm, and the management CPU's notch to
the northeast.

**This design is not signed off.** The slice signs off PASS (run slice-5's
database, signed off at commit f7e1bfc). The top (run top-8, commit
f7e1bfc) is routed with no router marker, has a GDS, and went through two
ECO rounds that trim its clock taps against extraction and size up the
weak cells of paths under a 0.1 ns margin. Its sign-off (commit 2e7ef87)
ends `SIGNOFF OPEN` with 29 checks passed, drc, lvs, levels, slack, ir and
power among them, and one open: the mutant bar. Setup is met at +0.079 ns (slow), hold at +0.043 ns
(fast). Flat timing with both levels' parasitics passes (setup +0.017 ns,
hold +0.049 ns). The top's mutant bar is open (25 of 30 against 26), and at
a release the slice's bar counts the top bench alone (25 of 30). Every miss
is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen as of commit b4a68a9. An RTL change from here on needs a
reason from a report, a review or a failing test. The derived outlines are
in `doc/plan.rst` (RTL freeze):

| level | cells at synthesis | die | core margin | channels |
|---|---|---|---|---|
| `ecn_slice` | 21,284 | 1,100 x 1,693.44 um (1,862,784 um2), 53% used at placement | 10 um | 53.5 um between SRAMs |
| `ecn_switch` | 29,295 (29,289 standard cells, 2 SRAMs, 4 slices) | L polygon, S = 4,248.72 um, 13.54 mm2 | 4 um | 50 um between slices |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 250 ps | 8.333 ns, WNS >= 0 after routing | slice +0.017 ns at sign-off, every mode and corner; top +0.079 ns at sign-off (slice 0 to the crossbar's request stage), every mode and corner; flat +0.017 ns | slice-5 f7e1bfc, top-8 2e7ef87 |
| hold at fast, 50 ps | >= 0 | slice +0.069 ns at sign-off; top +0.043 ns at fast, +0.088 ns at typical at sign-off; flat +0.049 ns at fast, +0.088 ns at typical | slice-5, top-8 |
| lookup and buffer-read latency, every slice and bank | <= 9 cycles | 7 for all 16 pairs and 3 targets | bench-2 b4a68a9 (runs/latency.txt) |
| sustained forwarding, 64-byte frames, all ports | <= 10 cycles per frame | 8.98 | bench-2, and sign-off of slice-5 and top-8 |
| ring-learned flush under traffic | <= 1,500 cycles | 561; 1,174 to 1,200 under the heavier flush load of ad9d4be | bench-2, ad9d4be |
| slice utilization | 53% | 53.1% at placement | slice-4 |
| slice cells | 16,000 planned, 32,000 ceiling | 21,284 at synthesis | slice-4 |
| top cells (own logic) | 15,000 planned, 30,000 ceiling (45,000 at synthesis) | 29,295 at synthesis, 47,770 placed | top-4 |
| outline | L, northeast quarter notched | L polygon, S = 4,248.72 um, 13.54 mm2 | top-4 |
| channels between partitions | <= 50 um | 50 um | top-4 |
| pin edges, macro orientation, utilization | as planned | floorplan check passes on the placed and the routed databases of both levels | make check, top-8 |
| slice route | no overflow, no marker | overflow 0, 0 router markers, DRC and LVS pass | slice-5 |
| top route | no overflow | overflow 0 at global route, 0 router markers, no antenna net at sign-off | top-8 |
| static IR drop | 1.5% per level | both levels pass sign-off's ir check | slice-5, top-8 |
| slice power on the workload | | 44.5 mW | slice-5 |
| top power on the workload | | 249.9 mW, each slice counted with its own 44.5 mW | top-8 |
| flat timing, every mode | met | passes: setup +0.017 ns at slow (inside each slice), boundary paths +0.049 ns, hold +0.049 ns at fast (tests/flat/run.sh on both final netlists and parasitics) | top-8 |
| testbench, coverage | 90% of lines and branches | top 97.4% / 96.0%, slice 98.9% / 98.4% | ad9d4be |
| mutants | 85% of 30, 70% of 20 in control | top 25 of 30 and 17 of 20 (miss, listed); slice 26 of 30 and 20 of 20 with the slice bench of `tb/slice` (an extra bench, which sign-off does not count at a release; the top bench alone catches 25) | top 5417ccb and top-8 sign-off; slice 4facc3c |
| four-state reset check | no unknown control output | passes | make check |
| scan shift through every chain | every chain shifts | passes on the routed slice (4 chains) and the routed top (20 chains, the slices' included) | tests/scan, top-8 |
| protocol models of the queue manager | no error | both pass (2.84 and 2.41 million states) | make model, b4a68a9 |

Open items stand in `signoff/pending`. The runs and their records are in
`runs/` (`runs/runs.rst` has the table, `runs/signoff.csv` sign-off's own
figures of both levels).

The slice bench (`tb/slice/ecn_slice_tb.sv`) found that a discard's
`length` is 64 times the cells held, less one, where the interface named
the bytes held (64 a cell for a frame short of cells). The interface and
the queue manager's notes now state the slice's value: a frame cut at
2,000 bytes holds 32 cells, and 64 x 32 = 2,048 does not fit the 11-bit
`length`, while 2,047 does; the queue manager frees `ceil(length / 64)`
cells either way. The bench checks the corrected value in every run; the
check passes on the RTL and was seen to fail on a scratch copy of the
receive port that sends 64 a cell (35 errors in the errors run). Its
check of the former wording stays behind `+strict_length`, in no sign-off
run, and fails on the current RTL as it did before.

The layout pictures in `runs/` are drawn from the GDS by KLayout
(`make layout-picture`).

## Tools

The project needs, on the path: `signoff` (the sign-off command, which
judges every level; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout,
and the IHP SG13G2 kit in `$PDK_ROOT`. The GDS stage needs KLayout's Python
module (`$PYTHON_EXE`), and the flat timing check the `sta` binary. `make
model` also needs Debian's `rumur`.

## Test command

    make check THREADS=8

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state
reset check, the slice flow through placement and its early views, the top's
synthesis, `signoff run --early` on both levels, and the floorplan check with
its bad cases. `.ci/run` calls it on a clean checkout.

## Building

    make gds abstract spef LEVEL=ecn_slice THREADS=4   # slice to GDS, its views and parasitics
    make gds spef LEVEL=ecn_switch THREADS=8 SLICE_THREADS=4   # top to GDS and its parasitics
    make model                               # Murphi models of the queue manager
    make xprop                               # four-state reset check
    make scan-check LEVEL=ecn_slice          # scan shift through every chain
    make flat-timing                         # both levels' final netlists and parasitics
    make signoff THREADS=8                   # both levels to GDS, sign-off and the own checks

Each stage writes a database under `build/<level>/` and reruns only when the
content of its inputs changes, thread count included. A target that reads a level's database, such as `check-floorplan`, must
get the thread count that the level was built with, or the level is built
again. The slice's stages are
synthesis, scan, floorplan, power grid, placement, clock tree, global route,
detailed route, ECO on the extracted database, final database and GDS. The
top places against the slice's early views (from its placed database) and
takes the routed slice's views from its clock tree on.

`make signoff` has not been run as one command. In runs slice-5 and top-6
both levels were built by `make` from an empty build folder (the slice at
four threads, the top at eight with `SLICE_THREADS=4`). Run top-8 rebuilt
the top by `make` from its first ECO round. On commit 4facc3c the slice was
built again by `make LEVEL=ecn_slice THREADS=4 abstract gds spef` in a
clean clone with an empty build folder (16:00 to 16:51): every database,
the netlist, the LEF and the three Liberty views came out byte for byte as
in the build that was signed off, and the GDS and parasitics differ only in
their date stamps (the GDS records compared one by one, the date
records left out). In the same clone, on commit 2e7ef87, `make
LEVEL=ecn_switch THREADS=8 SLICE_THREADS=4 gds spef` rebuilt the top from
synthesis (16:58 to 20:43): the netlists, the routed, both ECO and the
final databases and the final DEF came out byte for byte as in run top-8,
which was signed off, and the GDS and parasitics again differ only in their
date stamps. Sign-off was not run on the clone's results. Each step of
`tests/signoff.sh` ran by itself on the result: sign-off of each level,
flat timing, the scan shift of every chain, the floorplan check on the
final databases and the four-state reset check.

## Documents

The specification is `doc/plan.rst` with `doc/interface.rst` and
`doc/queue_manager.rst`; the review table is `doc/design_review.rst`; the
integration notes are `doc/integration.rst`.
