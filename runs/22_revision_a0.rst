Runs 22 to 25: revision A0, spare cells and the clock tree
=========================================================

Release 1.4 makes revision A0: about 1,560 spare cells, the ``REVISION``
register on eight tie cells, the clock gates' test enable on ``scan_en`` and
the lanes' and deconvolution stage's next-value checks. Run 22 was the first
database with spares (commit ``3fabe58``), run 23 the first with the spare plan
that covers the free area, run 24 (``c85cd0f``) the first full route of the
measured tree sizing, and run 25 (``86b02ef``) the tree that went to sign-off.

First database with spares
--------------------------

On run 22's final netlist, before anything was built on it, the sign-off
command's logic checks gave::

    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  crossings    10 of 10 items passed, 47 s
    PASS  rtl          7 of 7 items passed, 308 s

so the spares, their ties and the revision ties need no entry in the
configuration. The spare check on the same DEF failed on reach::

    check_spares: failed: layout/final.def: inv_2 reach in other 502.3 um at load_slew13500, ...

Seventeen buffers that the repair and tree stages add after placement stood
more than 250 um from every spare of some kind: one in the south-east corner,
thirteen north of CM1 and two in the gap between TB4 and TB5. The plan had
covered only the cells and ports that stood at global placement. From run 23
it also covers the rest of the free area within 230 um. That takes the
clusters from 88 to 103 and every worst reach under 225 um at the stitch
stage.

Clock tree
----------

Run 22 hung each spare flip-flop on the nearest free-running leaf within
600 um and gave the others leaves of their own before the levels were
planned. The tree stage read 3.260 / 0.493 ns (insertion / skew at ss) against
release 1.3's 3.019 / 0.359 ns, and the routed ECO's clock check read
3.429 / 0.699 ns, against a limit of 0.7 ns.

Two builds on run 22's placement found the cause. With the spare stage left
out the tree read 3.053 / 0.412 ns, and with the spares placed but their
flip-flops left off the tree 3.054 / 0.415 ns. The spares' placement costs
nothing; the flip-flops' clocks cost 0.2 ns. Most registers sit behind clock
gates, so a spare flip-flop is often hundreds of microns from a free-running
leaf. Hung on such a leaf, its wire made that leaf the latest, and the plan
slowed every other leaf to meet it. Given a leaf of its own, each far
flip-flop added a pre-leaf cell far from its neighbours, which loaded the last
upper level (0.413 pF at most, against 0.318 pF without spares).

All builds below start from the same stitched database of their group and
differ in the tree stage only.

=============================================================  ==============
tree stage, spare flip-flops                                    ns at ss
=============================================================  ==============
*run 22's placement*
no spares                                                       3.053 / 0.412
spares placed, flip-flops off the tree                          3.054 / 0.415
hung within 600 um, own leaf beyond, pre-leaf span 400 um       3.260 / 0.493
the same, upper levels 2, 4, 8                                  3.240 / 0.518
the same, upper levels 2, 8, 4                                  3.291 / 0.516
hung within 600 um, no pre-leaf span                            3.343 / 0.623
hung after the levels, any distance                             4.139 / 1.455
last upper level halved over 0.25 pF, hung within 600 um        3.299 / 0.579
the same, hung within 150 um                                    3.290 / 0.555
own leaves on pre-leaf buffers of their own, hung within 300    3.245 / 0.472
the same, upper levels of clkinv_16 only                        3.374 / 0.635
the same as 3.245, then measured sizing of the latest paths     3.197 / 0.459
*run 23's placement (free area covered)*
the same as 3.197 (run 23)                                      3.321 / 0.578
branches from upper-level nets, pre-leaf cell at that net       3.414 / 0.692
branches, pre-leaf cell at the flip-flop, hung within 150 um    3.264 / 0.543
the same, hung within 60 um                                     3.319 / 0.586
the same as 3.264, and early leaves sized slower (run 24)       3.264 / 0.529
sizing first, then branches with a clkbuf_8 at the net (run 25) 3.223 / 0.501
=============================================================  ==============

Run 24 routed to 3.408 / 0.760 ns on the frozen design and 3.587 / 0.829 ns
on the ECO, over the clock check's 3.5 / 0.7 ns. Its latest registers were
CM0's read-data registers, whose upper-level wire ran round CM0 once routed,
and its earliest were the spare branches, whose pre-leaf cells at the
flip-flops had lengthened the upper-level nets.

Run 25 keeps the tree of the plan and sizes it by measurement first: in each
round the lowest cell above each of the latest registers takes a faster size
and each leaf whose registers are all early a slower one, until a round helps
neither the latest pin nor the skew. Only then does each spare flip-flop more
than 100 um from a free leaf get its branch: a ``clkbuf_8`` beside the nearest
cell of the nearest upper-level net, so that the net only gains a pin, and a
leaf beside the flip-flop, the depth of every other register. The leaf is
sized from seven buffers and delay cells so that the flip-flop lands nearest
the median register, and sized once more after legalization. The last upper
level is halved where a driver would carry more than 0.25 pF.

=======================================  ===============  ===============
clock check at ss, routed                frozen           ECO
=======================================  ===============  ===============
release 1.3                              3.020 / 0.432    3.160 / 0.475
run 22                                                    3.429 / 0.699
run 24                                   3.408 / 0.760    3.587 / 0.829
run 25                                   3.220 / 0.625    3.365 / 0.675
=======================================  ===============  ===============

The spare flip-flops cost the tree about 0.2 ns of insertion and 0.2 ns of
skew against release 1.3. Their branches are sized to the median register at
the tree stage, and once routed the latest pin is a branch (3.221 ns) and the
earliest the cross-lane sum's registers (2.595 ns). The figures of the
release are in its record; the release misses the 3.2 ns of insertion and the
0.55 ns of skew aimed at for the frozen design.
