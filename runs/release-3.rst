release-3: four RTL defects mended, both levels laid out again
==============================================================

Cause
-----

Four defects were found by driving the core at its ports, three of which
lose or corrupt frames: a skip release of a frame of 1,985 to 2,000 bytes
broke the free list, a downed port kept its frames while its MAC held
``tready`` low, a frame was reported done while its last beats still waited
in the top's stations (so at a switchover it was lost), and a register read
that a core reset overtook ended OKAY with data 0. The causes and mends are
in the message of commit b3e7e88; the interface figures that they fix
(release rate, cancel timing) are in Switch core interface, Port down and
Switchover.

Tests
-----

Four tests in the top bench, written from the interface, each in one of the
existing runs, since sign-off allows at most 12 runs (a run now names its
tests separated by commas, each from a fresh reset and model). On the RTL
before the mends (6b06656) and after them (b3e7e88), Verilator, seed 1::

    test             run                                     before                    after
    long_release     ports,long_release,stalled_release      40 errors (limit)         pass, 19,400 cycles
    stalled_release  ports,long_release,stalled_release      21 errors                 pass
    done_at_mac      switchover,done_at_mac                  40 errors (limit)         pass, 15,400 cycles
    read_reset       core_reset,read_reset                   16 errors                 pass, 37,000 cycles

The first error of each run before the mends::

    ERROR cycle 14696: frame id 175 from port 0 (45 bytes) on port 7 left with 53 bytes
    ERROR cycle 16996: port 3 down: FREE_CELLS 0 FREE_DESCS 496 4449 cycles after the link fell
    ERROR cycle 1404: FREE_DESCS is 512 while a frame of 14 bytes waits at tx6
    ERROR cycle 14251: read of 000 with the core reset 60 ns after its address phase ended OKAY with 00000000, expected 45434e01

The first draft of ``stalled_release`` allowed 4,000 cycles for the buffer
to come back, a figure with no rule behind it. On the mended RTL the
release of 16 copies of 2,000 bytes took 4,219 cycles, at the skip walk's
8 cycles a cell and 3 a copy; that rate is now stated in Switch core
interface, Port down, and the test allows 4,400 cycles (512 cells at 8, 16
copies at 3, with the cancel and the register reads). The bound of the
switchover case in ``done_at_mac``, a 32-cycle allowance for a frame that
may still leave whole after the link falls, is now 9 cycles: the cancel
reaches the port's output 8 cycles after the link falls (measured, below),
and the bench drives the link one cycle before the core samples it.

With the mends, ``signoff run signoff/ecn_switch.toml --only
lock,design,bench,coverage,mutants`` passes: workload 9.62 cycles a frame
(8.98 before), latency 7 cycles. Mutants at the top: 26 of 30 and 17 of 20;
the survivors in control are two new lines of the transmit port (the
``!q_valid`` guard of state ``SENT``, which is always true there, since no
next-cell request can be pending once every beat is loaded; and the cancel
of a frame in state ``DONE``, whose done waits on a busy channel). At the
slice the top bench alone now catches 90% (27 of 30), over the release
bar of 85%; the survivors are the transmit port's ``IDLE`` case match for
``cell_number`` and the clear of a held dispatch at a cancel.

Figures measured for the interface
----------------------------------

Measured by simulating the mended RTL at its ports (Verilator), one cycle
at a time against each event:

========================================================  ====================================================
figure                                                    value
========================================================  ====================================================
beat with bytes 12 to 15 to a change that still counts    ring closing 9, opening 9, flush order 12, egress
(without load)                                            link 27 (ports 2 to 7) and 29 (ports 0 and 1)
own test frame's last beat to the timeout's start         12 cycles (64-byte frames)
least ``RING_INTERVAL`` with data frames on a ring port   25 (MAC ready every cycle), 40 (every other)
release of a downed port                                  8 cycles a cell and 3 a copy; 4,157 cycles for
                                                          16 copies of 2,000 bytes, also with ``tready`` low
