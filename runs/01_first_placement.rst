Run 01: first synthesis and placement
=====================================

Commit ``87ee946`` (RTL of ``96e0f53``), ``make place``, 4 threads.

This was the first run of the full RTL through synthesis, the floorplan, scan
swap, the power grid, timing-driven global placement and scan stitching. It
decided the outline and showed that the RTL meets the clock at placement.

Synthesis
---------

================================  ==============  ==========================
figure                            value           note
================================  ==============  ==========================
logic cells                       42,325          planned 38,000, +11%
registers                         8,986           8,974 swapped to scan
standard-cell area with scan      530,474 um2
SRAM area                         2,276,308 um2   eight macros
================================  ==============  ==========================

The count is 11% over the specification's planned size. That is within the
spread that synthesis settings alone give, so the planned size stands and
``LANES`` stays at 12. The registers that synthesis would merge across lanes
are kept, which costs about 1,000 cells.

Floorplan
---------

The plan's 45% definition gives a core of 2,955.04 x 2,110.72 um and a die
of 2,975.28 x 2,132.48 um. The macros need 2,686.86 um across. The width check
was run once on a core sized for 56% utilization and stopped the floorplan
before any macro was placed::

    floorplan: macro width needed 2686.86 um of 2650.52 um
    Error: floorplan.tcl, 111 floorplan: core too narrow, three trace banks and
    the coefficient column with halos and spacing need 2686.86 um, the core is
    2650.52 um wide

The turned coefficient macros first had unconnected supply rings, because their
met4 rings run parallel to met5. The met5 strap pairs were moved onto a 41.4 um
pitch that lines up with the rings of both macros, which stand a whole number of
pitches apart.

Placement
---------

======================  ============  ==========================================
figure                  value         note
======================  ============  ==========================================
WNS at ss_100C_1v60     +0.157 ns     5% derates, 0.36 ns uncertainty, ideal
TNS                     0
cells after placement   51,790        timing-driven buffering and 280 repairs
SRAM half-cycle reads   +3.009 ns     estimate: the SRAMs have a typical view
scan chains             7 x 1,260     clk_core, and 155 hclk flip-flops on chain 7
======================  ============  ==========================================

The worst paths were ``u_adapt.coefficient[10]`` to ``u_adapt.product_high[43]``
(+0.157 ns), ``tout_ready`` to ``u_seq.credits[5]`` (+0.229 ns) and
``u_tin.bank_data_odd[0]`` to ``u_tin.beat_sum[15]`` (+0.273 ns). The placed
timing target, within 5% of the period, is met. The frozen design's 0.3 ns
margin is not yet met on these three paths.

Three faults of the first attempts were fixed in the flow. Swapping flip-flops
dropped the timing exceptions of that session, so the constraints are now read
only in the stages that time the design. The last flip-flop of each chain drove
a long wire to its scan output, so the stitch stage now repairs the design. About
660 repair cells landed in the SRAM halos, so the stitch stage now legalizes and
the floorplan check requires zero.

Open after this run
-------------------

The placer put most of the logic into the east half of the centre channel, and
the lanes are not against their banks. The picture is ``doc/placement.png``.
Routing, the clock tree and the shift mode were not run.
