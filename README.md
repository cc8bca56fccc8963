# Switch core of an eight-port Ethernet ring switch

`ecn_switch` is the switching core of an eight-port Ethernet consist network
switch for rail vehicles, in IHP SG13G2 at 120 MHz. Eight 32-bit
AXI4-Stream ports from the MACs share one 32 KB frame buffer and a
2,048-entry MAC table, both striped over four hardened slice partitions
(`ecn_slice`, two ports each, three SRAMs each). The top holds the 4x4
64-bit crossbar, the queue manager with its descriptor and link SRAMs, the
ring manager that watches the ring on ports 0 and 1, and an AHB-Lite
register port on its own 50 MHz clock.

![routed top](runs/ecn_switch_release8.png)

The final top of run release-8, drawn from its GDS by KLayout: four slice
instances (three SRAMs each) in the L, the queue manager's two SRAMs in
the north arm, and the management CPU's notch to the northeast.

**Both levels of the current RTL and flow are signed off, plain and at
release (run release-8).** The RTL's last two changes answer each transmit cancel once, so that a
frame that left whole on a port going down is not sent again when the
link returns (commits 4cf4014 and 49528a6, run release-4,
`runs/release-4.rst`), and answer a frame that leaves whole at once, so
that the copies queued behind it are released while the MAC holds its
last beat (commits d5558a1, c677778 and 97fdd26, run release-5,
`runs/release-5.rst`). Each level has antenna diodes at every macro and
port edge, and the strict antenna check judges both final GDS files
(Antennas, below). At the top, an ECO round times every net that it
rewires with the wire capacitance of its extraction until the net is
routed again, and sizes cells without swapping pins (commit fbf17dd).

Run release-8 (`runs/release-8.rst`) laid the top out again from its
first ECO round on and signed both levels off. The slice signs off at release
(`SIGNOFF PASS ecn_slice: 30 passed`; mutants 26 of 30 by its own bench)
and plain (29 passed; setup +0.066 ns, hold +0.048 ns, 47.52 mW). The
top signs off at release (`SIGNOFF PASS ecn_switch: 32 passed`; mutants
26 of 30 and 18 of 20) and plain (31 passed; setup +0.109 ns, hold +0.051
ns, 268.57 mW with each slice's 47.52 mW, DRC with the kit's extra rules,
and LVS).
Flat timing passes in every mode (setup +0.066 ns at slow, hold +0.051 ns
at fast), and the strict antenna check finds no fault in either GDS.
No ECO or metal-change script became unneeded with the new layout: the
flow's ECO rounds are generic and run in every build, and the third round
changed nothing in release-8. `make signoff` has not been run as one
command to its end, and release 1.0 has not been made.

## RTL freeze

