Suining-XTC integration notes
=============================

These notes are for you if you place ``xtc`` in the digitizer node's chip. The
block is hardened flat and handed over as a macro with its own views. The
behaviour at the ports is in the interface description (*Suining-XTC
interface*), and the structure in the specification (*Suining-XTC
specification*).

Placement and pins
------------------

The block is a rectangle of 1.4 to 1. Its pins follow the data flow, so place it
with its west edge toward the front-end trigger buffer and its east edge toward
the event builder.

=====================  ======  =======  ==========================================
group                  edge    layer    note
=====================  ======  =======  ==========================================
trace input ``tin_``   west    met3     bus order, adjacent neighbour
output ``tout_``       east    met3     bus order, toward the event builder
AHB-Lite and ``irq``   north   met2     fabric side
scan                   south   met2
``clk_core``,          south-  met2     beside the node's clock generator
``rst_core_n``         west
=====================  ======  =======  ==========================================

The pin order of the hand-off is written with the other views (see Hand-off
views below).

Signals use met1 to met4 only. met5 carries the block's power straps, which
cover at most a fifth of it, so your own met5 routes can cross the block
between the straps.

Power
-----

The supplies are ``vccd1`` and ``vssd1`` at 1.8 V. Connect them at the ends of
the block's met5 straps on the east and west edges. The feed points are the
204 strap ends listed in ``signoff/xtc_sources.toml`` (the ECO's grid is the
same, ``signoff/xtc_eco_sources.toml``), and B0's the 152 listed in
``signoff/xtc_b0_sources.toml``. The static IR-drop figures of the block
assume exactly those feed points.

The limit of 3% of the supply (54 mV) is shared between the levels, because
the drops add. Inside the block the worst rail drops, at the workload's power
with 4 mW for each SRAM:

==================================  ===============  ==========================
revision                            block            left for your grid
==================================  ===============  ==========================
A0 (frozen and ECO) and A1          0.53% (9.6 mV)   2.47% (44.4 mV)
B0                                  0.57% (10.2 mV)  2.43% (43.8 mV)
==================================  ===============  ==========================

Clocks and resets
-----------------

``clk_core`` (82.5 MHz) and ``hclk`` (50 MHz) are asynchronous, and every path
between them inside the block is bounded and synchronized. Drive each clock
from a buffer no stronger than ``sky130_fd_sc_hd__buf_4``, as the block was
timed with.

Hold each reset low for at least 200 ns with both clocks running. ``hresetn``
must be released synchronously to ``hclk``, as AHB-Lite requires.
``rst_core_n`` may change at any time, because the block synchronizes both of
its edges. After a core reset the corrector stays stopped until the register
file has loaded ``CTRL`` again, and the first event on the trace link is
dropped.

Links
-----

The event builder must discard every packet that is not 666 beats long or whose
last beat holds -32768 (0x8000) in any sample. After each core reset the block
sends one marker beat, -32768 in all four samples with ``tout_last``, which ends
any packet that the reset cut short. Corrected samples are clamped to
[-32767, 32767] and never take that code, so a packet that ends in the marker is
never an event, even when the reset landed after exactly 665 beats and the
packet is 666 beats long.

The input budgets assume 4.5 ns of the trace link's 12.12 ns period outside the
block on each side, and 6.0 ns on the output link. Both budgets count from the
mean clock arrival at the block's port registers.

Test
----

Hold ``scan_mode`` at 1 throughout test and at 0 in functional use. It bypasses
both reset synchronizers and holds every SRAM chip select inactive. The eight
chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are clocked by
``clk_core`` and chain 7 by ``hclk``. The SRAMs are not tested through scan.

``scan_en`` puts every scan flip-flop on its chain and opens every clock gate
through its test enable. Shift at 25 MHz on both clocks with ``scan_en`` at 1.
In a capture cycle, with ``scan_en`` at 0, each gate follows its functional
enable, so a register behind a closed gate keeps its value. Change ``scan_en``
only while both clocks are stopped low, and wait at least one shift period
(40 ns) before the next clock edge. Neither timed mode covers a change of
``scan_en``, so its delay through the block's buffer tree must settle within
that wait.

