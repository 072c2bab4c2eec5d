Run 37: release 1.5, revision A1
================================

Run 37 cloned commit ``d0c2da2`` afresh with an empty ``build/`` and ran
``make signoff SIGNOFF_FLAGS=--release`` with 8 layout threads: the frozen
layout, the ECO and revision A1 from synthesis, the sign-off run of each
configuration with the release bars, every equivalence proof, every own check
on all three, and the idle runs of all three. It took 121 minutes and ended::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xtc_eco: 31 passed; not applicable: rebuilt, levels, faults
    equivalence: EQUIVALENT, 667 of 667 compare points (102 outputs, 472 macro pins, 93 clock gate pins), 9042 and 9313 registers, 32 s
    compare_masks: PASS
    SIGNOFF PASS xtc_a1: 31 passed; not applicable: rebuilt, levels, faults
    34 passed, 0 failed

The idle runs gave 44.225 mW (frozen), 44.587 mW (ECO) and 44.588 mW (A1),
each with its goals passed. A1's record check compared its figures with run
36's record.

A second fresh clone of the same commit built the other order with 6 layout
threads: ``make signoff-a1`` first (A1's RTL copy and synthesis before A0's
synthesis, then A0's layouts, the ECO and A1), 14 steps passed and SIGNOFF
PASS at ``xtc_a1`` (31 passed), and then A0's steps alone.

==================================  ==================  ==================  ==================
sha256                              release 1.4         run 37              second clone, A1
                                                                            first
==================================  ==================  ==================  ==================
A0 synthesis ``build/synth/xtc.v``  ``bc095ed9...``     ``bc095ed9...``     ``bc095ed9...``
A0 frozen ``final.def``             ``0966467...``      ``0966467...``      ``0966467...``
A0 ECO ``final.def``                ``c2c02a2b...``     ``c2c02a2b...``     ``c2c02a2b...``
A1 synthesis                                            ``9905718...``      ``9905718...``
A1 ``final.def``                                        ``ffe61f07...``     ``ffe61f07...``
==================================  ==================  ==================  ==================

``check-revision`` read 0xA0 on both of A0's final netlists and 0xA1 on A1's
in both clones. Continuous integration (``.ci/run`` with an empty ``HOME``)
passed on a third fresh clone of ``d0c2da2``: 7 steps passed, 0 failed, in
370 s.

``make views`` in the run 37 clone wrote the frozen design's and the ECO's
sets and passed on both, then stopped on A1's spare table, whose check judged
the reach of the spares left. Commit ``15d8694`` makes that table report the
reach, as A1's own spare check does, and changes nothing else; ``make views``
from it in the same clone passed on all three sets. A1's set holds the patch
table (``xtc_patch.csv``), the mask report (``xtc_masks.rpt``) and the spare
table with its ``used`` column beside A0's files.
