Run 08: the ECO onto the updated kit
====================================

Commit ``55f6aab``, ``make eco`` on the frozen layout of run 06, then the
whole sign-off run of ``signoff/xtc_eco.toml`` and the own checks on the ECO's
netlist with the updated Liberty and the raised rules.

The kit script wrote the three corners' Liberty without the five withdrawn
cells (423 cells left) and the max, nominal and min extraction rules with every
capacitance term of met1 to met4 raised by 10%. Extracted with them, the frozen
layout's wire capacitance rose by exactly 10.0% at ss and at ff.

The ECO swapped the withdrawn cells in place, repaired timing on the raised
capacitance with every unchanged cell locked, and routed only the nets that it
touched::

    swap: mux2_1         to mux2_2            14
    swap: clkinv_1       to inv_1             15
    swap: clkbuf_1       to buf_1            373
    swap: clkbuf_1       to clkbuf_2           1
    swap: dlygate4sd1_1  to dlygate4sd2_1     24
    swap: 0 cells added, 0 removed, 427 resized, 0 moved, 867 nets to route anew
    repair: 48 cells added, 0 removed, 15 resized, 3 moved, 124 nets to route anew
    route: 0 violations left

The design has no ``mux4_1``. The one ``clkbuf_1`` of the clock tree
(``clkbuf_4_1_0_clk_core``, at its fifth level) became ``clkbuf_2``, which is
wider and was legalized with every other cell locked. Hold repair added 44
``buf_1``, 3 ``buf_2`` and one ``clkbuf_2``. The own check compares the
final layout with the frozen one::

    check_eco: resized 13, added 48, removed 0, moved 3
    check_eco: 54731 of 54734 logic and clock cells in place, 99.99%
    check_eco: withdrawn instances in the netlist: 0
    check_eco: withdrawn instances in the DEF: 0
    check_eco: withdrawn cell names in the GDS: 0

The count of cells in place covers logic and clock cells. Taps, decap and fill
are left out, because the ECO removes and inserts fill and leaves taps and decap
where they are. All eight SRAMs kept their place and orientation.

The first whole run passed every check but ``record``, which had no ECO rows to
compare with::

    SIGNOFF FAIL xtc_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A second whole run with ``--record`` wrote the ECO's rows of
``runs/signoff.csv`` and passed::

    PASS  frozen       5 of 5 items passed
    SIGNOFF PASS xtc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off command's own count of the change is 48 cells added, none
removed, 440 resized (the swaps included), 3 moved and 1,088 nets rerouted.

The own checks passed but one. The clock tree is the frozen one, and the raised
capacitance takes its insertion delay over the limit::

    check_clock: ss_100C_1v60: insertion delay 3.673 ns at u_cdc.answer_data[30]$_DFFE_PP0P_/CLK (limit 3.5)
    check_clock: ss_100C_1v60: skew 0.691 ns, earliest 2.982 ns at u_tb3.u_macro/clk1 (limit 0.7)
    check_clock: FAIL (1 failed)

Every sink later than 3.45 ns hangs below one of three nets one level above
the leaves (``clknet_6_25``, ``_6_16`` and ``_6_26``), which reach 0.47 to
0.58 ns of slew at ss. One ECO step split the eight such nets over 0.4 ns of
slew, each with a copy of its driver beside the far half of its loads, and
gave their parents the strongest cell. It made the tree worse (3.782 ns and
0.969 ns of skew with the raised capacitance), because the copies' input wires
slowed the level above for every branch, and it was taken out again.

==========================================  ===============  ===============
figure                                      frozen (run 06)  ECO
==========================================  ===============  ===============
setup slack at ss (sign-off)                +1.096 ns        +1.034 ns
hold slack at ff (sign-off)                 +0.099 ns        +0.150 ns
setup slack at ss (flow, before repair)                      +0.847 ns
hold slack at ff (flow, before repair)                       +0.108 ns
insertion delay at ss (clock check)         3.481 ns         3.673 ns
skew at ss (clock check)                    0.625 ns         0.691 ns
IR drop                                     0.76%            0.77%
power on the workload                       136.3 mW         137.4 mW
utilization at the end                      46.41%           46.41%
==========================================  ===============  ===============