Revision register
-----------------

``REVISION`` (0x001C) reads 0xA0 in revision A0. Each of its bits 7 to 0 comes
from a ``sky130_fd_sc_hd__conb_1`` tie cell of its own, which the read
multiplexer takes without a register. A cell drives its bit from ``HI`` for a 1
and from ``LO`` for a 0, and its other pin is open.

===  =============================================  =====  ====
bit  instance in the netlist                        value  pin
===  =============================================  =====  ====
0    ``u_ahb.g_revision[0].u_revision_tie.u_cell``  0      LO
1    ``u_ahb.g_revision[1].u_revision_tie.u_cell``  0      LO
2    ``u_ahb.g_revision[2].u_revision_tie.u_cell``  0      LO
3    ``u_ahb.g_revision[3].u_revision_tie.u_cell``  0      LO
4    ``u_ahb.g_revision[4].u_revision_tie.u_cell``  0      LO
5    ``u_ahb.g_revision[5].u_revision_tie.u_cell``  1      HI
6    ``u_ahb.g_revision[6].u_revision_tie.u_cell``  0      LO
7    ``u_ahb.g_revision[7].u_revision_tie.u_cell``  1      HI
===  =============================================  =====  ====

To flip a bit in a later revision, move the net of that bit from one pin of its
tie cell to the other. The cell and every other cell stay where they are, and
both pins are on li1, so the change is in the interconnect only. In the
routed layouts of release 1.4, frozen and ECO alike, each bit's net leaves
its pin on li1 and goes up through an mcon to met1, and those of bits 1, 2,
4 and 6 also through a via to met2, so
a flip redraws li1, mcon and met1 at the cell, and via and met2 for those four
bits if their wiring above the cell changes. Diffusion, poly and the contacts
below li1 are untouched. The ties are ``dont_touch`` and fixed in place from
the scan stitch stage on, so the ECO keeps them where they are.

The synthesized netlist leaves each tie's unused pin on a net of its own with
no load, and the layout keeps that net unrouted.

Spare cells
-----------

Revision A0 holds about 1,550 spare cells for a later metal-only revision, in
clusters over the whole core (see the specification's floorplan section).
Every spare's name starts with ``spare_`` and no other instance's does, so
you can treat the class as a whole: the equivalence proofs take it out of the
netlist they read, and a netlist compare should do the same. The views of
each design hold a table of the spares (``xtc_spares.csv``: instance, cell,
region, x and y of the lower left corner in um, clock domain), made from the
final DEF by ``scripts/check_spares.py``. The tables of this release are also
committed as ``doc/spare_cells_frozen.csv`` and ``doc/spare_cells_eco.csv``.

A cluster's logic spares have every input on one of its two tie cells
(``conb_1``) and their outputs open. To use one, take its inputs off the tie
net and connect its output, by metal only. The spare flip-flops
(``sdfrtp_1``) are already on a clock leaf of their domain and on a scan
chain, with ``D`` tied low and ``RESET_B`` tied high. A change that uses one
moves ``D`` to the new logic and, if it needs a reset, ``RESET_B`` to the
domain's reset net. The chain stays whole.

Each region also holds a spare clock gate (``sdlclkp_4``) with a spare
``clkbuf_8`` beside it, every pin tied. A gate hung on a leaf net would add a
stage and late clock pins. Use it as a pre-leaf cell instead: connect its
``CLK`` to an upper-level net of the tree near it (an output of a
``clkplan_l3_*`` inverter), its ``GCLK`` to the spare ``clkbuf_8``, and the
registers that it gates to that buffer's output, so that they keep the depth
of every other leaf. Its ``SCE`` goes to ``scan_en`` and ``GATE`` to the new
enable.

Revision A1
-----------

Revision A1 is revision A0's ECO layout with a metal-only patch. It reads
0xA1 in ``REVISION``, adds ``IRQ_SET`` at 0x0018 and the sticky
``FRAME_ERRORS[16]`` (``OVERFLOW``), as the interface description gives them.
Software tells the revisions apart by ``REVISION`` alone. Every cell of A0's
ECO layout keeps its name, master, place and orientation in A1, and no cell is
added or removed.

The patch changes the connections of 11 spare cells, of the ``and4_1`` that
decodes the slave's fabric space (its ``D`` pin takes the net of its ``C``
pin, which drops the term that excluded word 6), of the ``D`` pins of
``IRQ_STATUS[1:0]`` and of ``answer_data[16]``, and of bit 0's tie cell. The
cells, the nets they join, their distances and the timing of each term are in
``eco/a1/patch_table.csv``. The eleven spares are listed in
``eco/a1/used_spares.txt``, which the equivalence proofs and the spare check
read. The spare flip-flop that holds ``OVERFLOW``
(``spare_adapt_3_sdfrtp_1_clk_core``) keeps its clock leaf and its place on
its scan chain, and its ``RESET_B`` joins the core clear net of the counters.

