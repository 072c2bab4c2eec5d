Run 21: release 1.3
===================

Commit ``51b1d2c``, cloned afresh with an empty ``build/``, then
``make signoff SIGNOFF_FLAGS=--release``: both layouts from synthesis, the
sign-off run of each configuration with the release bars, both equivalence
proofs, every own check on both, and the idle runs of both designs with their
goals. ``make views`` followed. Continuous integration (``.ci/run`` with an
empty ``HOME``) ran on another fresh clone of the same commit.

The sign-off record ``runs/signoff.csv`` in the release commit was written by
``make signoff SIGNOFF_FLAGS=--record`` in the development build of run 20.
Its layouts equal the clone's byte for byte (``final.def`` md5 ``1e1f80eb``
frozen and ``1a1a0fc2`` ECO), and the release runs' record check compared
against it. The clone did not record again.

``make signoff`` gave::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    equivalence: EQUIVALENT, 667 of 667 compare points (102 outputs, 472 macro pins, 93 clock gate pins), 9041 and 9318 registers, 30 s
    check_clock: ss_100C_1v60: insertion delay 3.020 ns, skew 0.432 ns (limit 3.5 and 0.7)
    SIGNOFF PASS xtc_eco: 31 passed; not applicable: rebuilt, levels, faults
    check_clock: ss_100C_1v60: insertion delay 3.160 ns, skew 0.475 ns
    xtc_idle:     PASS goals 4 of 4, power_mw=41.377
    xtc_eco_idle: PASS goals 4 of 4, power_mw=41.638
    17 passed, 0 failed

in 68 minutes. Both release runs passed the record check (17 of 17 figures
within 2%) and the power goals (125 mW on the workload, 55 mW over the idle
stretch). ``make views`` passed on both sets: the views' SPEF equals
sign-off's within 0.001% at every corner and the clock arrivals within
0.1 ps (3.020 ns frozen, 3.160 ns ECO).

=======================================  =================  =================
figure                                   frozen (``xtc``)   ECO (``xtc_eco``)
=======================================  =================  =================
setup slack at ss                        +0.903 ns          +0.863 ns
hold slack at ff                         +0.094 ns          +0.146 ns
insertion delay at ss (clock check)      3.020 ns           3.160 ns
skew at ss (clock check)                 0.432 ns           0.475 ns
clock-pin slew at tt (sign-off)          132.0 ps           135.5 ps
IR drop                                  0.53% (9.5 mV)     0.53% (9.5 mV)
power on the workload                    105.93 mW          106.94 mW
power over the idle stretch              41.38 mW           41.64 mW
cycles per event                         8,449              8,449
cells swapped                            none               673
cells resized, added, moved              none               3, 96, 0
logic and clock cells in place                              55,596 of 55,596
utilization at the end                   46.73%             46.74%
=======================================  =================  =================

Against release 1.2, setup at ss is 0.05 ns lower on the frozen design and
0.03 ns higher on the ECO, hold is 0.04 ns lower on the frozen design and
still above its uncertainty, and the clock is shorter and tighter on both.
Continuous integration gave 6 passed, 0 failed, in 320 s. Releases 1.0 to 1.2
were not built again in this run; their commits are unchanged.
