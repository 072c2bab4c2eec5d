Run 16: a core clock tree built by level to a budget
====================================================

Runs 11 and 12 left the ECO's clock check at 3.673 ns of insertion delay at
ss under the updated rules, over its 3.5 ns limit: the builder's tree had 8 to
10 cells from the pin to a register, mostly buffers at 0.45 ns each, and the
lanes' clock gate, which drives 2,856 of the 8,842 pins, sat four cells down
with a domain of its own below it. This run wrote a budget for a tree of
fewer, cheaper levels first, built that tree on the placement of release 1.0,
judged it level by level at the clock tree stage and after routing, and made
it the flow's tree (``flow/clock_levels.tcl``, ``flow/clock_plan.py``). The
RTL stays frozen at ``2565451``; placement up to the tree is that of release
1.0 (``5_stitch.odb`` byte for byte).

The structure
-------------

The builder still clusters the registers into leaves: 394 clkbuf_16 cells at
up to 31 clock pins (22 on the mean), the leaves that kept release 1.0 at
137 ps of clock-pin slew at typical. The SRAM ports keep their own pin cell
and read-data leaves. Everything above the leaves, the clock gates' own trees
included, is taken out and planned again from the placed leaves:

=========  ==================================================================
level      what stands there
=========  ==================================================================
trunk      3 clkinv_16, evenly spaced on a way from the clk_core pin round
           TB0 to the centre of the tree (798 um a wire)
upper 1    2 clkinv_16 at the centre, one for each half
upper 2    8 clkinv_16, at the centre of each half, one for each quarter of it
upper 3    32 clkinv_16, at the centre of each quarter, one for each quarter
           of that, driving its 4 or 5 pre-leaf cells
pre-leaf   over a few leaves of one domain: 46 buffers of the main clock,
           10 buffers of the SRAM ports' leaves, and 75 copies of the clock
           gates (67 of the lanes' gate, 8 of the deconvolution stage's) at
           the centre of their leaves, each on the gate's enable and test
           enable
leaf       the builder's leaves
=========  ==================================================================

Every register is six inversions and eight cells from the pin, gated or not.
The groups at each upper level are split at the medians of the pre-leaf
cells' places, so each node drives its parts through an inverter of its own
at the branch point and no cell drives two long branches. A pre-leaf group is
halved until its load is within 0.17 pF for a buffer and 0.04 pF for a gate
copy, since the gate costs about 0.45 ns into 0.03 pF where the buffer costs
that into 0.15 pF. Last, each pre-leaf cell and leaf takes the size of its
family that brings its clock pins nearest the plan's latest pin without
passing it, the leaves only within 130 ps of slew at typical: 137 sizes
changed (clkbuf_2 to 16 and clkdlybuf4s on the pre-leaf buffers, sdlclkp_2
or 4 on the copies, clkbuf_4 to 16 on the leaves).

The budget
----------

``make clock-budget`` plans the tree again from the ends that the tree stage
dumped and times every cell of the plan with the Liberty's tables at ss, its
load being its loads' pin capacitance and the wire's. The wire is the
rectilinear spanning tree of the driver and its loads at 0.16 fF a um and
0.157 ohm a um, the capacitance per um that sign-off's extraction gave
release 1.0's long trunk nets under the kit's rules (0.175 fF under the
updated rules), on the clock layers met3 and met4. The port's arrival at the
first inverter, 0.15 ns, is what the first build read. The tables are in
``16_clock_budget_tables.rst`` (generated); their totals:

=====================================  ===========  ==================  =================================
budget                                 latest pin   spread of the pins  largest leaf slew at typical
=====================================  ===========  ==================  =================================
kit's Liberty and rules                2.736 ns     0.287 ns            138 ps
updated Liberty and rules              2.848 ns     0.318 ns            142 ps
aim                                    3.2 / 3.4    0.55 / 0.7          150 ps (sign-off's limit)
=====================================  ===========  ==================  =================================

The budget reached 3.1 ns on both, so the tree was built. Its latest path
runs through the trunk (0.88 ns to the centre), three inverter levels at 0.29
to 0.34 ns, a pre-leaf clkbuf_16 at 0.44 ns and a leaf at 0.42 ns.

Built at the clock tree stage
-----------------------------

Judged by the flow's own estimate before timing repair (``cts_clock.rpt``),
with tree tables by ``scripts/clock_tree_levels.tcl`` at the same estimate,
on the placement of release 1.0:

===================================================  ==================  =============
build                                                insertion / skew    built - budget
===================================================  ==================  =============
release 1.0's tree, for comparison                   3.346 / 0.537 ns
first build, no sizing, straight trunk               2.993 / 0.477 ns
correction 1: pre-leaf cells and leaves sized        3.024 / 0.374 ns
correction 2: trunk cells on a way round TB0         3.004 / 0.374 ns    +0.265 ns
===================================================  ==================  =============

The first build overran its budget by more than 20 ps at three levels: the
first trunk inverter by 51 ps, because the legalizer moved the second, which
the plan had put inside TB0, 190 um north and lengthened its wire, and the
pre-leaf and leaf levels by 48 and 51 ps at their slowest cell, while light
groups ran early and spread the pins over 0.477 ns. Correction 1 sized the
pre-leaf cells and leaves by the plan's timing (the spread fell to 0.374 ns);
correction 2 placed the trunk's inverters on a shortest way round the SRAMs
(its first inverter then came 41 ps over, of which the port's arrival is
0.01 ns and the rest the estimate's heavier wire). No third correction was
made. The remaining excess over the budget sits on every wire: the tree
stage's estimate prices clock wires on met3 and met4 at 0.15 to 0.21 fF a um,
against the budget's 0.16. At 3.004 ns and 0.374 ns the tree met the bar for
routing (3.1 ns, 0.5 ns). After repair the stage read setup +1.059 ns at ss
and hold +0.106 ns at ff.

Routed
------

The layout was routed to the end of the flow (commit ``1d76c31`` and again at
``3af2194``, the same ``final.def``), extracted in OpenROAD as sign-off
extracts it, and timed at ss by ``make clock-diagnosis``; the flow's routed
timing stage now times the same SPEF (run 15) and gives the same figures.
Level by level against the budget, in ``16_clock_budget_tables.rst``:

==============================  ====================  ====================  ========================
figure                          release 1.0 (run 11)  this tree, kit rules  this tree, updated rules
==============================  ====================  ====================  ========================
insertion delay at ss           3.481 ns              3.061 ns              3.188 ns
skew at ss (all clk_core pins)  0.625 ns              0.533 ns              0.562 ns
latest pin                      centre channel, east  u_deconv.valid_3      u_deconv.valid_3
==============================  ====================  ====================  ========================

The trunk and the first upper level came within 20 ps of their budget once
routed. The bottom three levels ran over at their slowest cell: upper level 3
by 54 ps (one net of 0.282 pF against 0.208 planned), the pre-leaf level by
54 ps and the leaves by 26 ps, where routed nets are longer than the spanning
tree that the budget takes. Together they put the latest pin 0.31 ns over the
budget's 2.736 ns under the kit's rules and 0.32 ns over 2.848 ns under the
updated ones, still within the aims of 3.2 and 3.4 ns.

The flow's routed timing of the frozen layout reads setup +0.952 ns at ss and
hold +0.129 ns at ff. Each SRAM clock pin is ahead of its read-data registers
at both corners of the flow, by 0.043 to 0.077 ns at ss and 0.021 to
0.036 ns at ff. Leaf slew at typical is estimated at 142 ps at most from the
routed loads (sign-off's ``clocks`` check measures it).

The ECO on this layout
----------------------

``make eco`` rebuilt the ECO on the new frozen database with its rules
unchanged: 595 cells swapped (545 clkbuf_1 to buf_1, 1 to buf_2, 33 clkinv_1 to
inv_1, 8 dlygate4sd1_1 to dlygate4sd2_1, 8 mux2_1 to mux2_2), 2 resized and
15 hold buffers added, none moved; all 54,567 logic and clock cells and every
SRAM in place, and no withdrawn cell in netlist, DEF or GDS (``make
check-eco``). Its routed timing, on SPEF extracted as sign-off extracts, reads
insertion 3.189 ns and skew 0.562 ns at ss, setup +0.832 ns at ss and hold
+0.151 ns at ff. The tree itself was not touched by the ECO: none of its cells
is withdrawn.

Equivalence
-----------

With the copies in, the equivalence checker left the copies without a
partner and the proofs of the final netlists undecided, both with registers
free to differ and with clock gates read as enables. Pairing the registers
one to one and letting a register take its clock from a copy of a clock gate
proved the placed, final and ECO netlists equal to the RTL (580 of 580
points; 9,062 registers and latches against 8,989, the difference being the
73 copies). The verification notes say what that setting assumes.

What was not done
-----------------

* The budget's wire model is a spanning tree at one capacitance per um; the
  routed bottom levels show that it is 25 to 55 ps short there. It was not
  calibrated on this tree, since the tree met its aims.
* The gate copies' enable nets were repaired by the flow like any signal
  (their clock-gating checks are timed); they were not planned as a tree of
  their own.
* Whole sign-off of this layout is in the release record (run 17).
