Run 13: overflow in the channel between TB5 and the coefficient column
======================================================================

The global route of run 06 (``7_cts`` of the frozen layout, flow of
``adc3e47``) was run again on a copy with 4 threads, and its overflow and
slack lines matched the original. Both routes of ``global_route.tcl`` stalled on the
tracks and finished only after the router started again with met3 and met4
off their tracks. The second route, after repair, left 10 overflowing gcell
edges in its last reported round and none at the end. Detailed routing of run
06 ended clean, so the overflow has cost nothing so far, but the global route
only closed with the off-track restart.

Where and why
-------------

The overflowing edges were written round by round with the nets that cross
them. All 10 carry vertical wires (met2 and met4) and lie in two gcell columns
at x = 2,228.7 to 2,242.5 um, y = 1,600.8 to 1,649.1 um. That is the mouth of
the 60 um channel between TB5 (east edge at x = 2,200.2 um, south edge at
y = 1,606.0 um) and CM1 (west edge at x = 2,260.4 um), where it opens into the
centre channel. The columns sit on the 20 um strip between the two halos.
Each edge had a capacity of 18 or 19 tracks and was one track short.

The channel carried 184 nets across its mouth, against 9 in the channel
between TB4 and TB5. They fall into these groups:

===========================================================  ====
nets across the mouth of the TB5 to CM1 channel              nets
===========================================================  ====
AHB-Lite pins, the slave, the fabric side of the crossings,  101
fabric reset
lane results of lanes 6 to 11 on their way round the          71
coefficient column to the deconvolution stage
sequencer addresses to ``addr1`` of TB5 and CM1               17
clocks (two ``clk_core`` tree nets, two ``hclk`` nets)         4
``scan_en``                                                    2
===========================================================  ====

The 93 AHB-Lite pins were free along the middle half of the north edge, and
the pin placer packed them into x = 2,146 to 2,231 um at its east end, right
above this channel. The slave and the fabric side of the crossings then
settled in the centre channel at its mouth, and the host bus came down the
same channel that takes the lane results round the north end of the
coefficient column. CM1's ``addr1`` and ``clk1`` pins and TB5's ``csb1`` also
face the channel.

The overflow does not come from the clock tree. None of the 53 nets on the
last 10 edges is a clock net, only 4 of the 184 nets in the channel are, and
the placed design routed before the tree (``5_stitch``) overflowed the same
mouth (14 edges in its last reported round).

Fix
---

Two changes were tried, each rebuilt on a copy up to global route.

* A hard placement blockage over the channels between TB5 and CM1 and between
  TB2 and CM0, taps included. The cells left the channels but the wires did
  not. The overflow grew to over 900 edges in the early rounds and setup
  failed after repair. It was not kept.
* The AHB-Lite pins in a 200 um stretch of the north edge centred over the
  channel between TB4 and TB5, set by a ``host_pin_span`` entry in
  ``flow/config.tcl`` on a trial branch (commit ``2fd99c7``). The
  pins then stood at x = 1,497 to 1,582 um and the host bus came down that
  channel. This trial was taken to the end of the flow, and then again with
  the clock tree of run 12 (below). It was not adopted, and neither the
  setting nor its branch was kept in this repository: commit ``2fd99c7`` is
  not reachable from its history, and this record is what remains of it.

With the pins moved, the TB5 to CM1 channel carried 71 nets and the TB4 to
TB5 channel 100. Both routes converged on the tracks in one round, and the
tightest area moved to the south-west corner of CM1, at the gap between the
coefficient macros, at 118% of what detailed routing can fill (120% before).