Only the wiring of the patch's nets changes. A net that gains a pin gets a
stub on met1 to met3 from the new pin to its nearest wire, a net that loses a
pin loses the branch that served it, and the new nets are routed on met1 to
met3. The exception is the tie nets of the four spare clusters used: their
met1 trunks run over the inputs of the spares, so that 72 of the 112 spare
inputs of the five nearest clusters had no access point while the trunks
stayed. Those tie nets are routed again within their clusters on met1 and
met2. Every other net, the clock nets and the grid keep their wiring exactly.

A1 changes these masks against revision A0's ECO layout, as the layer by
layer comparison of the two GDS files found them (``make check-a1-masks``):

=========  ==============  ===============  ==========
mask       shapes added    shapes removed   XOR, um2
=========  ==============  ===============  ==========
li1        28              20               0.000
mcon       28              20               1.387
met1       187             93               64.633
via        67              23               2.025
met2       176             40               191.170
via2       29              2                1.240
met3       57              3                125.302
=========  ==============  ===============  ==========

The li1 shapes are the enclosures of the new and removed contacts on cell
pins, so the li1 mask keeps its area. Every other layer, the base layers and
via3 to met5 among them, is the ECO's. In revision A1 bit 0 of ``REVISION``
is driven from its tie's ``HI`` pin, so the table above reads 1 for bit 0.

Revision B0
-----------

Revision B0 is a new base: every mask is new, and nothing of revision A0's or
A1's layout is reused. It has revision A1's register map and function, with
the two outcomes that the interface lists for B0 (one ``THRESH`` for each
event, and no other coefficient word changed by a fabric reset during a host
access). ``REVISION`` reads 0xB0 from the same eight tie cells (bits 4, 5 and
7 from ``HI``). B0 is synthesized and laid out on the updated kit, so it holds none of
the five withdrawn cells, and its parasitics and timing views come from the
extraction rules with 10% more capacitance on met1 to met4. It has no ECO stage
of its own.

B0 keeps A0's pin edges, layers and pin order in a die 527.68 um lower:

==================  =====================================  =====================================
item                revision A0 and A1                     revision B0
==================  =====================================  =====================================
die                 2,975.28 x 2,132.48 um (6.34 mm2)      2,975.28 x 1,604.80 um (4.77 mm2)
core                2,955.04 x 2,110.72 um                 2,955.04 x 1,583.04 um
``tin_`` (west)     y 1,376.66 to 1,466.42 um, met3        y 923.78 to 1,013.54 um, met3
``tout_`` (east)    y 1,018.98 to 1,108.74 um, met3        y 719.78 to 809.54 um, met3
AHB-Lite (north)    x 2,146.59 to 2,231.23 um, met2        the same x, on the north edge
scan (south)        x 1,232.11 to 1,247.75 um, met2        x 1,073.87 to 1,089.51 um, met2
``clk_core``,       x 48.99 and 49.91 um, met2             the same
``rst_core_n``
feed points         204 met5 strap ends                    152 met5 strap ends
                    (``signoff/xtc_sources.toml``)         (``signoff/xtc_b0_sources.toml``)
