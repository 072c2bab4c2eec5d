Run 44: revision B0 with two RTL faults mended
==============================================

Two faults were found in the RTL that every revision shares. Both are mended
in B0's patch (commit ``6119211``), and B0 was laid out again from its
synthesis with its own settings. A0 and A1 keep both faults.

Held crossing buses and the fabric reset
----------------------------------------

``hresetn`` cleared the held register bus (``config_hold``) and the held write
flag, address and data of a core access while clk_core could still copy
them. The clear pins hang on the fabric reset's own buffer tree, so a reset
that arrives across the copying edge can hand the core a bit-wise mix of the
host's values and zeros: a coefficient word that the host never addressed, or
a RATE that nobody wrote. A zero-delay simulation clears all bits together and
shows only whole values, so no run had seen it.

The fix leaves these 65 flip-flops out of the fabric reset. They are loaded
only with their request toggle, whose enables are 0 during the reset, so they
keep their value through it. The toggle's clear at worst repeats the last
access with the same values, and the synchronized reset clears the access
sequence before it reaches port 0. Two assertions in the crossing
(``access_hold_check``, ``config_hold_check``) require each held bus to be
unchanged over the three clk_core samples before the core copies it. The held
answer back to hclk has the same form but is safe as it was: its taker is
cleared by ``hresetn`` itself at least one clk_core edge before ``fab_rst_n``
clears the answer.

THRESH inside one event
-----------------------

The input compared each trace's amplitude with the live THRESH at that
trace's last beat, so a THRESH load during an event's arrival classified one
event with two thresholds. A two-segment event could then adapt a column as a
single-segment one. The input now takes THRESH with the event's first beat and
hands it to the compare stage with that beat (30 flip-flops), where it holds
for all 37 compares. The second register is needed because the next event's
first beat can be taken while the last trace of this one is still in the
pipeline.

Tests before and after
----------------------

The ``fabric_reset`` and ``adapt`` runs of B0 end with sections of B0 alone
(verification notes, Sections of B0 alone). Each RTL was made by ``make
b0-rtl`` with the patch named:

====================================  ==================  ==============================================
B0 RTL                                run                 result
====================================  ==================  ==============================================
release 1.6                           ``adapt``           FAIL, 36 errors: ``ADAPT_COUNT`` 0x000A0015
                                                          for 0x000A0014, and all 35 words of column 5
release 1.6                           ``fabric_reset``    PASS at the ports (28 old, 21 new words)
release 1.6 with the two assertions   ``fabric_reset``    FAIL, ``access_hold_check`` at the write steps
                                                          of +50 to +67.5 ns, ``config_hold_check`` at
                                                          the load steps of +67.5 to +92.5 ns
release 1.6 with the two assertions   ``crossing``        FAIL, ``config_hold_check`` in reset in load
mended (``6119211``)                  all twelve          PASS
====================================  ==================  ==============================================

The mutant check of the mended RTL then drew one new control mutant in the
crossing (``load_start`` inverted as the condition of ``config_hold <=
cfg_h``), and it survived every run: 28 of 30 and 15 of 20 were caught. With
it the held bus follows the register file in every cycle but the one in
which a load starts, so a load still carries the right values unless a
second write comes while it is in flight. A B0 section of the ``stop`` run
(run in load) now starts a waiting event with two pipelined ``CTRL`` writes,
``RUN`` 1 and then ``RUN`` 0. The real RTL holds ``RUN`` at 1 in the core
for six or seven clk_core cycles, so the event is corrected. On a copy with
the mutant (and without ``config_hold_check``, because the mutant check
reads the RTL without assertions) the run fails with ``12 packets received,
expected 13 so far``, and the draw is caught 28 of 30 and 16 of 20. The six
survivors left are those of the verification notes' table.

The layout
----------

The first layout of the mended RTL (390 s from synthesis, 8 layout threads)
routed clean, and sign-off's steps found two things of the project's own:

- The scan capture check counted every capture of a held-bus flip-flop with
  its data enable at 0 as a missed capture (473 of them). Without a reset
  these flip-flops map to ``sedfxtp``, which keeps its value with DE at 0
  under an open clock. The check now reads DE (commit ``4ac2f12``); with the
  DE reading inverted in a scratch copy it fails with 39 changed and 473
  missed captures.
