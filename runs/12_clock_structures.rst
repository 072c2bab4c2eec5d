Run 12: four structures for the core clock tree
===============================================

Run 11 found that the tree's 8 to 10 cells between the port and a register set
most of its insertion delay, at 0.45 ns or more a level, with a quarter in the
trunk to the centre and an eighth in one overloaded level. Four structures
were built on the placement of release 1.0 and judged twice: at the clock-tree
stage by the flow's own estimate (``cts_clock.rpt``, before timing repair),
and routed, extracted in OpenROAD as sign-off extracts (run 10) with the kit's
and the updated rules, by the tables of ``make clock-diagnosis``. Every build
had a folder of its own and 6 layout threads. At commit ``5da3166``
(release 1.1), ``CLOCK_STRUCTURE`` in ``flow/config.tcl`` selects each one
again; the scripts named below were taken out of the flow after release 1.1,
when the tree of run 16 replaced them.

A. Own upper tree (``upper``, ``flow/clock_upper.tcl``)
    The builder's leaves stay and everything above them is rebuilt: a trunk of
    strong inverters from the port to the centre of the leaves, then splits at
    the median of the leaves' places, in quarters where a node stays within
    0.3 pF and in halves otherwise, one strong inverter a node. Each clock gate
    gets a domain of its own behind an inverter and takes the clock from the
    main node whose level leaves as many levels below it. Leaves turn into
    inverters where the count of inversions asks for it.
B. Own trunk to four taps (``trunk``, ``flow/clock_trunk.tcl``)
    A trunk of strong inverters from the port to the centre of the sinks,
    split twice at the median to four tap points, with the clock gates on the
    trunk's end. The builder then builds below each tap and each clock gate
    only (``-clk_nets``). This build kept the leaf slew aim of 0.26 ns.
C. Full leaves (``leaves``)
    The builder's leaves are filled to a slew aim of 0.45 ns at ss in place
    of 0.26 ns. It then aims at 0.36 ns, fills a leaf with up to 64 pins, and
    needs 206 leaves where it had 388, and 6 to 8 cells where it had 8 to 10.
D. Inverting leaf pairs (``inverted``, ``flow/clock_leaves.tcl``)
    On the tree of C, each buffer that drives only buffer leaves turns into a
    strong inverter and its leaves into inverters of half that strength, and
    the other cells above the leaves become the strongest of their kind.

=====================  ====================  =====================  =====================  ===============
structure              tree stage, ss        routed, kit rules      routed, updated rules  setup, hold
                       insertion / skew      insertion / skew       insertion / skew       (flow, routed)
=====================  ====================  =====================  =====================  ===============
release 1.0            3.346 / 0.537 ns      3.481 / 0.625 ns       3.673 / 0.668 ns       +0.900, +0.111
A, own upper tree      4.033 / 1.135 ns      3.937 / 1.059 ns       4.170 / 1.148 ns       not read
B, own trunk, taps     4.606 / 2.126 ns      not routed             not routed
C, full leaves         3.284 / 0.489 ns      3.190 / 0.514 ns       3.361 / 0.545 ns       +0.699, +0.127
D, inverting pairs     3.184 / 1.042 ns      3.220 / 1.246 ns       3.354 / 1.293 ns       not read
=====================  ====================  =====================  =====================  ===============

A lost on every level. Its trunk reached the first branch 0.4 ns later than
the builder's, because its last inverter drove both long halves of the first
split, and the lanes' clock gate, which drives 2,856 of the 8,842 pins, ended
up behind the gate, an inverter, four levels of its own and its leaves, so
the spread reached 1.06 ns routed. B shows that the builder does not balance
the trees that it builds under ``-clk_nets``. Its own report gave one tap's
tree a spread of 1.0 ns, and the lanes' domain still waited behind its gate. Its routing run was stopped by the
machine's memory limit during timing repair, and with 2.1 ns of skew at the
tree stage it was not run again. D shortened the insertion by 0.1 ns at the
tree stage but not once routed, and the paired leaves became up to 0.65 ns
earlier than the rest, so its skew doubled.

