Run 14: release 1.1
===================

Commit ``5da3166``, cloned afresh with an empty ``build/``, then
``make signoff`` (both layouts from synthesis, both sign-off runs, both
equivalence proofs and every own check on both), ``make views``, and
``signoff run --release`` on each configuration. The frozen layout and the
ECO came out byte for byte as in release 1.0 (the DEF files of runs 09 and 14
are equal), so the clock tree is that of release 1.0 (run 12 says why).

``make signoff`` gave::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    equivalence: EQUIVALENT, 580 of 580 compare points (102 outputs, 472 macro pins, 6 clock gate pins), 8989 and 8989 registers, 11 s
    SIGNOFF PASS xtc_eco: 31 passed; not applicable: rebuilt, levels, faults
    check_clock: ss_100C_1v60: insertion delay 3.673 ns at u_cdc.answer_data[30]$_DFFE_PP0P_/CLK (limit 3.5)
    signoff-eco-clock: FAILED
    14 passed, 1 failed

The failed step is the ECO's clock check, the miss that stands in
``signoff/pending``. Both equivalence proofs of the handed-off netlists passed
(10 and 11 s). ``make views`` passed on both sets, with the views' SPEF equal
to sign-off's within 0.001% at every corner and the clock insertion equal to
the picosecond (3.481 ns frozen, 3.673 ns ECO).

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
clock-pin slew at tt (sign-off)         137 ps             143 ps
IR drop                                 0.76% (13.8 mV)    0.77% (13.8 mV)
power on the workload                   136.3 mW           137.3 mW
power over the idle stretch             103.3 mW           103.7 mW
cells swapped                           none               427
cells resized, added, moved             none               13, 48, 3
logic and clock cells in place                             54,731 of 54,734
======================================  =================  =================

The ECO swapped 372 clkbuf_1 to buf_1, one to buf_2 and one to clkbuf_2,
15 clkinv_1 to inv_1, 23 dlygate4sd1_1 to dlygate4sd2_1 and one to
dlygate4sd3_1, and 14 mux2_1 to mux2_2. The idle power of the frozen design is
that of run 06 on the same layout. The ECO's was measured with
``signoff/xtc_eco_idle.toml --only power`` on the same layout in the
development build (commit ``5da3166``), not in the release clone.

The sign-off command's RTL check noted on both designs that 675 of 27,535
compare points rest on 20,000 random cycles. The ECO's clock miss stays
open, so the design is not signed off.