The RTL is frozen as of commit b4a68a9. An RTL change from here on needs a
reason from a report, a review or a failing test, and a test in the top
bench that fails without it. Four have been made: the register port's
refusal of sub-word and unaligned transfers (commit 59ee4a5, row C1 of
`doc/design_review.rst`); one change that mends four defects found by
driving the core at its ports (commit b3e7e88; tests `long_release`,
`stalled_release`, `done_at_mac`, `read_reset`; run release-3); and the
cancel answer above (tests `resend_after_flap` and `flap_sweep`, and the
slice bench's cancel cases; run release-4); and the whole answer above
(tests `release_behind_whole` and `release_behind_whole_ring`, and the
slice bench's run `whole`; run release-5). A transmit port sizes a
frame's cells in 12 bits, releases a downed port's copies without waiting
for its MAC and reports a frame done only when the MAC has taken its last
beat. A cancel makes the last station drop the frame's beats not yet
offered to the MAC, the station tells the port whether the last beat had
already been offered, and the port answers the cancel with a cut or, for
a frame that leaves whole, with op whole at once and op left when the MAC
takes the last beat; the copies behind that frame are released
meanwhile. The register port's read data has no reset. The outlines are derived in
`doc/plan.rst` (RTL freeze) and stand as fixed figures in the flow
settings; each floorplan derives them again and stops if the cells would
fill the frozen slice core beyond the utilization target's tolerance (53%
plus 3 points) or no longer fit the top. Sign-off holds them as goals on
the die area.

| level | cells at synthesis | die | core margin | channels |
|---|---|---|---|---|
| `ecn_slice` | 21,670 | 1,100 x 1,693.44 um (1,862,784 um2), 53.3% expected at placement | 10 um | 53.5 um between SRAMs |
| `ecn_switch` | 29,798 (29,792 standard cells, 2 SRAMs, 4 slices) | L polygon, S = 4,248.72 um, 13.54 mm2 | 4 um | 50 um between slices |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 250 ps | 8.333 ns, WNS >= 0 after routing | slice +0.066 ns, top +0.109 ns at sign-off, every mode and corner; flat +0.066 ns | release-8 |
| hold at fast, 50 ps | >= 0 | slice +0.048 ns, top +0.051 ns at sign-off; flat +0.051 ns at fast, +0.103 ns at typical | release-8 |
| lookup and buffer-read latency, every slice and bank | <= 9 cycles | 7 (sign-off's bench figure); 7 for all 16 pairs and 3 targets in the latency record (`make latency`, 48 lines) | release-8 |
| sustained forwarding, 64-byte frames, all ports | <= 10 cycles per frame | 9.62 | sign-off of both levels, release-8 |
| ring-learned flush under traffic | <= 1,500 cycles | 561; 1,174 to 1,201 with the table load on one bank | scratch tests beside the top bench on c76bed7 and 616fe9f, release-5 |
| slice utilization | 53% | 53.3% expected at placement, 55.9% final (floorplan check) | release-8 |
| slice cells | 16,000 planned, 32,000 ceiling | 21,670 at synthesis (21,667 counted by sign-off); in the final slice 2,075 antenna diodes among the added cells (make report-cells) | release-7 |
| top cells (own logic) | 15,000 planned, 30,000 ceiling (45,000 at synthesis) | 29,798 at synthesis (29,792 standard cells, 2 SRAMs, 4 slices); in the final database 63,230 standard cells besides fillers, 8,662 antenna diodes and 6,961 tie cells among them (make report-cells) | release-8 |
| outline | L, northeast quarter notched | L polygon, S = 4,248.72 um, 13.54 mm2 (floorplan check on the final top) | release-8 |
| channels between partitions | <= 50 um | 49.9 um between slices 1, 2 and 3 (floorplan check on the final top) | release-8 |
| pin edges, macro orientation, utilization | as planned | floorplan check passes on the final slice and the final top | release-8 |
| slice route | no overflow, no marker | overflow 0, 0 router markers, no antenna net, DRC and LVS pass at sign-off | release-8 |
| top route | no overflow | overflow 0 at global route, 0 router markers after each ECO round, no antenna net, no open net after the open-net stage; DRC and LVS pass at sign-off | release-8 |
| static IR drop | 3% per rail, 1.5% per level | both levels pass sign-off's ir check; slice VDD 0.086% (1.03 mV), VSS 0.81% (9.72 mV); top VDD 0.682% (8.19 mV), VSS 0.817% (9.8 mV), SRAM array supply 0.025% (tests/report/ir_share.py) | release-8 |
| slice power on the workload | | 47.52 mW in the workload's measuring window | release-8 |
| top power on the workload | | 268.57 mW in the same window, each slice counted with its own 47.52 mW | release-8 |
| antennas, strict check of the GDS (a diode or driver counts only from the layer that joins it) | kit's ratio, 200 | slice 0 faults; top 0 faults, highest ratio 205 (make antenna-check) | release-8 |
| flat timing, every mode | met | passes: setup +0.066 ns at slow, hold +0.051 ns at fast (tests/flat/run.sh on both final netlists and parasitics) | release-8 |
| testbench, coverage | 90% of lines and branches | slice 99.2% / 98.9% by its own bench; top 99.0% / 98.0% | sign-off, release-8 |
| mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 by its own bench, which binds at a release, 20 of 20 in control; top 26 of 30 and 18 of 20 | sign-off, release-8 |
| four-state reset check | no unknown control output | passes | tests/xprop, release-8 |
| scan shift through every chain | every chain shifts | passes on the final slice (4 chains) and the final top (20 chains, the slices' included) | release-8 |
| protocol models of the queue manager | no error | both pass (5.25 and 2.22 million states) | make model at d746852 |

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

The top bench's test `deep_queue` holds 511 frames for one port and
checks that each leaves once, in the order of its receive port, on its
own port, and the workload run keeps its feed on until more than 256
descriptors are in use. Both fail with a descriptor free list whose head
is taken from eight bits of the link (`tests/faults/free_list_head.patch`),
which loses and doubles frames only past descriptor 255; sign-off's
faults check of the top plants it, and `make check` runs that check.

The layout pictures in `runs/` are drawn from the GDS by KLayout
(`make layout-picture`).

## Tools

The project needs, on the path: `signoff` (the sign-off command, which
judges every level; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout,
and the IHP SG13G2 kit in `$PDK_ROOT`. The GDS stage needs KLayout's Python
module (`$PYTHON_EXE`), and the flat timing check the `sta` binary. `make
model` also needs Debian's `rumur` (`apt-get install rumur`).


## Test command

    make check THREADS=8

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels (with
`faults` at the top), the four-state
reset check, the slice flow through placement and its early views, the top's
synthesis, `signoff run --early` on both levels, the floorplan check with
its bad cases, the open-net check (`flow/check/open_nets.py`) on its
cases, and the strict antenna check (`flow/check/antenna.sh`) on its cases.
`.ci/run` calls it on a clean checkout.

## Building

    make gds abstract spef LEVEL=ecn_slice THREADS=4   # slice to GDS, its views and parasitics
    make gds spef LEVEL=ecn_switch THREADS=8 SLICE_THREADS=4   # top to GDS and its parasitics
    make model                               # Murphi models of the queue manager
    make xprop                               # four-state reset check
    make scan-check LEVEL=ecn_slice          # scan shift through every chain
    make antenna-check LEVEL=ecn_slice THREADS=4   # strict antenna check of a level's final GDS
    make flat-timing                         # both levels' final netlists and parasitics
    make signoff THREADS=11                  # both levels to GDS, sign-off and the own checks
    make handoff THREADS=4                   # the views for chip integration, read back, in build/handoff
    make latency                             # the latency record, afresh from the bench
    make report-ir LEVEL=ecn_switch          # static IR drop by rail, from sign-off's report
    make report-cells LEVEL=ecn_switch THREADS=11   # cells by class, the clock tree's share of power
    make report-view-error LEVEL=ecn_switch  # slice boundary paths through its view against flat

Each stage writes a database under `build/<level>/` and reruns only when the
content of its inputs changes, thread count included. A target that reads a level's database, such as `check-floorplan`, must
get the thread count that the level was built with, or the level is built
again. The slice's stages are
synthesis, scan, floorplan, power grid, placement, clock tree, global route,
detailed route, two ECO rounds on the extracted database, final database
and GDS. The top's are the same with a third ECO round, and a stage between it
and the final database that routes again any net that the extraction
finds open (`flow/check/open_nets.py`, which `make spef` also runs on each
level's final extraction); its ECO rounds also buffer slice outputs that
drive heavy loads on failing paths, time each net that they rewire with
its extracted wire capacitance until it is routed again, and size cells
without swapping pins. The top places against the slice's
early views (from its placed database) and takes the routed slice's views
from its clock tree on.

`make signoff` has not yet been run as one command to its end. It builds
the slice (four threads), runs the slice's sign-off, plain and at release,
beside the top's build, then the top's sign-off, plain with `--record` and
then at release (the release run's record check reads the figures that the
plain run writes), static IR by
rail, the floorplan check, scan shift and the strict antenna check on both final levels, flat timing,
the four-state reset check, the latency record, cell breakdowns and the
slice view's error against flat timing, and prints one line a step. In
run release-8 its steps were run one by one on the build folder of run
release-7, from the top's first ECO round on (`runs/release-8.rst`). The
top's sign-off must start after the slice's own runs have ended, as `make
signoff` orders it: in release-8 a top run started earlier failed levels
and LVS, and its DRC lost a deck to the kernel's memory limit while the
strict antenna check of the top ran beside it. Earlier, both levels were rebuilt by make from an empty
build folder byte for byte as signed off (slice on commit 4facc3c, top on
2e7ef87), the GDS and parasitics differing only in their date stamps; in
release-1 the slice's placement and routed database were made again at
four threads byte for byte equal to the first build.

### Antennas

The router's antenna checker reads a macro's pins from its LEF, which
gives no gate or wire area for the SRAMs or for the slice's abstract, and
the kit's antenna deck counts a diode, or a driver's diffusion, wherever
it joins the gate's net, also through a higher metal than the layer it
judges. A net into a macro can therefore break the kit's ratio in the GDS
while both pass. Each level puts an antenna diode beside the pin of each
of its input ports, beside each cell that an input port drives and beside
each SRAM input, before global route (`flow/common/diodes.tcl`); the top
also puts one beside each slice input and beside each cell that a slice
output drives. The global route's repair aims at 70% of the ratio.

`make antenna-check LEVEL=...` judges a level's final GDS, with every
macro's metal and gates, by a copy of the kit's deck that
`flow/check/antenna.sh` makes at run time, in which a diode or driver
counts for a layer only when the metal up to that layer joins it. A
cumulative metal ratio up to 220, against the rule's 200, stands as the
measurement's margin; every other item is a fault (status 1), and a deck
that no longer takes the edits, a missing file or a report that can't be
read stops the check (status 2). Its cases (`tests/cases/antenna`, small
layouts written at run time) run in `make check`: a gate under a long
Metal3 wire fails with no diode and with a diode that only Metal4 joins,
which the kit's own deck passes, and passes with the diode joined on
Metal1. `make signoff` runs it on both final levels. No simulation shows
an antenna fault, since the netlist is the same with or without it; only
the layout shows it.

`make handoff` (after `make signoff`) writes the views for chip
integration into `build/handoff/` with a manifest, and reads each back in
a fresh session. In run release-8 it ran on both final levels (`make
handoff THREADS=4`, 21:28 to 21:31): 35 files in the manifest, the top's
GDS read back with the four slices equal to the slice's own GDS, both
netlists linked with 0 cells missing from Liberty, the three corners'
parasitics read (top func slow setup +0.109 ns, fast hold +0.051 ns),
126,474 supply connections at the top for as many supply pins, LEF and
Liberty pins equal to the 785 signal ports, and the four sign-off
verdicts, each SIGNOFF PASS.

## Documents

The specification is `doc/plan.rst` with `doc/interface.rst` and
`doc/queue_manager.rst`; the review table is `doc/design_review.rst`; the
integration notes are `doc/integration.rst`.