cancel at a switchover, MAC ready every cycle             last beat taken 8 cycles after the link's fall,
                                                          at most 9 beats after it, abort beat 10 to 15
cancel, MAC taking a beat in 20 cycles                    at most 2 beats, the presented one held
aging pass over 512 entries                               515 to 1,026 cycles idle, up to 1,376 at full
                                                          traffic; at ``AGE_PERIOD`` 5 every pass ran into
                                                          the next
========================================================  ====================================================

The same runs found a simulation hazard that is not mended here:
``rtl/slice/ecn_table_engine.sv`` assigns ``index_locked =
locked(check_index)`` through a function that also reads the engine's own
state. Icarus re-evaluates that assignment only when the argument changes,
and under full table traffic during an aging pass it deadlocked the design
(a learn write never issued and every ``rx<p>_tready`` fell). Verilator
and synthesis evaluate it correctly. The four-state reset check, which
runs on Icarus, does not reach that traffic.

Layout
------

Built in a clean clone under ``/var/cache`` at 8 threads for the top and 4
for the slice. This machine runs the flow several times faster than the
one of release-2: the slice from synthesis to its final views took about
50 minutes.

- The slice floorplan stopped first: the mends add about 2,750 um2 of
  cells, and the derived height at 53% became 1,701.00 um against the
  frozen 1,693.44 um. The outline is a locked goal, so the check now stops
  only when the cells would fill the frozen core beyond 53% plus the
  floorplan target's 3 points (commit ea884a0); here 53.1% expected, 53.3%
  at placement.
- The first slice build missed recovery at sign-off by 0.14 ns (``rst_n``
  to ``u_bank.in_wdata[61]/RESET_B``, 144 endpoints): the reset pin stands
  700 um from the buffers that repair hangs on its net, so the top's driver
  saw 475 fF and 0.72 ns of slew. A ``sg13g2_buf_16`` now stands at the pin
  (commit 7c6005c). On the first ECO round's extraction the recovery slack
  went from -0.141 to -0.02 ns.
- That build's second ECO round left one net unrouted and the final stage
  stopped (``the database has unrouted nets``): the round's buffer after an
  overloaded ``sg13g2_nand4_1`` (110 fF at 2.0 ns of slew, 1.67 ns of delay
  on the worst setup path) had its input net created before the
  incremental global route was opened (commit b939688).
- CI on 4dd7492 failed the slice floorplan check on the new pins
  ``tx<k>_left`` and ``tx<k>_discard``, which the check did not count as
  stream pins (commit 9306c70).
- With the weak-gate buffers of commit df80c5b the slice's first round buffered
  two gates and read -0.102 ns on its own extraction (-0.467 ns before); the
  second round's sizing reported +0.013 ns. The first try of that step
  stopped with a segmentation fault in ``PathExpanded::expand``: it queried
  pin properties between reads of the path ends. Its round buffers were then
  named after the stage (``8_eco_drive_0_in``), which no Verilog reader
  takes, and sign-off's netlist checks stopped on them (commit c28a581).

Slice sign-off
--------------

``make signoff THREADS=8`` in the clone at c28a581 (07:51 to 08:34 for the
slice part; the slice's stages up to its route were those built before, and
its views came out byte for byte equal to those written at 07:25)::

    SIGNOFF PASS ecn_slice: 28 passed                        (plain, 08:04 to 08:21)
    SIGNOFF PASS ecn_slice: 29 passed                        (release, 08:21 to 08:33)

    figures: synth_cells=21437 power_mw=44.514 setup_slack_ns=0.014882
             hold_slack_ns=0.050497 bench_cycles_per_frame=9.62

Static IR (``tests/report/ir_share.py``): VDD 1.0 mV (0.083%), VSS 8.9 mV
(0.741%), SRAM array supply 0.013 mV. Scan shift: 4 chains of 1,203,
1,203, 1,203 and 1,202 flops. Floorplan check on the final slice: pass,
55.4% of the core.