==================  =====================================  =====================================

When you replace A0 or A1 with B0, you change:

- the block's footprint and every pin's position (the trace input and output
  pins move down by 453 um and 299 um, the scan pins west by 158 um), so the
  channels to the trigger buffer and the event builder are routed again;
- the feed points of your grid, from B0's own list;
- the views: B0's set (``make views-b0``) is on the updated kit only, and its
  timing model, parasitics and LEF replace A0's or A1's whole;
- software that reads ``REVISION``, which sees 0xB0.

The constraints, modes, clocks, port budgets and the register map are A1's,
and so is the behaviour at the ports but for those two outcomes. B0's spare cells are listed in its own spare
table, and a later metal change of B0 starts from B0's final database.

Hand-off views
--------------

You get one set of views for the frozen design and one for the ECO on the
updated kit. ``make views`` writes the frozen design's set to
``build/views/frozen`` and, once the ECO's database ``build/eco/final.odb``
exists, the ECO's set to ``build/views/eco``. ``make views-eco`` makes the
second set alone. Both sets hold the same files, and none of them is kept in
the repository.

Revision A1 gets a third set, which ``make views`` writes to ``build/a1/views``
once A1's database ``build/a1/layout/final.odb`` exists (``make views-a1``
makes it alone). It is made on the updated kit like the ECO's and holds the
same files and three more:

=====================================  ==========================================================
file                                   contents
=====================================  ==========================================================
``xtc_spares.csv``                     the spare table, with the spares that A1 uses marked
``xtc_patch.csv``                      the patch table, as committed
``xtc_masks.rpt``                      the masks that differ from the ECO's GDS
=====================================  ==========================================================

The mask report is written only when no mask outside li1, mcon, met1, via,
met2, via2, met3 and the layers named in the patch table has changed, so a set
without it has failed.

=====================================  ==========================================================
file                                   contents
=====================================  ==========================================================
``xtc.gds``                            the layout as merged by the flow
``xtc.lef``                            abstract with the signal pins, met1 to met4 blocked over
                                       the whole block and the met5 straps as the supply pins
``xtc.v``                              netlist without supply pins
``xtc_power.v``                        netlist with ``vccd1`` and ``vssd1`` as ports and on
                                       every cell
``xtc_CORNER.lib``                     timing model at one corner
``xtc_CORNER.spef``                    parasitics at one corner
``xtc_func.sdc``, ``xtc_shift.sdc``    constraints of each mode
``xtc_pins.csv``                       pin order
=====================================  ==========================================================

CORNER is one of the three corners below. The supply pins are ``vccd1`` and
``vssd1`` on the met5 straps, as in the abstract's power pins and the Liberty's
``pg_pin`` groups. Neither netlist
contains the fill cells, because they have neither function nor devices. Taps
and decap cells are in both.

Corners
~~~~~~~

Every corner is extracted from the routed DEF with its own rules and timed
with its own cell library. The extraction is the same as in the block's
sign-off. OpenROAD reads the DEF on the kit's LEF views, whose cut layers
carry the kit's via resistances (9.3 ohm for mcon, 4.5 ohm for via, 3.41 ohm
for via2 and via3, 0.38 ohm for via4), and extracts it with the corner's
rules.

================  ======================  ================  ===================
corner            cell library            extraction        judged there
================  ======================  ================  ===================
``ss_100C_1v60``  ``ss_100C_1v60``        maximum RC        setup
``tt_025C_1v80``  ``tt_025C_1v80``        nominal RC        typical figures
``ff_n40C_1v95``  ``ff_n40C_1v95``        minimum RC        hold
================  ======================  ================  ===================

