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

======================================================  ==================================================
figure                                                  value
======================================================  ==================================================
beat with bytes 12 to 15 to a change that still counts   ring closing 9, opening 9, flush order 12, egress
(without load)                                          link 27 (ports 2 to 7) and 29 (ports 0 and 1)
own test frame's last beat to the timeout's start        12 cycles (64-byte frames)
least ``RING_INTERVAL`` with data frames on a ring port  25 (MAC ready every cycle), 40 (every other)
release of a downed port                                8 cycles a cell and 3 a copy; 4,157 cycles for
                                                        16 copies of 2,000 bytes, also with ``tready`` low
cancel at a switchover, MAC ready every cycle           last beat taken 8 cycles after the link's fall,
                                                        at most 9 beats after it, abort beat 10 to 15
cancel, MAC taking a beat in 20 cycles                  at most 2 beats, the presented one held
aging pass over 512 entries                             515 to 1,026 cycles idle, up to 1,376 at full
                                                        traffic; at ``AGE_PERIOD`` 5 every pass ran into
                                                        the next
======================================================  ==================================================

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

The first ECO round read -0.440 ns (TNS -8.6 ns) on the routed top's
extraction. Sizing took it to -0.226 ns on the crossbar's request path
(69 cells up, 14 pin swaps); path sizing made it worse and was undone; one
weak gate got a buffer; 114 hold buffers; 304 nets lost their wires. Its
detailed route went 6,642, 1,687, 1,516, 937, 808, 780, 703, 702, 671, 479
violations in its first ten iterations (about 4 minutes each). The
iteration-8 report puts 669 of its 671 markers (514 shorts, 156 spacing) in
x 750 to 1,500 um and y 2,250 to 2,500 um, below slice 0's pin edge at
y 2,324.70 um, the same band as in runs release-1 and release-2. The
last six iterations went 224, 145, 64, 52, 50 and 1: one marker at the
bound of 16 iterations (11:00). Five nets then broke the antenna ratio, and
the round's antenna route was running at 11:05, when this record was last
written; the second round, the final top and its sign-off were still to
come, and at this machine's pace (the antenna route, the second round and
sign-off together near an hour and a half) they could not end in the
session. The top's figures in the README stay those of release-2.

Not done in this run: the top's second ECO round, final database, GDS and
sign-off (plain and at release), the top's IR, flat timing, scan, floorplan
and cell checks on the final top, ``make handoff``, release 1.0. The wider
keep-out below slice 0's pin edge, where every top route of runs release-1
to release-3 had its last markers, has not been tried at placement.
