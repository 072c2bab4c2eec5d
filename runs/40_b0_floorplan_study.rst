Run 40: revision B0, arrangement (a) against the columns form
==============================================================

Revision B0 was laid out in two arrangements at 60% starting utilization and
taken through global route, so that the architecture's floorplan comparison
can be made on measured figures. Arrangement (a) is A0's rows with a lower
centre channel (``flow/config_b0.tcl``). The columns form (b') turns all eight
macros and stands them in four columns of two (``flow/config_b0_columns.tcl``,
``macro_arrangement columns``). Arrangement (a) is taken, for the reasons
given at the end.

The columns form
----------------

From west to east the core holds the input channel, TB0 and TB3 with port 1
facing east (R270), the first lane channel, TB1 and TB4 facing west (R90), the
write channel between the two columns' port 0 sides, TB2 and TB5 facing east,
the second lane channel, CM0 and CM1 facing west (R90), and the output strip.
The upper macro of each column stands 18 met5 pitches (745.2 um) above the
lower one, so that the grid's met5 pairs land on every turned ring.

=======================================  ==========  =============================
part, west to east                       width, um   reason
=======================================  ==========  =============================
input channel, core edge to TB0's face   100         A0's outer channel for one write side and the input logic
four turned macros                       4 x 416.54
first lane channel                       410         band rule, two facing read sides (2 x 205)
write channel                            120         two halos and the 80 um that the input channel has beyond its halo
second lane channel                      455         band rule, read side facing a coefficient macro (205 + 250)
halo and output strip                    20 + 250    A0's output strip
total                                    3,021.16
=======================================  ==========  =============================

At 1.4:1 (2,559.44 x 1,827.84 um, 60.0%) the floorplan shares the 402.76 um
left between the lane channels in the band rule's proportion and stops::

    floorplan: columns at 110.40 718.06 1254.88 1882.78 um, lane channels 191.12 and 211.36 um, write channel 120.28 um
    floorplan: band u_tb0 read side east   191.12 um to the read side of u_tb1,  410.00 um needed, SHORT
    floorplan: band u_tb1 read side west   191.12 um to the read side of u_tb0,  410.00 um needed, SHORT
    floorplan: band u_tb2 read side east   211.36 um to the coefficient macro u_cm0,  455.00 um needed, SHORT
    floorplan: band u_tb3 read side east   191.12 um to the read side of u_tb4,  410.00 um needed, SHORT
    floorplan: band u_tb4 read side west   191.12 um to the read side of u_tb3,  410.00 um needed, SHORT
    floorplan: band u_tb5 read side east   211.36 um to the coefficient macro u_cm1,  455.00 um needed, SHORT
    Error: floorplan.tcl, 334 floorplan: 6 lane bands are short of the band rule

The narrowest core on the site and row grid that holds 3,021.16 um at 60% is
3,022.66 x 1,547.68 um (6,571 sites by 569 rows, 1.95:1), with a die of
3,042.90 x 1,569.44 um (4,775,609 um2, under the bound of 4,786,000 um2). All
six bands pass there (410.54 and 455.16 um), and the grid stage's check finds
every shape of both supply nets connected, the eight rings included.

Failures on the way
-------------------

The first placement of (b') stopped at the spare stage with
``spare plan: 149 points can't be reached from a free site within 200 um``.
The trunk's corridor then ran along a south channel of 59 um and up the whole
write channel, which left no site for a cluster in either. The corridor now
ends at the foot of the write channel, where the two lane channels meet
through the south channel, and the columns stand 86 um above the core's
south edge (``south_channel``), so that a row of clusters fits above the
corridor. A second try left 2 points out of reach: cells that global
placement had put on TB4 were taken to its north edge, in a north channel of
26 um with no cluster site. The settings keep 32.86 um there now, one row of
sites beyond the halo.

The first clock tree of (b') ran its trunk over TB0 and TB1 (trunk cells at
525, 238 um and 1,001, 476 um). The tree ends the trunk at the centre of the
pre-leaf cells, which fell on the west edge of TB2, inside the halos, and the
way round the macros found no path to it. The floorplan now stores the
trunk's end (1,414.16, 35.88 um) and the tree stage passes it to the clock
plan in the columns form only. The trunk then ran along the south edge, and
none of the 482 clock tree cells stands on a macro or in a control gap.

Figures
-------

Both layouts come from the same scripts and from B0's settings, which place
CM0 and CM1 144.9 um apart in (a), give its input region 800 um of length and
its deconvolution stage and adaptation unit regions west and east of the
coefficient column. The columns form leaves those two regions out. (b') was
built by ``make b0-groute`` and measured by ``make b0-figures``
(``flow/path_figures.tcl``) on its placed and its globally routed database.
(a) is the layout in ``build/b0/layout``, whose placed DEF is the one that
this commit gives, measured by the same script on a copy of its databases.
Setup is at ss, placement with ideal clocks.

================================================  =====================  ==================
figure                                            (a)                    (b') columns
================================================  =====================  ==================
core, um (aspect)                                 2,955.04 x 1,583.04    3,022.66 x 1,547.68
                                                  (1.87:1)               (1.95:1)
utilization at the floorplan                      60.0%                  60.0%
placement WNS / TNS, ns                           -0.502 / -11.766       +0.011 / 0
clock tree insertion / skew at ss, ns             3.460 / 0.573          3.283 / 0.564
global route WNS / TNS, ns                        +0.198 / 0             -0.134 / -0.134
global route hold WNS, ns                         +0.105                 +0.105
worst SRAM read path, placed / routed, ns         +2.817 / +3.718        +3.090 / +3.695
trace broadcast, placed / routed, ns              +9.418 / +9.044        +9.543 / +9.185
coefficient broadcast, placed / routed, ns        +5.136 / +4.777        +4.566 / +3.342
broadcast register to lanes, placed / routed, ns  +8.135 / +7.529        +6.910 / +6.073
cross-lane sum, placed / routed, ns               +0.481 / +0.683        +0.401 / +0.322
first route, edges over, first to last round      7,014; 8 to 0          20,524; 2,074 to 2,885,
                                                                         then off the tracks
                                                                         19,406; 1,421 to 0
second route, edges over, first to last round     6,606; 5 to 0          20,154; 2,144 to 3,123,
                                                                         then off the tracks
                                                                         18,775; 1,529 to 0
overflow in the final table                       0                      0
tightest area, share of the die above 100%        116%, 0.8%             134%, 4.4%
wire length after the second route, um            4,450,660              5,093,225
================================================  =====================  ==================

The broadcast rows are the worst paths from the banks' read registers
(``u_tb*.p1_*``) and the coefficient macros' read registers
(``u_coef.u_cm*.p1_*``) to any register of the lane array, from the
broadcast register (``u_lanes.broadcast*``) to the lanes, and into
``u_xsum``. The routed path figures come from the script's own global route
of the final placement, because a guide file gives no parasitics. That route
is not the stage's: its worst slack is +0.226 ns in (a) against the stage's
+0.252 ns, and +0.295 ns in (b') against the stage's -0.134 ns. The routed
rows can therefore be off by a few tenths of a nanosecond, most of all in
(b').

What the figures show
---------------------

(a) starts 0.502 ns short at placement, on ``u_lanes.frame_base_i[44]`` to
``alpha_i`` of lane 6, and closes setup after global route at +0.252 ns. (b')
starts at +0.011 ns and misses by 0.134 ns after global route on one path,
``u_lanes.frame_base_k[16]`` to ``alpha_k[14]`` of lane 3. Every SRAM read
path keeps more than the 2 ns that the plan asks in both. (b') needs a core
67.62 um wider, at 1.95:1, and its lane channels pass the band rule by 0.54
and 0.16 um.

The columns cost routing. Both of (b')'s routes stalled on the tracks and
converged only after the router had moved met3 and met4 off them. Its
tightest area, at 134%, is the east end of the gap between TB1 and TB4 next
to the write channel (1,324.8, 814.2 to 1,352.4, 841.8 um), and its wire is
14.7% longer. (a) converged on the tracks in three rounds, with its tightest
area at 117% west of the coefficient column (1,945.8, 800.4 to 1,973.4,
828.0 um). The coefficient broadcast crosses from the east column to the
broadcast registers in the first lane channel (median x of 906 um against
2,307 um for CM1's read registers), and its routed slack is +3.342 ns
against +4.777 ns in (a). The broadcast to the lanes and the cross-lane sum
are also tighter in (b'), the cross-lane sum being the tightest group in both.
The clock tree of (b') is 0.47 ns shorter, and its skew of 0.564 ns is within
the 0.65 ns that the tree stage is held to, where (a)'s 0.864 ns is not.

Congestion map
--------------

``make b0-congestion`` draws where the router expects trouble at global route.
It loads the clock tree stage's database (``7_cts.odb``) with the global route
stage's settings, has the router check a route with the stage's 50 rounds, and
draws the crowded places that the check reports over a picture of the die
(``flow/congestion_map.tcl``, a die picture script, now ``flow/picture.tcl``, and
``scripts/congestion_map.py``, commits a09cd1a and 0c447a2). The check gives
each crowded place as a box with the number of detailed routing violations
that it expects there, and no usage, so the map is coloured by that number:
yellow from 1, orange from 10 and red from 50. Usage, the demand over what
detailed routing can fill, is given by the router only for the tightest area
and as a share of the die. The check routes a copy without timing, so its
tightest area can lie a gcell or two from the stage's.

Both maps were made on copies in a scratch build. The columns form was copied
from its study folder. Arrangement (a) was copied from ``build/b0/layout`` at
23:35 UTC on 2026-12-24, as soon as its global route had finished, while that
folder was being rebuilt. It is a later build than the (a) of the table under
Figures, and its global route stage puts the tightest area elsewhere and
higher. The gcell counts below are the router's share of the die times the
number of gcells (431 x 232 in (a), 441 x 227 in (b'), 6.9 um each), because
neither report counts gcells.

===============================================  ==========================  ==========================
figure                                           (a)                         (b') columns
===============================================  ==========================  ==========================
detailed routing violations expected             0                           1,678
crowded places reported                          0                           200
places with 50 or more, 10 to 49, 1 to 9         none                        8, 28, 164
worst place, violations                          none                        150 at (1,435.4, 55.2) to
                                                                             (1,489.4, 88.4) um
tightest area by the check, usage                128% at (2,663.4, 869.4)    133% at (1,311.0, 828.0)
tightest area by the stage's second route        119% at (2,249.4, 1,242.0)  134% at (1,324.8, 814.2)
share of the die above 100%, stage's route       1.6%                        4.4%
gcells above 100%, from that share               about 1,600                 about 4,400
===============================================  ==========================  ==========================

In (b') 41 of the 200 places, with 1,199 of the 1,678 violations, lie in the
south channel below the columns (under y = 110 um), where the trunk's corridor
and the row of spare clusters share the 86 um between the core edge and the
macros. All eight red places lie there, from x = 1,325 to 1,875 um. Another 35
places (206 violations) lie in the gaps between the upper and the lower macro
of each column, around y = 780 to 845 um, and they include the tightest area
by usage at the east end of the gap between TB1 and TB4. The remaining 124
places (273 violations) are spread over the lane channels. The router expects
(a) to route without a violation, although its tightest area asks for 128%.

The map of (a) was not drawn. Its report is empty, and ``make b0-congestion``
stops there with ``congestion map: no row can be read``, as it must for a
table without rows. Without the router's own check, the script keeps the
gcells that still overflow after a plain global route. Both layouts converge,
so that path leaves no row either, and its reading of the report was not
exercised.

.. image:: 40_congestion_columns.png
   :alt: crowded places of the columns form (b') at global route

The (a) column's clock tree and global route rows come from a later run of
the same placement (commit 374c7ab), whose tree stage takes a clock cell that
the plan puts on a macro or in a blocked gap to the nearest free place. The
first tree of (a) had placed TB4's write-port gate and its pre-leaf buffer at
the two ends of the gap between TB3 and TB4, 420 um apart, and read 3.755 ns
of insertion and 0.864 ns of skew. Its route then read +0.252 ns of setup and
the same wire length within 0.3%.

Choice
------

Arrangement (a) is taken. Both forms meet the band rule, route with no
overflow in the final table and keep every SRAM read path above 2 ns, and both
trees come in under 3.5 ns and 0.65 ns at the tree stage. The difference lies
in routing. The columns form needs 14.7% more wire, its routes converge only
after the router has left the tracks, and the router expects 1,678 detailed
routing violations in it, most of them in the 86 um south channel that carries
the trunk and the spare clusters under the columns. The router expects none in
(a). The columns form also needs a core 67.62 um wider at 1.95:1, leaves its
lane channels 0.54 and 0.16 um over the band rule with nothing to spare, and
misses setup after global route, where (a) closes. What (a) pays is placed
setup (-0.502 ns against +0.011 ns) and a clock tree 0.18 ns longer, because
its coefficient column reaches nearly from the south to the north edge and
every east-west wire crosses it through the 145 um gap between the two
macros. Placed setup within 5% of the period (0.606 ns) is all that the plan
asks before routing, and the tree stays within its bounds, so neither
decides against (a).

Not measured
------------

Detailed routing, DRC and the spare check of the final DEF were not run for
the columns form. The SRAM figures rest on the typical SRAM model and are
estimates. The (a) databases were copied as soon as its global route had
finished, because that folder was being rebuilt during this run.

.. image:: 40_placement_a.png
   :alt: placement of arrangement (a)

.. image:: 40_placement_columns.png
   :alt: placement of the columns form (b')