The sets of the ECO and of revision A1 take both from the updated kit, whose
libraries lack the withdrawn cells and whose rules carry 10% more capacitance
on met1 to met4. The SRAMs have a typical timing view only, which every corner
uses with a 10% derate, so every figure on a path through an SRAM is an
estimate.

Timing model
~~~~~~~~~~~~

Each Liberty file holds one cell, ``xtc``, in a library named after its corner
(for example ``xtc_ss_100C_1v60``), with that corner's nominal voltage and
temperature. It gives the clock tree delay from ``clk_core`` and ``hclk`` to
the registers, the minimum period and pulse width of both clocks, setup and
hold at every timed input and the clock-to-output delay of every output, all
in the functional mode.

Each model is written from the routed database in a session of its own, with
only that corner's cell library, the SRAM view and that corner's SPEF loaded.
With several corners loaded, every model gets the slow corner's
clock-to-output, which hides hold misses at the chip. The constraints are those of
``xtc_func.sdc`` without ``set_driving_cell``, because the tool counts the
driving cell into every arc. The clocks are propagated through the routed tree.

The models are timed on the SPEF files of the set, so their clock tree delays
are those that sign-off sees. The views of release 1.0 (``c580cf5``) took
their SPEF and models from the layout tool's own extraction, which reads the
clock insertion delay at ss about 0.2 ns lower. If you hold such a set,
build it again.

The setup, hold, period and pulse-width figures contain the block's on-chip
variation (5%, and 10% on the SRAMs). The clock tree and clock-to-output delays
do not, so your own derate of the ``xtc`` cell applies to them.

The model leaves out the following:

- Every path inside the block is left out, among them all paths between
  ``clk_core`` and ``hclk``. The block's sign-off bounds each of those to
  12.0 ns.
- The scan shift mode is left out. ``scan_mode`` and ``scan_en`` are held at 0
  and have no arcs. Time test with ``xtc.v``, the SPEF and ``xtc_shift.sdc``.
- The inputs that the block never reads (``tin_data`` bits 14, 15, 30, 31, 46,
  47, 62 and 63, and ``htrans[0]``) have no arcs.
- The exceptions on the reset synchronizers are lost, as described below.

The block bounds ``rst_core_n`` and ``hresetn`` into the first stage of their
``clk_core`` synchronizers with a maximum delay of 12.0 ns and no hold check.
The tool does not carry such an exception into the model, so both pins show
ordinary setup and hold arcs against ``clk_core``. Both resets may still change
at any time relative to ``clk_core``. Treat these two arcs at the chip as the
block does, with a maximum delay in place of setup and no hold check.

Constraints
~~~~~~~~~~~

The two SDC files stand alone. They are written out from the block's own
constraints on the routed database, with every number resolved and without the
procedures or file paths of the build. The port budgets count from the mean
clock arrival at the port registers, so each ``set_input_delay`` and
``set_output_delay`` names as its ``-reference_pin`` the register clock pin
nearest that mean at all three corners. The driving cell
(``sky130_fd_sc_hd__buf_4``) names no library, so the files serve every
corner. On the frozen design, with the set's SPEF, they gave a worst setup
slack at ss of +1.093 ns against +1.097 ns with the block's own constraints,
and the same worst hold slack at ff (+0.099 ns). The setup slack differs
because the reference pin is chosen over three corners and not one.

Pin order
~~~~~~~~~

``xtc_pins.csv`` lists every signal pin, edge by edge in the order west,
north, east and south, and along each edge from its south or west end.

===============  ============================================================
column           meaning
===============  ============================================================
``pin``          port name, one bit a row
``direction``    ``input`` or ``output``
``edge``         ``west``, ``north``, ``east`` or ``south``
``position_um``  distance of the pin's centre from the edge's south or west
                 end, in um
