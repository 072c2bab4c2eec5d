Run 38: revision B0 before its layout
=====================================

Revision B0 is revision A1's RTL with ``REVISION`` at 0xB0, synthesized on
the updated kit. This run builds everything that must stand before B0's first
layout: its RTL copy, its synthesis and the checks that read that netlist, the
bench's B0 cases, and a guard that A0's and A1's results stay those of release
1.5. No B0 floorplan, placement or layout was run.

RTL and synthesis
-----------------

``make b0-rtl`` copies ``rtl/``, applies A1's patch and then ``b0/rtl.patch``,
and stops unless exactly one line differs from A1's copy::

    b0 rtl: 1 line changed against A1

``make b0-synth`` synthesizes that copy with A0's script and constraints on the
updated ss Liberty, with ``FLOW_CONFIG=flow/config_b0.tcl``, whose
``withdrawn_cells`` the synthesis marks as not to be used (the updated Liberty
holds none of them either). The standard-cell area is counted as the
specification's Floorplan section counts A0's, each flip-flop as its scan twin
except the synchronizers' first stages (``python3 scripts/cell_area.py
build/b0/synth/xtc.v --lef LEFS --utilization 60``, LEFS being the kit's
technology and cell LEFs and the SRAM's). On A0's netlist the script gives
exactly the figures that the utilization check reads from A0's floorplan DEF
(42,567 cells, 532,099 um2).

==========  ===============  ================  ===================  ===============
netlist     cells with SRAM  standard cells    area with scan, um2  core at 60%
==========  ===============  ================  ===================  ===============
A0          42,575           42,567            532,099              4.681 mm2
A1          42,340           42,332            531,537              4.680 mm2
B0          42,092           42,084            530,863              4.679 mm2
==========  ===============  ================  ===================  ===============

The figure of the specification's Floorplan section for A0, 529,490 um2, is
that of the netlist at RTL freeze. B0's outline is fixed from its row above,
with 2,276,308 um2 of SRAM, before its first layout.

Checks of B0's synthesis netlist
--------------------------------

==============================  ======================================================  ======
check                           result                                                  status
==============================  ======================================================  ======
``make check-b0-withdrawn``     0 withdrawn instances in the netlist                    pass
``make equiv-b0``               EQUIVALENT, 667 of 667 points, 9,042 registers, 10 s    pass
``make check-b0-revision``      reads 0x000000b0; swaps read 0xb1 (bit 0) and 0x30      pass
                                (bit 7)
sign-off ``rtl``                7 of 7; 678 of 27,623 points on 20,000 random cycles    pass
sign-off ``structure``          7 of 7, with the scan ports listed (below)              pass
sign-off ``crossings``          12 of 12                                                pass
==============================  ======================================================  ======

Each own check was seen to fail on a bad input. The withdrawn-cell check fails
on A0's frozen final netlist (``withdrawn instances in the netlist: 702``,
664 of them ``clkbuf_1``). The equivalence proof of A1's synthesis netlist
against B0's RTL stops with ``hrdata[0] differs`` and exit 2.

The sign-off command reads the netlist of its logic checks from a DEF or a
database. Its OpenROAD refused the router's database (``incompatible database
schema revision 0.139 > 0.129``), so ``flow/link_netlist.tcl`` links the
synthesis netlist and writes an unplaced DEF. The first structure check
failed on the scan ports::

    fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
    fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...

The chains are stitched by the layout's scan stage, so a synthesis netlist
has neither. ``signoff/xtc_b0.toml`` lists both groups with that reason, and
the two entries must go with B0's first layout.

A0 and A1 kept byte for byte
----------------------------

B0's stages read their own settings file. The layout stages' loader sources
``FLOW_CONFIG`` when it is set and ``flow/config.tcl`` otherwise, and the
synthesis script takes the withdrawn cells from the file that ``FLOW_CONFIG``
names. Both scripts are inputs of every A0 stage, so their change ran A0's
flow, the ECO and A1 again in the development build. ``make release-sums``
compares the five files of ``flow/release_1.5.sha256`` with release 1.5's
sums, after building them.

=====================================  ===============  ===============  ===============  ===============
file                                   release 1.5      development      clone, B0 first  clone, usual
                                                        build                             order
