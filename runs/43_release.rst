Run 43: release 1.6, revision B0
================================

Run 43 cloned commit ``0874ce2`` afresh beside the specification's locked
files, with an empty ``build/``, and ran ``make signoff
SIGNOFF_FLAGS=--release`` with 8 layout threads: the frozen layout, the ECO
and revision A1 from synthesis, then revision B0 from its RTL copy through
synthesis, layout and GDS, the sign-off run of each with the release bars,
every equivalence proof, every own check on all four, and the four idle runs.
It took 8,951 s and ended::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xtc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xtc_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xtc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    equivalence: EQUIVALENT, 667 of 667 compare points (102 outputs, 472 macro pins, 93 clock gate pins), 9042 and 9308 registers, 14 s
    49 passed, 0 failed

The last equivalence line is B0's final netlist against B0's RTL. Each idle
run passed its seven checks, its power goal among them.

==========  =========  ========  =============  ===========  ==============
level       setup, ns  hold, ns  clock-pin      power, mW    idle power, mW
                                 slew, ps
==========  =========  ========  =============  ===========  ==============
xtc         +0.893     +0.124    139.1          108.47       44.23
xtc_eco     +0.809     +0.150    145.5          109.57       44.59
xtc_a1      +0.809     +0.150    145.5          109.57       44.59
xtc_b0      +0.565     +0.102    141.4          107.49       43.16
==========  =========  ========  =============  ===========  ==============

These are the figures of release 1.5 (run 37) and of run 42d. B0's own checks
in the same run read 3.324 ns of insertion and 0.447 ns of skew at ss over
every clk_core sink with the SRAM pins, 60.01% utilization at the floorplan
and 62.57% at the end, 0.57% of IR drop (10.2 mV), 0 of 2,102 tied spare
inputs without access, 2,102 spares as at the stitch stage, a worst reach of
237.1 um (``a21o_2``) and 217.7 um for the flip-flops, ``REVISION`` 0xB0 with
its planted swaps reading 0xB1 and 0x30, and no withdrawn cell in the final
netlist, DEF and GDS.

B0 first
--------

A second fresh clone of ``0874ce2`` built B0 first: ``make b0-gds`` (B0's RTL,
synthesis and layout, 390 s), then ``make release-sums`` (A0's synthesis and
layout, the ECO and A1, 457 s), which passed. Both clones and release 1.5 give
the same files:

==================================  ==================  ==================  ==================
sha256                              release 1.5         run 43              B0 first
==================================  ==================  ==================  ==================
A0 synthesis ``build/synth/xtc.v``  ``bc095ed9...``     ``bc095ed9...``     ``bc095ed9...``
A0 frozen ``final.def``             ``0966467...``      ``0966467...``      ``0966467...``
A0 ECO ``final.def``                ``c2c02a2b...``     ``c2c02a2b...``     ``c2c02a2b...``
A1 synthesis                        ``9905718...``      ``9905718...``      ``9905718...``
A1 ``final.def``                    ``ffe61f07...``     ``ffe61f07...``     ``ffe61f07...``
B0 synthesis                                            ``13128839...``     ``13128839...``
B0 ``final.def``                                        ``acd0a5c9...``     ``acd0a5c9...``
B0 ``final.v``                                          ``38632495...``     ``38632495...``
==================================  ==================  ==================  ==================

B0's synthesis netlist and final DEF are also those of run 42d in the
development build.

The first try
-------------

The first release clone lay outside the folder that holds the locked files,
so its sign-off runs reported the lock check as not applicable. The B0-first
clone ran while that release run was held for 754 s in its layout stages,
before any sign-off run, so that the two shared the machine in no sign-off run
and no two tree stages (about 22 GB each) ran at once. That run was stopped
after SIGNOFF PASS at ``xtc`` (29 passed, lock not applicable) and run 43 was
started in a clone beside the locked files, alone on the machine, so that no
other job shared the bench check's time budget. In that clone, before run 43,
``signoff lock`` and ``signoff run ... --only lock`` on each of the four
configurations passed.

Views
-----

``make views views-b0`` in run 43's clone then wrote the sets of the frozen
design, the ECO, A1 and B0 in 870 s, and the views check passed on each. B0's
set read 3.324 ns of insertion on its own parasitics and on sign-off's.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on a fresh clone of ``7b494ec``, the
commit that records this run, passed in 385 s: 8 steps passed, 0 failed.

Not run
-------

No layout was run with another thread count, so the byte-for-byte results
hold for 8 layout threads.
