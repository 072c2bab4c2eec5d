Run 20: the gated design
========================

This run built and signed off the design with the clock gates that run 19
budgeted: a gate on each of the sixteen SRAM ports, on each SRAM's read-data
registers, on the adaptation unit with its divider and the cross-lane sum, on
the input unit's baseline ring and on the packer. The figures come from the
development build of commit ``51b1d2c`` (``make gds``, ``make eco``,
``make signoff SIGNOFF_FLAGS=--record``, ``make clock-diagnosis``,
``make clock-budget``); run 21 repeats them from a fresh checkout.

Clock tree
----------

Each port gate stands at its SRAM pin as a leaf of the tree, in place of the
pin cell of release 1.2, under a pre-leaf buffer of its own. The read-data
registers hang on two leaves under one copy of the port's data gate. Before
the first build, the plan's balance was changed to give every cell its
fastest size first: it had only ever slowed cells, so the latest pin stayed
where the first sizes put it (plan 2.902 to 2.798 ns). The first gated tree
stage then read 3.344 ns of insertion delay and 0.669 ns of skew at ss, with
CM0's pins up to 0.029 ns behind their read-data registers. Each cause below
was found by reading the built tree against its plan:

=========================================================  ================================================  ==========================
cause                                                      fix                                               tree stage after, ns
=========================================================  ================================================  ==========================
repair before the tree had shrunk the data gates to        the plan's size is applied to the gate that       3.143 / 0.470, TB2's
sdlclkp_1, and the plan kept the original gate's size      keeps its name                                    pin 0.100 late
leaves with one or two pins clock their registers early    such leaves may become delay buffers              3.143 / 0.422
the pin's pre-leaf buffer stood at the pin, under another  it stands at its read-data leaves' centre, and    3.084 / 0.435, every pin
upper branch than its registers; the port gates had been   the port gates take sdlclkp_4 again               ahead
shrunk too
gate copies over a single leaf are faster than those over  gate copies aim at 0.025 pF, so that most drive    3.079 / 0.414
two                                                        one leaf alike
upper branches differ in length                            an early branch takes a weaker inverter at its    3.054 / 0.389
                                                           head (11 of 32 at the third level)
=========================================================  ================================================  ==========================

Grouping two or three leaves under one copy, pairing leaves and more parts at
the upper levels were also planned, and each left a later latest pin or a
wider spread in the plan, so none was built. The frozen layout's tree stage
then read 3.019 ns and 0.359 ns (``build/layout/reports/cts_clock.rpt``),
within the 3.1 ns and 0.39 ns that routing waits for.

The rise from the tree stage to the routed layout, measured as in release 1.2
on the routed tree under both sets of rules:

===================================  ====================  ====================
clk_core at ss                       insertion delay, ns   skew, ns
===================================  ====================  ====================
tree stage, flow estimate            3.019                 0.359
routed, kit rules (own clock check)  3.020                 0.432 (+0.073)
routed, updated rules                3.148                 0.466 (+0.107)
ECO, updated kit (own clock check)   3.160                 0.475
===================================  ====================  ====================

Release 1.2's rise was 0.159 ns and 0.188 ns. The budget tables of the tree
stage and the routed tree, level by level, are in
``runs/20_clock_budget_tables.rst`` (written by ``make clock-budget``). At
every corner each SRAM clock pin is ahead of its read-data registers, by
0.079 ns at least at ss (CM0 port 0) and 0.046 ns at tt.

Sign-off
--------

::

    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS xtc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    equivalence: EQUIVALENT, 667 of 667 compare points (102 outputs, 472 macro pins, 93 clock gate pins), 9041 and 9318 registers
    xtc_idle:     PASS goals 4 of 4, power_mw=41.377
    xtc_eco_idle: PASS goals 4 of 4, power_mw=41.638

The idle configurations first ran with ``--only power,goals``, and their goals
check failed because the limits' other goals (cycles per event, events per
second, die area) had no figure in such a run. They now also run the design,
bench, size, placement and slack checks that measure those figures.

=======================================  ==================  ==================
figure                                   frozen              ECO
=======================================  ==================  ==================
setup slack at ss                        +0.903 ns           +0.863 ns
hold slack at ff                         +0.094 ns           +0.146 ns
insertion delay / skew at ss             3.020 / 0.432 ns    3.160 / 0.475 ns
clock-pin slew at tt (sign-off)          132.0 ps            135.5 ps
IR drop                                  0.53%               0.53%
workload power                           105.93 mW           106.94 mW
idle power                               41.38 mW            41.64 mW
=======================================  ==================  ==================

The ECO swapped 673 cells (631 clkbuf_1 to buf_1, 10 to buf_2, 22 clkinv_1
to inv_1, two dlygate4sd1_1 to dlygate4sd2_1 and one to dlygate4sd3_1, 7
mux2_1 to mux2_2), resized 3, added 96 buffers in repair and moved none;
55,596 of 55,596 logic and clock cells and every SRAM stayed in place.

Power against the budget
------------------------

By the breakdown of run 19 (``scripts/power_breakdown.py``), frozen design:

==========================================  =============  =============  =============  =============
part, mW                                    idle, 1.2      idle, 1.3      workload, 1.2  workload, 1.3
==========================================  =============  =============  =============  =============
SRAM adder                                  32.00          32.00          32.00          32.00
SRAM clock pins                             36.60          0.14           36.81          15.64
registers                                   22.13          3.30           36.67          28.60
clock tree cells                            13.79          5.21           18.90          15.16
clock gates and copies                      0.17           0.69           0.85           1.89
logic                                       0.03           0.03           12.04          12.64
total                                       104.72         41.38          137.37         105.93
==========================================  =============  =============  =============  =============

The idle figure came within 1.1 mW of the 40.3 mW budgeted and the workload
within 0.4 mW of 105.6 mW. In the workload the SRAM ports saved 21.2 mW
against 21.1 mW budgeted and the adaptation unit's registers 2.1 mW, and the
gates and their 308 copies cost 1.0 mW more than release 1.2's 75.

Not done
--------

The mutants check leaves one new survivor, a lost reset of ``take_low`` in
the adaptation unit. The register loads the port's answer flag, which is low
in reset, on every edge, and the adaptation gate is open through a core reset,
whose synchronizer holds it for at least two edges, so no input sequence can
show it; no extra test was written. The global route still prints overflow
in its intermediate rounds (9 edges in the last one) and none in its final
table.
