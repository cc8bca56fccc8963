release-7: antenna diodes at every macro and port edge, and both levels built and signed off again
================================================================================================

Purpose
-------

The final top of run release-6 (main at 42acc5f) breaks the kit's
antenna ratio on a net into a slice: ``u_crossbar.u_return.out_payload[8]``
into slice 0's ``xret_data[8]``, 758 on Metal3 against 200, as measured on
the GDS with the metal and gates inside the macros by a copy of the kit's
deck in which a diode or driver counts only from the layer that joins it.
The router's checker reads a macro pin from its LEF, which gives no gate
or wire area, and the kit's own deck counts a diode that only a higher
metal joins, so neither showed it. That GDS was not kept on this machine,
and the strict check was not run on it here.

This run adds the diodes and the strict check (commit 0b25b54), builds
both levels again from the committed files on a machine with no build
folder, and signs both off plain and at release. The RTL is that of
97fdd26, unchanged.

Changes
-------

- Each level puts an ``sg13g2_antennanp`` beside the pin of each input
  port, beside each cell that an input port drives and beside each SRAM
  input, before global route (``flow/common/diodes.tcl``); the top keeps its
  diodes beside each slice input and each cell that a slice output drives.
  The global route's repair aims at 70% of the ratio (``-ratio_margin 30``).
- ``make antenna-check`` runs the strict copy of the kit's deck, made at
  run time by ``flow/check/antenna.sh``, on a level's final GDS and judges
  its report (``flow/check/antenna_report.py``): a cumulative metal ratio
  up to 220 stands, every other item is a fault. ``make signoff`` runs it
  on both final levels, and ``make check`` runs its cases
  (``tests/cases/antenna``): a gate under a long Metal3 wire fails with no
  diode (ratio 332.7) and with a diode that only Metal4 joins (333.0,
  which the kit's own deck passes), passes with the diode joined on
  Metal1, and a missing layout stops the check with status 2.

Landing check
-------------

``env -u HOME CI=true bash .ci/run`` in a clean clone of 0b25b54 under
``/var/cache`` (10:45 to 11:16): ``check: 12 passed, 0 failed``.

Slice
-----

``make LEVEL=ecn_slice THREADS=4`` from synthesis (10:08) to GDS, views and
parasitics (11:08). The global route put 859 diodes at the input ports and
852 at the SRAM inputs, and its repair 242 and 22 more; it read setup
-0.145 ns (TNS -3.585 ns) and hold +0.028 ns, with no overflow. The
detailed route reached 0 violations with one antenna round; the first ECO
round routed 78 nets again (0 markers, two antenna rounds), the second 12
(0 markers); ``open nets: 0 of 31727 nets``.

- Strict antenna check (``make antenna-check LEVEL=ecn_slice THREADS=2``,
  11:08 to 11:15): ``strict antenna check: 0 faults, 0 items at or below
  220 that stand``.
- Sign-off at release (``signoff run signoff/ecn_slice.toml --release -j 3
  --out build/signoff/ecn_slice_release``, 11:17 to 12:03)::

    SIGNOFF PASS ecn_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

    figures: synth_cells=21667 power_mw=44.635 setup_slack_ns=0.066364
             hold_slack_ns=0.04788 bench_cycles_per_frame=9.62
             bench_latency_max_cycles=7

  Mutants: 26 of 30 by the slice's own bench, the top bench run through
  slice 0 (6 others proved equivalent, 1 set aside), and 20 of 20 in
  control. The survivors are 0 (``whole_owed`` set in a ``JUDGE`` cycle
  without ``tx_whole``), 17 (the ``IDLE`` case match stuck at 1 for
  ``cell_number``), 22 (``dst_hit[1]`` inverted) and 32 (``pcp[1]`` of the
  second receive port stuck at 1), as described in release-6. Mutant 3
  (``src_alternate_valid`` never reset), a survivor there, was proved
  equivalent this time: its bounded proof runs under a limit of 20 s of
  processor time, and took 15.9 s and 15.4 s in two scratch runs of the
  mutants check alone (10:29 and 10:37, plain, the own bench only), and in
  release-6, run beside the top's build, it ended undecided. Its outcome
  thus hangs on the machine's load. No bench or draw was changed.
- Floorplan check on the final slice: pass (55.9% of the core). Scan shift
  on the final netlist: 4 chains, 0 failures in 47 s.