The bench then gained the held dispatch test and the check that a port
that is down sends no whole frame once its cancel has arrived (merge
ecc80f4, interface figure of cc86ba3), so the slice's sign-off ran again on
cc86ba3, plain with ``--record`` (SIGNOFF PASS, same figures). Its release
run, started beside the plain one, failed on ``record`` alone: it compared
9.62 cycles a frame with the 8.98 recorded before the plain run wrote the
new figures. Run again after it (09:10 to 09:43), it passed: ``SIGNOFF
PASS ecn_slice: 29 passed``, the top bench alone catching 28 of 30 of the
slice's mutants.

CI (``env -u HOME CI=true bash .ci/run`` on clean clones): ebd49d0
(07:26 to 07:48) and cc86ba3 (08:35 to 09:00), ``check: 10 passed, 0
failed`` both.

Top layout
----------

``make signoff THREADS=8`` went on to the top after the slice's steps
(08:04): its synthesis and placement from 05:51 to 06:01 (placement WNS
-0.57 ns), the clock tree (-0.028 ns) and global route (-0.109 ns after
repair, hold +0.047 ns, no overflow) on the slice's final views, and the
detailed route from 08:04 to 09:43: 38,178 violations after the first
pass, 0 markers after three antenna rounds (60, 3 and 1 nets).

First try of the ECO rounds (as committed at cc86ba3): the first round
read -0.440 ns (TNS -8.6 ns) on the routed top's extraction. Sizing took it
to -0.226 ns on the crossbar's request path (69 cells up, 14 pin swaps);
path sizing made it worse and was undone; one weak gate got a buffer; 114
hold buffers; 304 nets lost their wires. Its detailed route ended at the
bound of 16 iterations with one marker (11:00), in x 750 to 1,500 um and
y 2,250 to 2,500 um below slice 0's pin edge at y 2,324.70 um, the band of
runs release-1 and release-2. The run was stopped in the round's antenna
route.

The worst paths on the routed top's extraction were then read in a
scratch OpenSTA session (slow corner). Both ends of the worst paths were
slice outputs driving far more than the 20 fF that the slice's output
budgets assume: ``u_slice0/xreq_bank[1]`` drove 191 fF and ten loads with
1.20 ns of slew, 5.45 ns after the clock edge at the slice pin, into the
clock gate check of ``u_crossbar.u_request.g_source[3].u_backing.g_entry[2]``
(-0.431 ns), and ``u_slice0/bret_dst[1]`` drove 150 fF with 0.94 ns of slew
on the worst return path (``u_crossbar.u_return.out_payload[230]``,
-0.440 ns). The rounds' setup repair only sizes cells, which cannot mend a
slice's own driver. With a ``sg13g2_buf_8`` at ``xreq_bank[1]``'s pin in
the scratch session, that path read +0.505 ns (before the new nets had
wires). The top's ECO rounds now give each slice output whose slew exceeds
0.4 ns and whose slack is under the round's margin a buffer at its pin
(``flow/top/eco_pins.tcl``, commit 23c4898), ahead of the repairs. The
first round was stopped and run again from the routed database (12:01).

First round (12:01 to 13:32): 12 slice outputs buffered (slews 0.55 to
1.20 ns, slacks -0.440 to +0.098 ns), 31 clock delay buffers trimmed,
setup repair from -0.436 to -0.143 ns on the same clock gate check (38
cells up, 8 pin swaps; the trim had moved the crossbar's taps about
0.14 ns earlier and slices 0 and 1 0.1 ns later), path sizing of 4 cells
to -0.137 ns, one weak gate buffered, 114 hold buffers, 267 nets lost their
wires. Its route went 8,683, 2,303, 2,219, 1,653, 1,499, 1,355, 1,198,
1,005, 954, 760, 378, 263, 127, 83, 73, 64 and 36 markers at the bound;
four nets broke the antenna ratio, and the antenna round's route ended
with the same 36 markers, 31 of them in x 1,300 to 1,308 um and y 2,300
to 2,327 um at slice 0's pin edge, the others below it to x 750.

