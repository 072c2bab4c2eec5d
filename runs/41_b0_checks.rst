Run 41: B0's checks in continuous integration and sign-off
==========================================================

This run gives revision B0 the checks of a placed and of a finished layout.
``make check`` now places B0, proves its placed netlist, runs the floorplan
check with B0's band rule and control gaps, and runs ``signoff run --early``
on B0's placed DEF. ``make signoff`` runs B0's own checks of its final layout
in place of the sign-off of its synthesis netlist. B0 was laid out once with
``make b0-gds LAYOUT_THREADS=4`` to try them. It did not route, so the checks
of the final layout were tried on B0's clock tree stage.

Continuous integration
----------------------

``.ci/run`` was timed from a fresh clone under ``/var/cache`` with ``build``
linked to an empty folder, with an empty home, and with ``LAYOUT_THREADS=4``
passed through ``MAKEFLAGS`` because the machine was shared. The first pass
stopped at ``ci-a1`` and ``ci-b0``::

    /bin/sh: 1: cannot create build/a1/stamps/rtl.hash.new: Directory nonexistent
    /bin/sh: 1: cannot create build/b0/stamps/rtl.hash.new: Directory nonexistent

Since the layout stamps moved to a folder of their own, ``update_hash`` made
that folder and not the folder of the hash that it writes, so A1's and B0's
first stamps could not be written in a fresh checkout. It now makes the hash's
own folder. A0's stages run the same commands as before.

==================================  ======================  ===========================
step                                before (first pass)     after
==================================  ======================  ===========================
``ci-cases`` to ``ci-floorplan``    pass                    pass
``ci-a1``                           fail, no stamp folder   pass
``ci-b0``                           fail, no stamp folder   fail, early sign-off (taps)
whole ``make check``                405 s, 2 failed         546 s, 1 failed
==================================  ======================  ===========================

Inside ``ci-b0`` (124 s), B0's synthesis and placement took about 45 s, the
equivalence proof of ``build/b0/layout/5_stitch.v`` 16 s and the floorplan
check 4 s::

    equivalence: EQUIVALENT, 667 of 667 compare points (102 outputs, 472 macro pins, 93 clock gate pins), 9042 and 9042 registers, 12 s
    equivalence: 1292 spare cells taken out of the netlist before the proof, as expected
    check_floorplan: ok   utilization at the floorplan 60.01% (60% +-1)
    check_floorplan: ok   core aspect 1.867 (1.4 to 2, +-1%)
    check_floorplan: 5 gaps between facing control sides
    check_floorplan: all passed

The early sign-off run on B0's placed DEF fails its taps::

    FAIL  placement    0 of 2 items passed, 59 s
    tapped_rows: 2.0813 % (at most 2), of the rows lie over 15 um from a tap, as a row at (733.7, 106.08)
    taps: 14 cells lie over 15 um from a tap: _41766_ at (1478.67, 1493.28), load_slew17307 at (1481.66, 1493.28), ...

The floorplan takes out every tap that overlaps a control gap, and the gaps'
edges do not fall on row boundaries, so the rows that the gaps' lower and
upper edges cross lose their taps over the gap's width, while the parts of
those rows outside the gap still take cells. The row at 106.08 um is the one
under the gap between TB0 and TB1 (108.66 um up), and the cells at 1,493.28 um
sit against the top of the gap between TB3 and TB4 (1,491.20 um). The fix
belongs to the floorplan: snap each gap to whole rows before its taps are
taken out. It was not made in this run, so ``make check`` fails at ``ci-b0``
until then. On the shared machine ``make check`` took 9 min 6 s, inside the 20
minutes aimed at, and 8 min 33 s in a third pass with ``ci-b0``'s order of
steps as committed. ``lock`` was N/A in the clone, which has no lock folder
beside it.

B0's layout
-----------

The first pass of ``make b0-gds`` was killed at the clock tree stage by the
kernel's out-of-memory killer (22.4 GB resident, beside other jobs). The
second reached global route, which stopped on congestion. Near
(2,635.8, 828.0) um the demand reached 201% of what detailed routing can
fill, and 7.0% of the die was over 100% (``tools/logs/b0_groute_congestion.log``).

The tightest area lies at the east end of the top edge of the gap between CM0
and CM1 (2,260.44 to 2,676.98 um by 766.70 to 828.80 um), which is blocked
for cells. 1,951 gcell edges stayed short after 10 extra iterations. The cause
was not studied in this run. The clock tree stage reported
3.371 ns insertion and 0.549 ns skew at ss, 0.466 ns of setup slack and
0.101 ns of hold slack.

Final checks on the clock tree stage
------------------------------------

Every step of B0's final layout, tried as it stands, fails in about 15 s,
because it builds ``b0-gds`` first and global route fails. The synthesis
steps passed (``check-b0-withdrawn``, ``equiv-b0``, ``check-b0-revision``).
The same steps were then run with ``make -o b0-gds`` and
``B0_CHECK_STAGE``, ``B0_FINAL_NETLIST`` and ``B0_FINAL_DEF`` naming the clock
tree stage (``7_cts.def``, with a netlist written from ``7_cts.odb``):

==========================  =======  ==============================================================
step                        result   figures or cause
==========================  =======  ==============================================================
``equiv-b0-final``          pass     667 of 667 points, 9,042 and 9,360 registers, 1,292 spares out
``signoff-b0-scan``         pass     8 chains shifted without a mismatch, 145,392 captures
``signoff-b0-xprop``        pass     4,620 samples, no unknown control output
``signoff-b0-revision``     pass     reads 0x000000b0, swaps read 0xb1 and 0x30
``signoff-b0-clock``        fail     no parasitics of B0's sign-off run. Estimated from placement:
                                     3.747 ns and 0.668 ns at ss, 2.238 and 0.415 ns at tt,
                                     1.602 and 0.301 ns at ff, so the insertion is over 3.5 ns
``signoff-b0-utilization``  pass     60.01% at the floorplan, 63.17% at the clock tree stage
``signoff-b0-spares``       fail     ``spare_coef_0_sdlclkp_4`` has no spare ``clkbuf_8`` or
                                     ``clkbuf_16`` within 20 um (nearest 24.0 um), as placed
                                     at the stitch stage
``signoff-b0-withdrawn``    fail     no GDS. With the netlist and DEF alone: 0 and 0 withdrawn
``signoff-b0-sources``      fail     76 feed points a supply on 38 straps, no committed file
``signoff-b0-idle``         fail     no final DEF or GDS, no committed sources file
``signoff-b0-run``          not run  not tried on a layout that does not route
``release-sums``            not run  A0's and A1's layouts are not in this build folder
==========================  =======  ==============================================================

``signoff validate`` passes on ``signoff/xtc_b0.toml``. On
``signoff/xtc_b0_idle.toml`` it stops with ``SIGNOFF ERROR`` (exit 2) while
``signoff/xtc_b0_sources.toml`` is missing, and passes with the file that
``signoff-b0-sources`` wrote from the clock tree stage in its place. That file
was not committed, because it comes from a layout that did not route.

Open
----

- B0 does not route in A0's arrangement at 60%, so no step of B0's final
  layout has run on a final layout, nor the full sign-off run.
- The floorplan's tap removal at the control gaps fails early sign-off.
- One spare clock gate stands 24.0 um from its buffer.
- ``signoff/xtc_b0.toml`` still reads B0's synthesis netlist and linked DEF,
  and includes no sources file. Its ``[files]`` must name the final layout,
  and it must include ``signoff/xtc_b0_sources.toml``, before the full run
  can judge B0's grid.
