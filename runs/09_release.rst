Run 09: release 1.0
===================

Commit ``c580cf5``, checked out afresh with an empty ``build/``, then
``make signoff`` (both layouts from synthesis, both sign-off runs and every own
check on both), ``make views``, and ``signoff run --release`` on each
configuration. The layouts came out the same as in runs 06 and 08, with the
same figures.

``make signoff`` gave::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xtc_eco: 31 passed; not applicable: rebuilt, levels, faults
    check_clock: failed: ss_100C_1v60: insertion delay 3.673 ns over 3.5
    12 passed, 1 failed

The one failed step is the clock check on the ECO, the miss that stands in
``signoff/pending``. Every other own check passed on both layouts: the scan
shift through all eight chains, the four-state reset check, the clock check on
the frozen design (3.481 ns and 0.625 ns at ss), the floorplan and utilization
check, the ECO's cell check (no withdrawn cell, every SRAM and 99.99% of the
logic and clock cells in place) and the feed points of both grids. ``make
views`` built both sets of views, and their check passed on both.

The release runs gave::

    signoff run signoff/xtc.toml --release
    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/xtc_eco.toml --release
    SIGNOFF PASS xtc_eco: 31 passed; not applicable: rebuilt, levels, faults

======================================  =================  =================
figure                                  frozen (``xtc``)   ECO (``xtc_eco``)
======================================  =================  =================
setup slack at ss                       +1.096 ns          +1.034 ns
hold slack at ff                        +0.099 ns          +0.150 ns
insertion delay at ss (clock check)     3.481 ns           3.673 ns
skew at ss (clock check)                0.625 ns           0.691 ns
IR drop                                 0.76% (13.8 mV)    0.77% (13.8 mV)
power on the workload                   136.3 mW           137.3 mW
logic cells                             41,732             41,732
cells added, resized, moved             none               48, 440, 3
======================================  =================  =================

The release bars of the sign-off command pass on both configurations. The
ECO's clock check is the project's own, outside those bars, and its miss stays
open, so the design is not signed off.