================================================  ===========  ===========  ============
figure at global route                            13a, run 06  13b, block   13c, pins
================================================  ===========  ===========  ============
first route, edges in its rounds on the tracks    148 to 4     up to 923    1 to 0
second route, edges in its rounds on the tracks   150 to 6     up to 1,018  2 to 0
second start off the tracks                       both routes  both routes  none
last reported edges, second route                 10           227          2
setup WNS before repair (ss)                      +0.009 ns    -1.055 ns    +0.210 ns
setup WNS after repair (ss)                       +1.000 ns    -0.590 ns    +0.523 ns
setup TNS after repair                            0            -0.590 ns    0
hold WNS after repair (ff)                        +0.115 ns    +0.100 ns    +0.125 ns
wire length, second route                         4,458,996    4,470,637    4,536,145
                                                  um           um           um
clock tree stage: insertion, skew (ss, estimate)  3.346,       3.305,       3.369,
                                                  0.537 ns     0.517 ns     0.420 ns
================================================  ===========  ===========  ============

The wire length of run 06 was measured with met3 and met4 off their tracks,
so it is not quite comparable with that of the moved pins.

Setup after repair was 0.48 ns lower than in run 06 but stayed above the
0.35 ns that repair aims at. The worst path then ran inside the lanes
(``u_lanes.tag6[13]`` to ``u_lanes.g_lane[5].u_lane.accumulator[27]``), where
run 06's ran from ``tout_ready`` to the packer.

Routed
------

The moved pins were then taken through detailed routing, the antenna check
and cure, the finish stage and the flow's routed timing with extracted wires.
Detailed routing ended with no violations, and the antenna check found 6 gate
pins over a limit after routing and none after the cure.

======================================  ===========  ===========
figure after routing (flow extraction)  run 06       13d, pins
======================================  ===========  ===========
router violations                       0            0
setup WNS, ss, functional mode          +0.900 ns    +0.315 ns
hold WNS, ff                            +0.111 ns    +0.131 ns
clock insertion at ss                   3.279 ns     3.203 ns
clock skew at ss                        0.557 ns     0.537 ns
======================================  ===========  ===========

The setup margin falls from +0.900 to +0.315 ns, just above the 0.3 ns that
the plan keeps at ss for the kit update's added capacitance. The worst path
lies inside lane 10 (``trace_stage[0]`` to ``alpha_i[13]``). Lanes 10 and 11
stand below TB5, beside the new mouth of the host bus. Whether the host logic
crowds them there, or the placement simply drew differently, was not
examined.

With structure C of run 12
--------------------------

The tree of run 12's structure C (leaves filled to a slew aim of 0.45 ns) was built
once on the released floorplan and once on the moved pins, both routed and
extracted as sign-off does. Its global route still prints overflowing edges in
the rounds of its second start (12, then 2 in the last reported round), and
its final congestion table shows none, as in run 06. Detailed routing ended
clean in both.

==================================================  ================  ================
figure                                              released pins     pins moved
==================================================  ================  ================
last reported edges, second route                   2                 1
setup WNS, ss (flow extraction)                     +0.699 ns         +0.531 ns
hold WNS, ff (flow extraction)                      +0.127 ns         +0.079 ns
clock insertion at ss, kit / updated rules          3.190 / 3.361 ns  2.999 / 3.140 ns
clock skew at ss, kit / updated rules               0.514 / 0.545 ns  0.738 / 0.783 ns
==================================================  ================  ================

With the pins moved, the tree drew differently. It came out 0.2 ns shorter,
but its skew rose over the 0.7 ns limit under both rules and hold at ff fell
below the 0.1 ns that repair aims at. The move also changes the frozen
design's pin order and costs setup margin, and structure C itself fails the
clock-pin slew limit (run 12). The released pins stay, and the
overflow stays as the diagnosis above explains it: the router's intermediate
rounds are one track short at the mouth of the TB5 to CM1 channel, its final
table shows no overflow, and detailed routing is clean.

Not run
-------

Sign-off was not run on the moved pins, nor the clock check or any other of
the project's checks beyond the floorplan check, which passed. The clock
figures above are the flow's own, which read about 0.2 ns lower than the
clock check (run 07). The moved-pin layouts had no sign-off run and no clock
check beyond the extraction of run 12's diagnosis.
