slice-3: first detailed route, GDS and sign-off trial of the slice
==================================================================

The slice of slice-2 (commit 472f549, with its first clock tree) was taken
through detailed routing, fill and GDS by the new stages
(``flow/common/route.tcl``, ``final.tcl``, ``gds.py``), and sign-off ran on
it with ``--only logic,layout,timing,decks`` (run of 04:37 to 05:25).

Detailed route
--------------

The router finished with no marker. Its antenna check then found 44 nets,
and two rounds of diodes and rerouting cleared them::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 44 net violations.
    ...
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 70307 filler instances.

The stage took 19 minutes at four threads, 2,262,493 um of wire.

Sign-off trial
--------------

Size, placement, structure, grid, antenna, crossings, macros, equiv, rtl,
parasitics, corners, constrained, exceptions, sdc, routing, LVS and DRC
passed (DRC took 18 minutes). These failed:

======================  ============================================================
check                   finding
======================  ============================================================
slack                   setup -0.588 ns at slow, 129 endpoints; recovery from
                        ``rst_n`` -0.258 ns, 19 endpoints; hold met (+0.037 ns)
clocks                  28 port registers over 0.5 ns from the mean (worst 0.70);
                        one clock pin at 230 ps slew at typical (limit 150)
electrical              18 pins over the slew limit on the diode-loaded scan enable
                        tree (3.6 ns for 2.5); 41 port buffers over 300 fF
power, ir               the workload failed on the final netlist:
                        ``scan_out is 04444 in functional mode``
======================  ============================================================

Causes and fixes
----------------

- The flow's estimates read 0.2 ns better than sign-off (-0.381 ns at global
  route, -0.588 ns extracted). The platform's RC file gives each cut 2 ohm,
  where the kit's technology LEF and sign-off's extraction give 20, and
  sign-off scales the extracted capacitance by 1.12 at the slow corner and
  0.88 at the fast one. ``flow/common/layers.tcl`` now sets both for every
  corner that a stage loads, so repair works on the delays that sign-off
  will see. The placed slice then reads -2.70 ns until the next item.
- The interface holds the scan outputs low in functional mode, and the
  netlist drove them from the chains' last flops. Each chain now leaves
  through an AND gate with ``test_mode``, and the functional SDC holds
  ``test_mode`` low. The scan check and the floorplan check follow the chain
  through that gate.
- Repair skips a net that case analysis holds constant, so the scan enable
  tree kept a ``buf_1`` driving seven diodes. Global route now repairs its
  slew with the test controls free.
- An ECO stage (``flow/common/eco.tcl``) repairs the routed database on its
  extracted parasitics, which matched sign-off's (-0.588 ns in both). With
  buffering allowed it made the slice worse (-1.046 ns): new buffers had to
  stand far from their nets around the SRAM channels. It now sizes only, and
  adds hold buffers. Extraction drops the router's patches, so it runs in a
  session of its own (``flow/common/extract.tcl``); in the same session the
  router stopped on ``DRT-1010 Unsupported non-orthogonal wire``.

Not done in this run: the function checks (bench, mutants, gatesim), which
need the scan output fix, and density, which the configuration does not ask
for.
