Run 07: the clock tree under the kit update's capacitance
=========================================================

The frozen layout of run 06 was extracted again with the updated rules of
``flow/kit/update_kit.py`` (10% more capacitance on met1 to met4, everything
else unchanged), the way sign-off extracts it, and the clock check was run on
those parasitics. The insertion delay and the skew both leave the limits::

    check_clock: ss_100C_1v60: insertion delay 3.673 ns at u_cdc.answer_data[30]$_DFFE_PP0P_/CLK (limit 3.5)
    check_clock: ss_100C_1v60: skew 0.668 ns, earliest 3.005 ns at u_tb0.p1_read_issued$_DFF_PP0_/CLK (limit 0.7)
    check_clock: failed: ss_100C_1v60: insertion delay 3.673 ns over 3.5

The ECO can't rebuild the tree without moving cells, so seven changes of the
clock-tree stage were tried on the frozen netlist and placement. Each was
judged at the clock-tree stage, and those that looked better there were routed
and measured as above.

The latest path at ss (early derate, sign-off's parasitics) shows where the
time goes. Cell delays dominate, and one level above the leaves is overloaded::

    clkbuf_3_0_0_clk_core/Y  (clkinv_16)  fanout 3   0.301 pF  slew 0.299  0.264 ns
    clkbuf_4_4__f_clk_core/X (buf_16)     fanout 3   0.208 pF  slew 0.332  0.441 ns
    clkbuf_5_7_0_clk_core/X  (buf_12)     fanout 2   0.142 pF  slew 0.263  0.403 ns
    clkbuf_6_26__f_clk_core/X (clkbuf_16) fanout 9   0.380 pF  slew 0.578  0.646 ns
    clkbuf_leaf_229_clk_core/X (clkbuf_16) fanout 25 0.098 pF  slew 0.176  0.502 ns

The tree builder holds only the register pins to its slew aim. Eleven nets one
level above the leaves reach 0.35 to 0.58 ns of slew at ss.

=====  ===================================================  ===========================  ===============
try    change at the clock-tree stage                       at the tree stage (ss)       routed, base / raised
=====  ===================================================  ===========================  ===============
now    as run 06                                            3.346 ns, skew 0.537 ns      3.481 / 3.673 ns
a1     tree cells limited to clkbuf and clkinv 8 and 16     4.146 ns, depth 10 to 11     not routed
a2     double width and spacing above the leaves (69 nets)  as now                       see below
a3     the tree's double-spaced rule on every level         as now                       3.481 / 3.674 ns
a4     double spacing on every clock net, leaves included   as now                       3.500 / 3.695 ns
a5     each tree cell to 20% of its load limit              identical tree               not routed
a6     clock-path slew limit of 0.3 ns                      3.667 ns, depth 10 to 12     not routed
a7     split the 11 overloaded nets, a copy of the driver   3.409 ns, skew 0.664 ns      not routed
=====  ===================================================  ===========================  ===============

The insertion delays are derated late arrivals from the clock check at ss,
with the flow's estimate at the tree stage, which does not see routing rules.
The routed skews were 0.676 and 0.723 ns for a3 and 0.699 and 0.748 ns for a4.
a2 was measured with the flow's extraction only, 3.513 ns against 3.284 ns for
the tree of run 06 by the same extraction.

None of the attempts shortened the tree. Sharper inner edges (a1, a6) added
levels, and each level costs more than the sharper edge saves. The
non-default rules (a2 to a4) change the wire capacitance too little to matter
against the cell delays. Splitting the overloaded nets (a7) loaded the level
above them with the copies' long input wires, so the mean arrival rose by
80 ps. One lesson for judging trees: the flow's own extraction reads the
insertion delay about 0.2 ns lower than sign-off's. a3 looked 0.08 ns better
by the flow's extraction and was no better by sign-off's.

The tree of run 06 stays, and the raised-capacitance miss is open. A shorter
tree needs a trunk of its own from the south-west corner to the centre of the
sinks, with the builder run below it. That was not tried.