Second round (13:33 to 14:11) on the first round's extraction: setup
+0.023 ns and hold +0.037 ns before its repairs (``8_eco2_before.txt``);
the 31 nets of the markers lost their wires; no slice output over the
bound; 1 clock delay buffer; setup +0.023 to +0.101 ns (6 cells up, 1 pin
swap), 32 hold buffers (to +0.050 ns), 29 nets lost their wires. Its route
went 1,013, 298, 198, 128, 125, 123, 112, 109, 108, 108, 53, 20, 18, 18
and 0: no marker, no antenna net. Final database, GDS and parasitics by
14:11.

Sign-off of that final top (plain, 14:20) failed ``parasitics`` on one
net: ``tx_user[1]``, slice 0's pin ``tx1_user`` with a hold buffer and
eight antenna diodes, had three diodes joined to each other and not to the
pin ("1 of 55055 loaded nets have no or partial parasitics"); every other
check up to LVS passed, and the run was stopped in DRC. The flow's own
extractions show the same open in ``8_route``, ``8_eco`` and ``8_final``:
the detailed route left it, and the router reports no marker for an open
net. ``flow/check/open_nets.py`` now lists the nets of an extraction whose
pins are not all joined to the driver through its resistors; it failed on
that final extraction (exit 1, the one net named), and finds no open net in
the slice's final extraction. The top's new stage ``8_opens`` extracts the
second round, routes the listed nets again in an incremental route, and
feeds the final database; ``make spef`` runs the check on the final
extraction (commit 766de7f). Here (14:43 to 14:49) it routed
``tx_user[1]`` again (13 violations, then 0), and the check found 0 open
nets of 55,055 in the new final extraction.

The flow's own checks on this final top, in the clone:

=================================  ======  ================================================================
step                               result  figure
=================================  ======  ================================================================
top floorplan check (``8_final``)  pass    every item, 55,055 routed signal nets up to Metal5
top scan shift (``8_final``)       pass    20 of 20 chains in 187 s; the slices' 16 of 1,202 to 1,203 flops, the top's 3,504, 3,504, 3,504 and 89
flat timing                        pass    func slow setup +0.079 ns; func fast hold +0.050 ns; typical hold +0.090 ns; shift slow setup +2.732 ns
latency record                     pass    48 pairs and targets, worst 7 cycles against 9 (``runs/latency.txt``)
slice view against flat timing     pass    worst boundary paths: setup +0.083 ns flat, +0.103 through the view (error +0.020, ``u_slice3`` output); hold +0.147 flat, +0.145 through the view (``u_slice2`` output)
top cell breakdown                 pass    388,888 cells with 327,167 fillers; 2,673 clock tree buffers and inverters, 736 in balancing chains, 11,792 repair and ECO buffers (12 of them at slice outputs), 1,621 hold buffers, 6,961 tie cells, 7,646 antenna diodes; the top's own cells 67.98 mW at typical
=================================  ======  ================================================================

Flat timing's worst boundary paths at slow (``build/flat/boundaries.txt``):
slice 0's outputs +0.109 ns (``u_slice0/u_bank.bret_dst[0]`` to
``u_crossbar.u_return.out_payload[274]``), slice 1 +0.254, slice 2 +0.137,
slice 3 +0.083 ns (``u_slice3/u_client.xreq_bank[0]`` to
``u_crossbar.u_request.out_payload[251]``).

The first flat timing run stopped on an open net: the make of the top
that it calls had inherited the slice's choice of the final stage's source
(``FINAL_SOURCE``, exported), so it built the top's final database again
from the second ECO round, and the new check on its extraction named
``tx_user[1]`` again. The variable is now passed to the stage's command
only (commit 2788367); the final database was then built again from the
open-net stage at 15:24 (0 open nets) and flat timing passed. The GDS that
sign-off read is that of 14:49, from the same stage's database.

Sign-off of the top
-------------------

