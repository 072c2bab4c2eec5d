Run 03: clock tree with the SRAM clock pins on their read registers' leaves
===========================================================================

Commit ``ab1b1cf``, ``make cts``, 8 threads.

The stock tree already followed the plan's trunk: the root stood beside the
south-west pin, and the centre of the lane channel was reached at 1.06 ns.
Below it the tree was binary, so the leaf slew aim set the depth and with it
the insertion delay. The SRAM clock pins were balanced as ordinary sinks and
arrived up to 25 ps after their read-data registers, which takes time from the
half cycle after the falling edge.

======================================  ==============  ======  ==========
tree (ss, estimated wires)              insertion (ns)  skew    leaf slew
======================================  ==============  ======  ==========
stock                                   3.41 to 3.51    0.10    163 ps
max slew 0.3 ns                         2.90 to 3.05            303 ps
buffers only                            4.26 to 4.36
buffer distance 400 um                  4.39 to 4.63
slew 0.35 ns inner, 0.26 ns leaves      2.97 to 3.21            208 ps
slew 0.35 ns inner, 0.24 ns leaves      2.99 to 3.09    0.09    192 ps
======================================  ==============  ======  ==========

The last row was kept. The clock-pin slew limit of 150 ps at the typical
corner bound the leaf aim, and 0.26 ns left 64 to 139 pins over it in the
layout sign-off runs.

Each SRAM port now has a cell at its clock pin and two leaves for its 32 read
registers, all three on the same net one level above the leaves. The pin and
its registers are at the same depth, and the driver of that net is upsized
within its kind. A copy beside the leaf, with 360 um of wire to the pin, left
the pin 20 ps late, and a weak parent left the registers 0.59 ns late. One fault
of the script was found on the way: the upsizing swapped the parent for the
leaf's own master, which could turn an inverter into a buffer.

Routed and extracted, over all 8,842 clk_core sinks with the SRAM pins:

==========================  ============  ============
figure                      ss            ff
==========================  ============  ============
insertion                   3.249 ns      1.225 ns
skew                        0.487 ns      0.182 ns
SRAM pin before registers   44 to 80 ps   22 to 36 ps
==========================  ============  ============

The limits (3.5 ns and 0.7 ns) are met. The plan's aims of 3.0 ns and 0.4 ns
are missed at ss.
