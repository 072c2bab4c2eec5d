Run 17: release 1.2
===================

Commit ``65de570``, cloned afresh with an empty ``build/``, then
``make signoff SIGNOFF_FLAGS=--record`` (both layouts from synthesis, both
sign-off runs renewing ``runs/signoff.csv``, both equivalence proofs and every
own check on both), ``make views``, and ``signoff run --release`` on each
configuration. The layouts are new: the clock tree of run 16 replaced the
tree builder's. The clone's ``final.def`` of both designs equals that of the
development build of run 16 byte for byte.

``make signoff`` gave::

    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    equivalence: EQUIVALENT, 580 of 580 compare points (102 outputs, 472 macro pins, 6 clock gate pins), 8989 and 9062 registers, 32 s
    check_clock: ss_100C_1v60: insertion delay 3.061 ns at u_deconv.valid_3$_DFF_PP0_/CLK (limit 3.5)
    check_clock: ss_100C_1v60: skew 0.533 ns, earliest 2.529 ns at u_tb0.u_macro/clk1 (limit 0.7)
    SIGNOFF PASS xtc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    check_clock: ss_100C_1v60: insertion delay 3.189 ns at u_deconv.valid_3$_DFF_PP0_/CLK (limit 3.5)
    check_clock: ss_100C_1v60: skew 0.562 ns, earliest 2.628 ns at u_tb0.u_macro/clk1 (limit 0.7)
    15 passed, 0 failed

The record check is not applicable in a run that records; the release runs
below compared against the renewed file. ``make views`` passed on both sets,
with the views' SPEF equal to sign-off's within 0.001% at every corner and the
clock insertion equal to the picosecond (3.061 ns frozen, 3.189 ns ECO).

The release runs gave::

    signoff run signoff/xtc.toml --release
    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/xtc_eco.toml --release
    SIGNOFF PASS xtc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both passed the record check against the renewed ``runs/signoff.csv``, which
is committed from the clone with this record.

=======================================  =================  =================
figure                                   frozen (``xtc``)   ECO (``xtc_eco``)
=======================================  =================  =================
setup slack at ss                        +0.953 ns          +0.832 ns
hold slack at ff                         +0.130 ns          +0.151 ns
insertion delay at ss (clock check)      3.061 ns           3.189 ns
skew at ss (clock check)                 0.533 ns           0.562 ns
clock-pin slew at tt (sign-off)          141.7 ps           146.7 ps
IR drop                                  0.77% (13.8 mV)    0.77% (13.9 mV)
power on the workload                    137.4 mW           138.4 mW
power over the idle stretch              104.7 mW           105.2 mW
cells swapped                            none               595
cells resized, added, moved              none               2, 15, 0
logic and clock cells in place                              54,567 of 54,567
standard cells at the end                54,614, 46.47%     54,631, 46.47%
=======================================  =================  =================

The ECO swapped 545 clkbuf_1 to buf_1 and one to buf_2, 33 clkinv_1 to inv_1,
8 dlygate4sd1_1 to dlygate4sd2_1 and 8 mux2_1 to mux2_2; none of the clock
tree's cells is withdrawn. The idle figures come from ``signoff run
signoff/xtc_idle.toml --only power`` and ``signoff/xtc_eco_idle.toml`` on the
same layouts in the development build (commit ``610ee86``, ``final.def`` equal
to the clone's), not in the release clone.

Against release 1.1, setup at ss is 0.14 ns (frozen) and 0.20 ns (ECO) lower,
still above the plan's 0.3 ns, and hold is higher. The clock-pin slew at
typical rose from 137 and 143 ps to 142 and 147 ps: the pre-leaf cells now
give the builder's leaves slower edges than its own tree did. The sign-off
command's RTL check noted on both designs that 674 of 27,535 compare points
rest on 20,000 random cycles.

Every own check and every sign-off check passed on both designs, and the
pending row ``eco_check_clock`` was taken out with this record: the design is
signed off.

Continuous integration (``.ci/run`` with an empty ``HOME``, on a fresh clone
of the commit that records this run) gave 6 passed, 0 failed, in 281 s.
Releases 1.0 and 1.1 were not built again in this run; their commits are
unchanged.
