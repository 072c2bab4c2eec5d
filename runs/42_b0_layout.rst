Run 42: revision B0 laid out in arrangement (a)
===============================================

Revision B0 was taken from its synthesis netlist to GDS in arrangement (a) of
run 40 (``make b0-gds``, 8 layout threads), on the updated kit in every stage,
and signed off. The first layouts stopped or failed at six places, and each
fix below went into the next run. Setup is at ss and hold at ff, from the
flow's own reports up to routing and from the routed extraction after that.

Global route overflow at the coefficient column
-----------------------------------------------

The first global route ended with 1,951 gcell edges short (7% of the die over
100%, 201% at the east end of the gap between CM0 and CM1). The coefficient
column is 1,466 um tall with its halos in a 1,583 um core, so every wire
between the lanes and the east strip crossed the 62 um gap between the two
macros. The adaptation unit, which had no region, spread over the centre,
both outer channels and the east strip (1,432, 429 and 706 of its 2,575
registers), and its wires to the lanes crossed the bank rows through the
gaps between the banks. The macros now stand 144.9 um apart, the
deconvolution stage has a region west of the column between the lane bands,
and the adaptation unit one east of it along port 0. Only the sample stream
and the adaptation sums then cross the column. The next global route had no
overflow in its final table, 4 and 6 edges in its first rounds.

Clock cells at the two ends of a gap
------------------------------------

TB4's write-port clock pin lies on its west edge, in the blocked gap between
TB3 and TB4. Its gate was put at the pin and its pre-leaf buffer on the
macro, and legalization took the gate to the north end of the gap and the
buffer to the south end, 420 um apart. That pin came 3.755 ns late (0.864 ns
of skew). The tree stage now takes any clock cell that the plan or an SRAM
pin puts on a macro, its halo or a blocked gap to the nearest free place
before legalization: 3.460 ns and 0.573 ns.

Reset paths
-----------

The release of the core reset, from its synchronizer beside the pin at the
south-west corner, reached CM1's port 0 registers in the north-east corner
with +0.198 ns at global route, under the plan's 0.3 ns. With the
synchronizer at the core's middle, the pin's own path, which the port budget
leaves half a period, missed by 0.276 ns. The synchronizer now stands at the
east end of the input region on the channel's centre line, about 1.6 mm from
the pin.

Hold repair put a 0.93 ns delay cell at the root of ``hresetn`` for the
removal checks of the slave's registers, and the fabric reset
synchronizer's first stage, whose path is false for hold, sat behind it:
+0.003 ns on the crossing's 12 ns bound in one run. Each reset
synchronizer's first stage now has a buffer of its own, kept from repair, fed
from ahead of the hold cells and the port's input buffer.

Taps at the ends of the control gaps
------------------------------------

A partial sign-off run of the first complete layout failed placement: 17
cells at the ends of the gaps between the banks lay on wells without a tap.
The floorplan had removed the taps inside each gap, and with them the tap of
the row that shares its well with the first row beyond the gap. The floorplan
now takes the rows out of each gap, widened to whole rows, before tapping.
Early sign-off's tap rule and the full run's placement check pass.

A branch across the coefficient column
--------------------------------------

The routed tree of the next layout read 3.799 ns of insertion and 0.908 ns
of skew at ss. The latest pins were CM1's port 0 read-data registers, east of
the column: their upper-level part held sinks on both sides of the column,
so its driver stood west of it and the branch crossed the gap twice. The
plan now splits a part at the column before it splits by medians (a wall in
B0's tree settings): 3.399 ns and 0.535 ns at the tree stage, 3.392 ns and
0.543 ns routed.

Clock-pin slew
--------------

Sign-off then failed clock-pin slew at typical: 577 of 9,064 pins over
150 ps, the worst 337 ps. The balance of the measured tree had made 17 leaves
``clkbuf_4``, over up to 29 registers of the packer and the adaptation unit,
which read 0.44 to 0.54 ns of slew at ss. A leaf made slower now takes its
size back when its slew at ss passes 0.26 ns (the aim of A0's leaves), and a
last pass sizes up every leaf still over it.
Sign-off runs
-------------

The fixes above were made in this order, each tried on a full layout, and
each sign-off run of the later layouts (``make signoff-b0-run``) found one
fault more:

=====  ================================================  =================================================
run    layout                                            sign-off
=====  ================================================  =================================================
42a    reset synchronizer past the input region,         28 of 29 checks; clock-pin slew 336.99 ps
       column wall (3.392 ns, 0.543 ns routed)           (577 pins), setup +0.270 ns on hresetn's bound
42b    leaf slew bound 0.26 ns, delay cells ahead of     27 of 29 checks; one mcon spacing marker on a
       early leaves                                      spare ``xor2_2`` tie, in routing and DRC
42c    ``xor2_2`` B tied high, rows as walls of the      28 of 29 checks; clock-pin slew 150.13 ps
       pre-leaf groups (3.377 ns, 0.460 ns routed)       (27 pins of one cross-lane sum leaf)
42d    leaf slew bound 0.245 ns (3.324 ns, 0.447 ns      see the README's B0 column
       routed)
=====  ================================================  =================================================

Run 42c passed every other check: setup +0.137 ns at ss (the core reset's
release to the slave's copies in the north channel), hold +0.102 ns at ff,
DRC and LVS clean, 107.6 mW on the workload. The spare check's first run on
42b counted 101 of 2,102 tied inputs without access, 82 of them ``xor2_2``'s B
pin, which the count had measured wrongly (see the verification notes); with
the count mended, B0 reads 0.

Run 42d gave SIGNOFF PASS at ``xtc_b0`` (29 checks, recorded with
``--record``):

==============================================  ================
figure                                          run 42d
==============================================  ================
setup at ss, hold at ff                         +0.565, +0.102 ns
clock insertion, skew at ss, every clk_core     3.324, 0.447 ns
sink with the SRAM pins (own check)
clock-pin slew at typical                       141.4 ps
SRAM clock pins ahead of their registers        +0.033 ns at least
workload power at tt                            107.49 mW
idle power at tt (``make signoff-b0-idle``)     43.16 mW
static IR drop                                  0.57% (10.2 mV)
utilization, floorplan and end (own check)      60.01%, 62.57%
spare inputs without access                     0 of 2,102
spare flip-flops' clock branches                0.89 mW (106 cells)
wire length                                     3.35 m
==============================================  ================

Every own check of ``make signoff``'s B0 steps passed on it: equivalence of
the final netlist, scan shift and capture, the four-state reset check,
``REVISION`` 0xB0 with its planted swaps, clock, utilization, spares,
withdrawn cells, feed points and the floorplan check; ``make views-b0`` wrote
and checked B0's views.

Every shared layout script changed for B0, and A0's stages, the ECO and A1
ran again in the development build at commit ``e28daf4``. ``make
release-sums`` then found A0's and A1's synthesis netlists and the final DEFs
of A0, the ECO and A1 equal to release 1.5's sha256 (five files OK).

Not run on B0: a release run from a fresh clone, and the build of B0 first in
a second clone. The SRAM figures rest on the typical SRAM model and are
estimates.