- The spare check found the output region's spare clock gate 23.4 um from its
  spare clock buffer (limit 20 um). Legalization had split the pair, which
  stood at the end of the cluster's second row, across eight rows. The pair
  now stands side by side in the middle of its cluster with the flip-flops
  (commit ``af07b09``), and every pair lies within 18.0 um.

The second layout (316 s from the spare stage) placed with every pair within
14 um at the stitch stage, routed with no overflow and no DRC marker, and
``make signoff-b0 SIGNOFF_FLAGS=--record`` passed every step (run 44a)::

    SIGNOFF PASS xtc_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    equivalence: EQUIVALENT, 667 of 667 compare points (102 outputs, 472 macro pins, 93 clock gate pins), 9072 and 9350 registers, 15 s
    15 passed, 0 failed

==============================================  ======================  ======================
figure                                          release 1.6 (run 43)    run 44a
==============================================  ======================  ======================
synthesis: standard cells, registers            42,084, 9,011           42,062, 9,041
setup at ss                                     +0.565 ns               +0.702 ns
worst setup path                                core reset release      ``tout_ready`` to the
                                                to the lanes            packer's data
hold at ff                                      +0.102 ns               +0.106 ns
insertion, skew at ss (own check)               3.324 ns, 0.447 ns      3.337 ns, 0.487 ns
clock-pin slew at tt                            141.4 ps                141.6 ps
SRAM clock pins ahead of read-data registers    +0.033 ns at least      +0.032 ns at least
utilization, floorplan and end (own check)      60.01%, 62.57%          60.03%, 62.53%
power, workload and idle                        107.49 mW, 43.16 mW     108.02 mW, 42.95 mW
static IR drop                                  0.57% (10.2 mV)         0.57% (10.2 mV)
wire length                                     3.35 m                  3.26 m
spares (ties)                                   1,051 (1,051)           1,062 (1,062) in 83
                                                                        clusters, 15,940 um2
spare inputs without access                     0 of 2,102              0 of 2,124
spare reach, worst and flip-flops               237.1 um, 217.7 um      241.1 um, 220.3 um
spare flip-flops' clock branches                53, 0.89 mW             52, 0.86 mW (104 cells)
==============================================  ======================  ======================

The global route ended with no overflowing edge (WNS +0.561 ns, hold
+0.086 ns, tightest area 113%, 0.5% of the die over 100%). The feed points
are unchanged, so ``signoff/xtc_b0_sources.toml`` stands. The die, core,
pins and outline are release 1.6's. ``release-sums`` found A0's and A1's
netlists and final DEFs equal to release 1.5's after the constraints'
comments changed.

Release run
-----------

Run 44b cloned commit ``9476502`` afresh beside the specification's locked
files, with an empty ``build/``, and ran ``make signoff-b0
SIGNOFF_FLAGS=--release`` with 8 layout threads: ``release-sums`` (A0's
synthesis and layout, the ECO and A1, all five files equal to release 1.5's),
then B0 from its RTL copy through synthesis, layout and GDS, its sign-off run
with the release bars, every own check of B0 and its idle run. It took
2,248 s and ended::

    SIGNOFF PASS xtc_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    equivalence: EQUIVALENT, 667 of 667 compare points (102 outputs, 472 macro pins, 93 clock gate pins), 9072 and 9350 registers, 16 s
    15 passed, 0 failed

Its figures are those of run 44a, within the record's 2%, and the mutant check
caught 28 of 30 and 16 of 20 with the run in load section. B0's synthesis
netlist, final DEF and final netlist are byte for byte those of the
development build (sha256 ``dd8d01ac...``, ``a7a9d15d...`` and
``8ef60eee...``). The idle run read 42.95 mW and the bench's runs summed
21.2 s of the 40 s.

``make views-b0`` in the same checkout then wrote B0's hand-off views and
passed their check in 121 s (insertion 3.337 ns on the views' parasitics, as
on sign-off's, and SPEF within 0.001% of sign-off's).

Continuous integration (``.ci/run`` with an empty ``HOME``) on a fresh clone
of ``bb5f865`` passed in 403 s: 8 steps passed, 0 failed.
