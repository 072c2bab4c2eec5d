Runs 31 and 32: release 1.4, revision A0
========================================

Run 31 was ``make signoff SIGNOFF_FLAGS=--record`` in the development build
of commit ``fddc3eb``; its record of both configurations went into
``runs/signoff.csv`` in the release commit ``2c65bba``. Run 32 cloned
``2c65bba`` afresh with an empty ``build/`` and ran
``make signoff SIGNOFF_FLAGS=--release``: both layouts from synthesis, the
sign-off run of each configuration with the release bars, both equivalence
proofs, every own check on both, the spare check of both final layouts and the
idle runs of both designs. ``make views`` followed in the clone. Continuous
integration (``.ci/run`` with an empty ``HOME``) ran on another fresh clone.

The clone's ``final.def`` files equal the development build's byte for byte
(md5 ``a353356d`` frozen and ``befd3d11`` ECO), so the figures below hold for
both runs.

Run 32's ``make signoff`` gave, in 67 minutes::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    equivalence: EQUIVALENT, 667 of 667 compare points (102 outputs, 472 macro pins, 93 clock gate pins), 9041 and 9312 registers, 15 s
    equivalence: 1561 spare cells taken out of the netlist before the proof, as expected
    SIGNOFF PASS xtc_eco: 31 passed; not applicable: rebuilt, levels, faults
    check_spares: PASS
    xtc_idle:     PASS goals 4 of 4, power_mw=44.225
    xtc_eco_idle: PASS goals 4 of 4, power_mw=44.587
    20 passed, 0 failed

Both release runs passed the record check (17 of 17 figures within 2% of
run 31's record) and the power goals. ``make views`` then passed on both
sets in 210 s, each with its spare-cell table (``xtc_spares.csv``), which
equal the committed ``doc/spare_cells_frozen.csv`` and
``doc/spare_cells_eco.csv`` line for line.

=======================================  =================  =================
figure                                   frozen (``xtc``)   ECO (``xtc_eco``)
=======================================  =================  =================
setup slack at ss                        +0.893 ns          +0.809 ns
hold slack at ff                         +0.124 ns          +0.150 ns
insertion delay at ss (clock check)      3.251 ns           3.412 ns
skew at ss (clock check)                 0.623 ns           0.691 ns
clock-pin slew at tt (sign-off)          139.1 ps           145.5 ps
IR drop                                  0.53%              0.53%
workload power                           108.47 mW          109.57 mW
idle power                               44.23 mW           44.59 mW
utilization, floorplan / end             45.03% / 46.98%    45.03% / 46.98%
spares                                   1,561, unchanged   1,561, unchanged
worst spare reach, logic / flip-flops    234.5 / 204.4 um   234.5 / 204.4 um
equivalence                              667 of 667         667 of 667
=======================================  =================  =================

The ECO swapped 663 ``clkbuf_1`` to ``buf_1``, one to ``buf_2``, 19
``clkinv_1`` to ``inv_1``, 11 ``dlygate4sd1`` to ``dlygate4sd2`` and 8
``mux2_1`` to ``mux2_2``, resized 3, added 37 and moved 3 cells, and left
56,923 of 56,926 logic and clock cells and every SRAM in place.

Against release 1.3 (105.93 and 106.94 mW workload, 41.38 and 41.64 mW idle)
power rose by 2.54 and 2.63 mW on the workload and 2.85 and 2.95 mW over the
idle stretch. The frozen design's instance table gives 1.99 mW to the 93
spare flip-flops' clock branches and 0.41 mW to the spare cells. The branches
are free-running, so they cost the same when idle. The insertion delay, skew,
clock-pin slew and power figures that release 1.4 was to keep from 1.3 are
missed as the README lists; every other kept figure holds.

Not run: a second ``signoff run --release`` by hand, and the releases 1.0 to
1.3 were not rebuilt.
