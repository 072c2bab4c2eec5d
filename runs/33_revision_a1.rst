Runs 33 to 36: revision A1 on the ECO layout
=============================================

Revision A1 is the patch of ``eco/a1/patch.tcl`` on the ECO's final database
of release 1.4, with the stubs and new nets routed by ``eco/a1/stub_route.py``
and ``eco/a1/stub_route.tcl`` in a scratch design of the patch's window. All
runs below used the development build of release 1.4 (run 31's layouts, equal
to release 1.4's by sha256).

Patch
-----

The change cones were found from the RTL patch and located in the ECO netlist
by simulating it with 4,096 random patterns (``haddr[15:5]`` biased to zero)
and matching each net's values against the terms of the new function. Three
existing nets carry what the patch needs: the fabric decode is one
``and4_1`` whose pin D alone holds ``haddr[4:2] != 6`` (its pins A to C are
the zero tests of ``haddr[15:5]``), ``_01175_`` is the count's saturation test
(``count != 0xFFFF``), and ``net8135`` is the count's read select. The patch
moves the decode's pin D to the net of its pin C, so no spare is needed for
the address decode.

==================  ===============================================  ==========  ============  ===========
term                cells                                            distance    setup, ss     hold, ff
==================  ===============================================  ==========  ============  ===========
REVISION bit 0      the tie's HI pin takes the bit's net             3.2 um      constant      constant
address decode      the ``and4_1``'s pin D to the net of pin C       2.4 um      +6.243 ns     +0.503 ns
IRQ_SET strobe      ``nand2_2``, ``nor2_2`` (adapt_11),              159 um      +7.731 ns     +0.607 ns
                    ``nand2_2``, ``inv_2`` (adapt_17)
IRQ_STATUS set      one ``a21o_2`` per bit (adapt_17, adapt_11)      163 um      +6.705 ns     +0.425 ns
OVERFLOW            ``inv_2``, ``a21o_2``, ``sdfrtp_1`` (adapt_3)    47 um       +7.831 ns     +0.315 ns
read select         ``buf_8`` (adapt_3), ``mux2_2`` (adapt_9)        218 um      +3.611 ns     +0.422 ns
==================  ===============================================  ==========  ============  ===========

The figures are the routed ones of ``eco/a1/patch_table.csv``, which also
gives the estimate from placed wires (within 0.27 ns of these). The
candidate ``clk_core`` flip-flops in adapt_3, adapt_9 and adapt_17 arrive
at 1.051, 1.071 and 1.054 ns at ff (early), and the count and
``answer_data[16]`` at 1.054 to 1.082 ns early and 1.165 to 1.196 ns late,
so no candidate's new path starts more than 0.15 ns before its capture
clock. Adapt_3's was taken for its place beside the count. No
cluster at the mouth of the TB5 to CM1 channel (host_1) is used.

Routing
-------

The first scratch route found no access point on 10 of the spares' inputs.
A probe of all 112 inputs of the five nearest clusters found 72 without one:
each cluster's tie net runs a met1 trunk across the row at the height of the
inputs' via landings, and the trunk stays where other spares still need it.
The tie nets of the four clusters used are therefore routed again within
their cluster on met1 and met2. Every other net keeps its wiring.

The first layout's DRC in sign-off failed once::

    fail rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (2118.28, 1357.32) in xtc

It lay where the stub of ``_00851_`` lands on that net's met3. The scratch
design had cut a hole in the net's held wire at the landing point, and the
router, which saw nothing in the hole, ran met3 of the same net 0.2 um beside
the restored wire. The stub's landing segment is now the stub's pin, whole,
and the next layout passed DRC (3 of 3 items).

A1's first full sign-off then failed the electrical check::

    fail slew/func/ss_100C_1v60: 4 pins over; worst spare_adapt_9_mux2_2/A1 0.7875 ns (at most 0.75)

The OVERFLOW flip-flop (``sdfrtp_1``) drove the 209 um stub to the read
multiplexer itself. The spare ``buf_8`` of its cluster now drives that
branch, and the flip-flop's own net is 10 um long.

Sign-off of the patched layouts
-------------------------------

=========================  ===========================================  ================================
run                        what                                         result
=========================  ===========================================  ================================
33                         ``--only frozen,antenna,drc,lvs`` on the     frozen 10 of 10, antenna, LVS
                           first patched layout                         pass; DRC 1 fail (m3.2)
34                         ``--only equiv,rtl,structure``, same         7 of 7, 6 of 6, 7 of 7
                           layout
35                         ``--only frozen,antenna,drc,lvs`` after the  4 of 4 pass; 0 cells added,
                           landing fix                                  removed, resized or moved;
                                                                        32 nets rerouted
36                         ``make signoff-a1 SIGNOFF_FLAGS=--record``   SIGNOFF PASS ``xtc_a1``, 30
                           after the buffer fix                         passed; 33 nets rerouted
=========================  ===========================================  ================================

Run 36's record went into ``runs/signoff.csv``. Its own checks: scan (chains,
capture with the new register among the probed ones), X propagation, REVISION
(0xA1; the planted swaps read 0xA0 and 0x21), clock, utilization, spares,
equivalence (667 of 667 points, 11 used spares kept, the flip-flop proved as
``u_cdc.frame_error_overflow``), the patch table, the untouched loads and the
idle run all passed. The mask comparison was not yet in the tree then, and
ran by hand on the same layout (7 of 52 layers changed, all allowed).

==============================  =================  =================
figure                          A0 ECO             A1
==============================  =================  =================
setup slack at ss               +0.809 ns          +0.809 ns
hold slack at ff                +0.150 ns          +0.150 ns
insertion delay at ss           3.412 ns           3.412 ns
skew at ss                      0.691 ns           0.691 ns
clock-pin slew at tt            145.518 ps         145.518 ps
IR drop                         0.535%             0.535%
workload power                  109.570 mW         109.571 mW
idle power                      44.587 mW          44.588 mW
cycles per event                8,449              8,449
nets rerouted (frozen check)    1,570              33
==============================  =================  =================

The loads of the joined nets that the patch never touched keep their
wiring; their slack moves only with the pin and stub that the net gains
(``make check-a1-loads``). Those of ``frame_err``'s local copy lost at most
22 ps of setup and those of the core clear 27 ps (run 36), and none went
negative. Before the buffer fix the OVERFLOW register's own net had moved
its chain load by -0.56 ns; with the buffer it is -0.15 ns.

What was not checked
--------------------

The scratch route's own DRC report lists 33 violations, all between a stub's
pin and its own net's held wire or on held pieces at the window's edge;
sign-off's DRC on the spliced layout is the check that counts. The spare
reach after A1 is reported, not judged (``a21o_2`` and ``mux2_2`` 321 um at
worst).