On the final top of the open-net stage (the slice's result of this run in
place), ``signoff run signoff/ecn_switch.toml -j 14 --record`` from 14:51
in the clone at 766de7f, and at release with ``--out
build/signoff/ecn_switch_release`` from 15:39 beside it, in the clone at
2788367 (which changes only how the Makefile passes the final stage's
source; the final database was built again at 15:24 with it, see above).
The release run's ``record`` check ran after the plain run had written the
figures::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed, 902 s
    PASS  lvs          12 of 12 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 3456 s
    SIGNOFF PASS ecn_switch: 29 passed; not applicable: lock, frozen, rebuilt, faults, record   (plain, 14:51 to 15:57)
    SIGNOFF PASS ecn_switch: 30 passed; not applicable: lock, frozen, rebuilt, faults           (release, 15:39 to 15:56)

    figures: bench_latency_max_cycles=7 bench_cycles_per_frame=9.62 synth_cells=29395
             die_area_um2=1.8052e+07 core_area_um2=1.7952e+07 cell_area_um2=1.2784e+06
             wire_length_um=7.3935e+06 power_mw=249.89 period_ns=8.333
             setup_slack_ns=0.079217 hold_slack_ns=0.050103 timed_endpoints=50723

The release run's DRC ran the kit's main deck only ("the kit's extra
rules were not run: this is a release of over 10,000 cells", 1,008 s); the
plain run ran the extra rules as well and passed. Worst slack in
sign-off's timing tables (``sta.tsv`` of each mode and corner), in ns:

======  ========  =================================================  ===================================================
mode    corner    setup                                              hold
======  ========  =================================================  ===================================================
func    slow      +0.079 (``u_qm.u_desc.u_macro/A_DIN[1]``)          +0.118
func    typical   +1.818                                             +0.090
func    fast      +2.546                                             +0.050 (``u_crossbar.u_return.g_source[3]...stored[37]``, scan data pin)
shift   slow      +2.732                                             +0.118
shift   typical   +4.884                                             +0.090
shift   fast      +6.091                                             +0.050
======  ========  =================================================  ===================================================

Mutants at the top (release run's notes): survivors 9, 24, 26 and 28 of
30, and 91, 95 and 104 in control, as at cc86ba3. The top's IR share by
rail (``tests/report/ir_share.py build/signoff/ecn_switch --write``)::

    VDD                               1.2     5.94     0.495      1.5       3  clock_tap_u_slice1 (747.317, 1833.75)
    VSS                               1.2     7.27     0.606      1.5       3  u_ring.closed$_DFFE_PN0P_ (821.223, 2313.06)
    VDDARRAY! (SRAMs, on VDD)         1.2     0.23    0.0192        -       3  u_qm.u_desc.u_macro (1896.9600, 3327.6220)

With the slice's 0.083% (VDD) and 0.741% (VSS), the block drops 0.578%
and 1.347% of 3%. ``runs/signoff.csv`` holds the top's figures of this run
(``--record``).

CI (``env -u HOME CI=true bash .ci/run`` on a clean clone of ed82bfe, with
the open-net check's cases, 15:00 to 15:23): ``check: 11 passed, 0
failed``; on a clean clone of cb12a69 (the Makefile's final-source change
and the records, 16:05 to 16:23): ``check: 11 passed, 0 failed``. The
commits after cb12a69 change documents only.

``make handoff THREADS=8`` on both final levels in the clone (to 16:01):
35 files in ``build/handoff/manifest.txt``; every read-back passed (the
top's GDS with its four slices equal to the slice's GDS, netlist and
supply netlist linked with no cell missing, parasitics of three corners
read with func slow setup +0.079 ns and fast hold +0.050 ns, LEF and
Liberty pins equal to the 785 signal ports). The views' clock tree path
ranges are in the integration notes.

Not done in this run: ``make signoff`` as one command (its steps were run
one by one in the clone, as listed above), release 1.0. The slice's stages
were not given the open-net stage; its final extraction has no open net.
The wider keep-out below slice 0's pin edge, where every top route of runs
release-1 to release-3 had its last markers, has not been tried at
placement.