C met every clock figure that the kit update needs. Fewer, fuller leaves take
up to two levels off the paths. The latest pin was ``u_xsum.pair_sum[174]`` at
3.190 ns and the earliest 2.677 ns, and under the updated rules the same
layout measured 3.361 ns and 0.545 ns. Setup at ss after routing fell from
+0.900 to +0.699 ns by the flow's extraction. The ECO built on C's layout
(``make eco`` in the same folder) measured 3.361 ns and 0.546 ns under the
updated rules, and its cell check passed (448 clkbuf_1, 24 clkinv_1,
9 dlygate4sd1_1 and 8 mux2_1 swapped, 185 hold buffers added, 1 cell resized
and 1 moved, 100.00% in place).

C then failed sign-off. The whole sign-off run of its layout (commit
``113abee``, ``signoff run signoff/xtc.toml --record``) passed 28 checks and
failed ``clocks``::

    FAIL  clocks       14 of 16 items passed, 354 s
            fail slew/func/tt_025C_1v80: 228.6 ps (at most 150), u_adapt.sums[3][21]$_DFFE_PP0P_/CLK; 8388 of 8987 pins over
    SIGNOFF FAIL xtc (not signed off): 28 passed; failed: clocks

Sign-off holds every register clock pin to 150 ps of slew at typical. The
slew aim of 0.45 ns at ss became 0.33 ns at the tree stage and 0.229 ns at
typical once routed. The tree of release 1.0 reaches 0.208 ns at the tree
stage and 0.137 ns at typical, 13 ps inside the limit, so the leaves cannot be
filled further. With inverting leaves, which give sharper edges, the builder
needed 10 to 12 cells (3.688 ns at the tree stage with the aim of 0.26 ns).
An aim of 0.28 ns gave 3.318 ns and 0.482 ns at the tree stage, 28 ps shorter
than release 1.0, and D on the tree of release 1.0 gave 3.292 ns and 0.640 ns.
Neither promised the 0.2 ns that the updated rules need, and neither was
routed.

No structure met both the clock-pin slew and the insertion delay under the
updated rules, so the tree of release 1.0 stays (``builder``, aim 0.26 ns),
and the ECO's clock check stays open at 3.673 ns.

A pin move, the third kind of change that the diagnosis allowed, is in run 13.
It gave a shorter tree (2.999 and 3.140 ns) with a skew of 0.738 and 0.783 ns
and lower hold margins, and was not adopted. The latest pins of release 1.0 were
not the ones farthest from the clock pin, and their registers are not beside
the AHB-Lite pins (run 11), so moving those registers by the floorplan was not
tried.

Settings of the builder were also judged at the tree stage alone, on the
placement of release 1.0 with the old leaf aim of 0.26 ns unless given:

==============================================================  ==================
setting                                                         insertion / skew
==============================================================  ==================
``-max_skew 0.3``                                               4.296 / 0.302 ns
``-no_timing -max_skew 0.25``                                   3.772 / 0.362 ns
``-sink_clustering_size 40 -sink_clustering_max_diameter 200``  3.399 / 0.340 ns
``-clone_clock_gates``                                          3.394 / 0.496 ns
inverters only (``-buf_list`` of clkinv and inv)                3.731 / 0.535 ns
inverters only, leaf aim 0.45 ns                                3.363 / 0.525 ns
C, then the cells above the leaves at their strongest           3.208 / 0.841 ns
D, then the layout tool's ``repair_clock_tree``                 3.160 / 0.984 ns
==============================================================  ==================

The plan's aims of 3.0 ns and 0.4 ns stay missed at ss (3.481 ns and
0.625 ns on the frozen design). The settings above were judged before the
clock-pin slew limit was known to bind, so every row after C's with a leaf
aim of 0.45 ns would fail it too.