``layer``        ``met2`` or ``met3``
``x_um``         centre of the pin shape, in um from the block's origin
``y_um``
===============  ============================================================

======  =====  =======  =============================================
edge    pins   layer    ports
======  =====  =======  =============================================
west    67     met3     ``tin_`` trace input
north   93     met2     AHB-Lite, ``hclk`` and ``irq``
east    67     met3     ``tout_`` corrected output
south   20     met2     scan, ``clk_core`` and ``rst_core_n``
======  =====  =======  =============================================

Checks of the views
~~~~~~~~~~~~~~~~~~~

Each set ends with ``scripts/check_views.py``, which holds the views to each
other and prints what it compares. The LEF, the three Liberty files, both
netlists, the three SPEF files and the pin order must have the same pins by
name and direction, and the pin order the LEF's layer and shape for each.
Each Liberty file must be at the corner that its name gives, the abstract must
block met1 to met4 and carry the supplies on met5 alone, the capacitance must
fall from ss to tt to ff, and each SDC may name only the block's ports and no
procedure or file path. The check fails on a mismatch and on a missing or
unreadable file.

The check also holds the SPEF files to sign-off's extraction of the same
layout, which it reads from ``build/signoff/xtc/parasitics`` for the frozen
design, from ``build/signoff/xtc_eco/parasitics`` for the ECO and from
``build/a1/signoff/xtc_a1/parasitics`` for revision A1. Run
``make views`` after the sign-off runs, because a missing sign-off SPEF fails
the check. The following must hold:

- At every corner the views' SPEF has the same nets as sign-off's, and its
  total capacitance and total resistance are each within 1% of sign-off's.
- At ``ss_100C_1v60`` the layout tool times ``clk_core`` once on each file.
  The insertion delay and the arrival at every register and SRAM clock pin
  must agree within 20 ps.

Run 10 (commit ``ee9d18c``, release 1.0's layouts) gave these figures; on
release 1.2's layouts run 17 gave +0.000% on every total and 0.0 ps on every
sink, with insertion delays of 3.061 ns (frozen) and 3.189 ns (ECO) in both
files:

====================================  ====================  ====================
figure at ``ss_100C_1v60``            frozen design         ECO
====================================  ====================  ====================
total capacitance, views / sign-off   575.82 / 575.82 pF    633.85 / 633.85 pF
total resistance, difference          +0.000%               +0.000%
insertion delay, views / sign-off     3.481 / 3.481 ns      3.673 / 3.673 ns
largest difference of 8,842 sinks     0.1 ps                0.1 ps
====================================  ====================  ====================

At tt and ff the totals differ from sign-off's by less than 0.001% as well.

ECO on the updated kit
----------------------

The kit update withdraws ``sky130_fd_sc_hd__mux2_1``, ``__mux4_1``,
``__clkbuf_1``, ``__clkinv_1`` and ``__dlygate4sd1_1``, and raises the wire
capacitance of met1 to met4 by 10%. The ECO carries the frozen layout onto it
without moving the SRAMs or rebuilding the clock tree. ``make eco`` swaps each
withdrawn cell for an allowed one of the same function (``buf_1``, ``inv_1``,
``mux2_2``, ``dlygate4sd2_1``, and a wider cell where timing needs it),
repairs timing on the raised capacitance, routes only the nets that changed
and writes the database, DEF, netlist and GDS to ``build/eco``.

The ports, pins, pin order, outline and logic are those of the frozen design,
so both sets of views have the same pins and functions. Run 17 lists the
cells that the ECO of release 1.2 swapped, resized, added and moved. Its clock
tree is the frozen one; with the raised capacitance its insertion delay at ss
is 3.189 ns, within the 3.5 ns limit, so clock latency at the block's ports is
about 0.13 ns later than on the frozen design (3.061 ns). The Liberty files of
the ECO set carry it.