=====================================  ===============  ===============  ===============  ===============
A0 synthesis ``build/synth/xtc.v``     ``bc095ed9...``  equal            equal            equal
A0 frozen ``build/layout/final.def``   ``0966467...``   equal            equal            equal
ECO ``build/eco/final.def``            ``c2c02a2b...``  equal            equal            equal
A1 synthesis ``build/a1/synth/xtc.v``  ``9905718...``   equal            equal            equal
A1 ``build/a1/layout/final.def``       ``ffe61f07...``  equal            equal            equal
B0 synthesis ``build/b0/synth/xtc.v``                   ``13128839...``  ``13128839...``  ``13128839...``
=====================================  ===============  ===============  ===============  ===============

Both clones were fresh checkouts of ``51fd1cf`` built with 8 layout threads.
The first ran ``make b0-synth`` and then ``make release-sums`` (522 s); the
second ran ``make release-sums``, then ``make b0-synth`` and ``make
compare-release-sums`` again (524 s). The later commits change the
equivalence macro, the logic checks' DEF, the bench and documents, none of
which is an input of the five files. After the macro's change the proofs of
A0's placed, final and ECO netlists and of A1's final netlist gave 667 of 667
points again.

The step fails on a planted change. With one comment line appended to A1's
final DEF::

    build/a1/layout/final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [b0/b0.mk:86: compare-release-sums] Error 1

Bench
-----

The bench takes B0's script, else A1's, else A0's, and its log names the
script and the revision that it was written for. On B0 only ``host`` has a
script of its own (six reads of ``REVISION``), and ``framing`` runs A1's with
its ``OVERFLOW`` case. Three sections were added and run in every revision: an
``IRQ_SET`` sweep of 8 ``hclk`` offsets around ``ADAPT_DONE`` with bit 0, bit 1
and both written (``host``), an event that arrives with ``scan_mode`` at 1 and
writes no trace bank (``stop``), and a zero reference that ends an update
without a division (``baseline``). The verification guide, section Revision
B0 cases, gives the commands and logs.

=============================================  ===========================================================
bench and design                               result
=============================================  ===========================================================
B0 on B0's RTL (design, bench, coverage,       pass; lines 1,277 of 1,277, branches 468 of 468; mutants
mutants)                                       28 of 30 and 16 of 20, as A1's
B0 on B0's synthesis netlist (gatesim)         12 runs pass from 4 starts each; the check's final-netlist
                                               item fails, as B0 has no layout
B0 on A1's RTL                                 ``host`` fails: ``REVISION`` 0xA1 where 0xB0 is expected
B0 on a copy of B0's RTL without ``OVERFLOW``  ``framing`` fails: ``FRAME_ERRORS`` 0x0000_FFFF where
                                               0x0001_FFFF is expected
A1 on A1's RTL, A0 on A0's RTL                 pass, 12 of 12 runs each
=============================================  ===========================================================

The twelve runs simulate 21.95 ms (18.21 ms before) and took 22.3 s one at a
time and 27.9 s in sign-off's bench check, 32.2 s at worst beside the
coverage check, against sign-off's 40 s.

Run 39: make signoff after the change
-------------------------------------

A fresh clone of ``b4aee2a`` ran ``make signoff SIGNOFF_FLAGS=--release``
with 8 layout threads in 7,926 s: 39 steps passed, 0 failed. It rebuilt A0,
the ECO and A1 (``release-sums`` passed) and gave SIGNOFF PASS at ``xtc``
(30 passed), ``xtc_eco`` (31) and ``xtc_a1`` (31) with the new bench and its
``record`` check, and B0's steps passed (``signoff-b0-synth``: design, bench,
coverage, mutants, rtl, structure and crossings, SIGNOFF PARTIAL with every
check passed).

==========  =========  ==================  ============  ===========  ==============
level       setup, ns  branches            mutants       power, mW    idle power, mW
==========  =========  ==================  ============  ===========  ==============
xtc         +0.893     463 of 463          28/30, 16/20  108.47       44.23
xtc_eco     +0.809     463 of 463          28/30, 16/20  109.57       44.59
xtc_a1      +0.809     468 of 468          28/30, 16/20  109.57       44.59
xtc_b0      (none)     468 of 468          28/30, 16/20  (none)       (none)
==========  =========  ==================  ============  ===========  ==============

A0's RTL, of the frozen design and the ECO, has 463 branches, and A1's and
B0's have 468. The idle run of the frozen design summed 36.4 s of simulation wall time in its
bench check, against sign-off's 40 s, while other checks of the same run
shared the machine.

Not run
-------

No B0 floorplan, placement or layout, and so none of the layout checks of
``signoff/xtc_b0.toml``, which has no idle configuration yet. Rows U1 to U3 of
the design review wait for that layout.
