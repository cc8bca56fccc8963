slice-5: the slice rebuilt from the committed files, and its sign-off
=====================================================================

The build folder was empty, so the slice was built again from commit
6ba5f23's files with ``make LEVEL=ecn_slice THREADS=4 early-abstract``,
then ``abstract gds spef`` (21:02 to 21:58). The only change to the slice's
files is in ``flow/slice/abstract.tcl``, which runs after the slice's own
stages and is read by nothing that sign-off judges at this level.

Views
-----

The functional SDC holds ``test_mode`` low, and the scan outputs are ANDed
with it inside the slice, so the views written under it had no arc to
``scan_out``. The top's sixteen ``scan_out`` ports then had no start point
in either mode (sign-off of run top-5). The abstract stage now lifts the case
analysis on ``test_mode`` before ``write_timing_model``, so each view carries
the clock-to-output arcs of the scan outputs. Each view is still written in
an OpenROAD session that holds its own corner alone.

Stage figures
-------------

================  ===========  ===========  ===========
stage             setup (ns)   hold (ns)    other
================  ===========  ===========  ===========
clock tree        -0.001       +0.048
global route      -0.063       +0.041       overflow 0
first ECO input   -0.224       +0.019       31 drivers over their limit
second ECO input  -0.037       +0.054       2 drivers over their limit
================  ===========  ===========  ===========

Both ECO rounds ended with 0 router markers (62 and 4 nets rerouted).

Sign-off
--------

``signoff run signoff/ecn_slice.toml -j 4 --record`` (22:05 to 22:33) ended
``SIGNOFF OPEN`` with 27 checks passed and only the mutant bar open::

    figures: setup_slack_ns=0.017372 hold_slack_ns=0.068728 power_mw=44.499
             wire_length_um=2.22e+06 timed_endpoints=22465

Setup is 31 ps below run slice-4's +0.048 ns, from the same files at the
same thread count on a machine of the same kind. The runs repeat exactly
only on one machine, so the table of runs keeps both.

Mutants: 24 of 30 caught, 6 more proved equivalent. Each of the six
survivors was run through all twelve bench runs. None changes what the pins
show as the interface fixes it: three registers are rewritten before they
are read, one priority bit is hidden by the two queues a port, one needs a
dispatch to a port that is still sending (which the queue manager never
gives), and one is the storage of a dropped test frame, which the interface
leaves open. The bench already has the twelve runs that it may have. The
item stays open in ``signoff/pending``.
