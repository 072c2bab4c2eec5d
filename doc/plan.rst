Suining-XTC specification
=========================

Suining-XTC removes cross-talk and the preamplifier decay from the traces of a
36-segment germanium crystal and its core. It takes each validated event from
the front-end trigger buffer over a 64-bit valid/ready link, forms every
corrected channel from all 37 traces and one row of the inverse cross-talk
matrix, removes the preamplifier decay, and sends the corrected event out over a
second 64-bit link. On events in which only one segment fires, it also adapts
that segment's column of the matrix.

The block is one flat level, ``xtc``, on sky130 (``sky130_fd_sc_hd``) with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The core clock runs at 82.5 MHz
(12.12 ns). This page is the specification. The ports, registers and the
outcome of every conflicting request are given in the interface description
(*Suining-XTC interface*), which you verify against.

Sizes
-----

=======================  =============  =========================================
quantity                 value          derivation
=======================  =============  =========================================
channels                 37             segments 0 to 35, core 36
samples a trace          72             14-bit two's complement
input beats an event     666            37 x 72 / 4
lanes (``LANES``)        12             one trace bank read returns 12 samples
groups a channel         6              72 / 12
frame                    38 cycles      37 reads and one adaptation slot
correction               8,436 cycles   37 x 6 x 38
event bound              8,700 cycles   FIGURE ``event_cycles`` of the workload
events a second          9,770          82.5 MHz / (8,436 + fill)
planned size             38,000 cells   logic cells of the synthesized netlist
=======================  =============  =========================================

``LANES`` stays at 12. With 8 to 11 lanes each group of twelve samples needs two
passes, an event takes about 16,900 cycles, and the node's 6 kHz validated rate
is missed.

Number formats
--------------

=================  ====================================================
value              format
=================  ====================================================
sample x           14-bit two's complement, sign-extended to 16 bits
coefficient M      16-bit two's complement, 14 fraction bits
pole               16-bit unsigned, 16 fraction bits
gain               16-bit two's complement, 14 fraction bits
output sample y    16-bit two's complement, -32767 to 32767
=================  ====================================================

All arithmetic below is exact on integers. ``>>>`` is an arithmetic right
shift, which rounds towards minus infinity. ``satN(z)`` clamps z to the range of
an N-bit two's complement number, and ``sym16(z)`` clamps z to [-32767, 32767].

Event format and trace banks
----------------------------

An event is 666 beats of four consecutive samples of one channel, channel-major,
with ``tin_last`` on beat 665. Beat n carries samples 4(n mod 18) to
4(n mod 18)+3 of channel n div 18. Sample k of a beat is in
``tin_data[16k+13:16k]``, and bits ``[16k+15:16k+14]`` are ignored.

Six trace banks, TB0 to TB5, each hold two samples per 32-bit word. Sample s of
channel c in slot e is in bank ``(s mod 12) div 2``, half ``s mod 2`` (half 0 is
bits 15:0), word ``256e + 6c + s div 12``. Each input beat writes two banks
in one cycle through port 0. One read of the same word in all six banks returns
samples 12g to 12g+11 of a channel on the 192-bit trace read bus. A slot uses
222 of its 256 words. Port 1 of every bank is read only by the correction
pipeline.

Two slots let the next event stream in while the current one is corrected. The
corrector takes complete events in the order in which they arrived. A slot is
released to the input only after the last read of its last frame has been
captured.

Input framing
-------------

The input counts accepted beats from 0 and checks ``tin_last`` against beat 665.

- ``tin_last`` on beat 665 completes the event, which waits for correction.
- ``tin_last`` on an earlier beat is a framing error. The event is discarded,
  and the next accepted beat is beat 0 of a new event.
- Beat 665 without ``tin_last`` is a framing error. The event is discarded, and
  beats are dropped up to and including the next ``tin_last``.

After each core reset, beats are dropped up to and including the first
``tin_last``, because the link may be in the middle of an event. At most one
good event is lost this way. A discarded event is never corrected or used for
adaptation. Each framing error increments ``FRAME_ERRORS`` and sets
``IRQ_STATUS.FRAME_ERROR``.

``tin_ready`` is low while no slot is free, while the core domain is in reset,
and while the corrector is stopped (``CTRL.RUN`` is 0). It is high while
beats are being dropped, unless the corrector is stopped.

Coefficient store
-----------------

Two macros, CM0 and CM1, hold the inverse cross-talk matrix and each channel's
pole and gain.

=======================  ==========  ==========================  ============
content                  macro       word                        half
=======================  ==========  ==========================  ============
M[i][j], i even          CM0         19 (i div 2) + j div 2      j mod 2
M[i][j], i odd           CM1         19 (i div 2) + j div 2      j mod 2
pole of channel c        CM1         384 + c                     0
gain of channel c        CM1         384 + c                     1
=======================  ==========  ==========================  ============

Half 0 is bits 15:0 and half 1 is bits 31:16. M[i][37] does not exist, so the
high half of word 19 (i div 2) + 18 is never read. Other words are plain
storage for the host.

Port 1 of the coefficient macros serves the broadcast only. Port 0 serves three
requesters with fixed priority: parameter reads first, then the adaptation unit,
then the host. Port 0 never writes a word that port 1 is reading in the same
cycle, because adaptation writes happen only between events and host writes only
while the corrector is stopped and idle.

The clock of each macro port, in the coefficient macros and the trace banks
alike, runs only in the cycles in which that port is selected and during a core
reset and the cycle after it. The macro samples its inputs on the rising edge,
drives the read word from the falling edge and, in its simulation model, makes
``dout`` unknown one time unit after every rising edge of the port's clock. While
a port is closed its ``dout`` keeps what the port's last clocked cycle left: the
word of the last read, or an unknown value if that cycle was a write or an
unselected cycle of the reset window. You must not rely on ``dout`` after the
rising edge that ends the read cycle. The read-data register of the wrapper
(``p1_rdata``, and ``p0_rdata`` on CM0 and CM1) loads on that edge and
then keeps the word of the last read, or 0 after a core reset, until the next
read of its port.

Correction schedule
-------------------

Output channel i (0 to 36) is formed group by group (g = 0 to 5) in frames of 38
cycles. In cycle j (0 to 36) of frame (i, g) the sequencer reads word
``256e + 6j + g`` of all six trace banks and the word of CM(i mod 2) that holds
M[i][j], and lane l accumulates M[i][j] times sample 12g+l of trace j. Cycle 37
is the adaptation slot. Frames follow each other without gaps while the output
has room. An event takes 37 x 6 x 38 = 8,436 cycles plus the pipeline fill.

The coefficient path counts seven clock edges from the sequencer's read address
register (edge 0).

====  ====================================================================
edge  register
====  ====================================================================
0     read address in the sequencer
1     the macro samples the address
2     read-data register beside the macro (the macro drives its data after
      the falling edge)
3     broadcast register near the lanes
4     lane operand register (the trace sample reaches it at this edge too)
5     multiplier pipeline register
6     product register
7     accumulator
====  ====================================================================

The coefficient path is a plain seven-stage pipeline, so every stage is timed in
one cycle with no multicycle path. Each accumulate is one 40-bit addition in one
cycle. For lane l in frame (i, g), with s = 12g + l::

    acc  = sum over j = 0..36 of M[i][j] * x_j[s]
    v[s] = sat18((acc + 8192) >>> 14)

The twelve values v of a frame go to the deconvolution stage as one group.

Deconvolution
-------------

The deconvolution stage processes each channel's 72 values v[0] to v[71] in time
order. The baseline is the mean of the first eight corrected values, all of
which arrive in frame (i, 0)::

    bv   = (v[0] + ... + v[7]) >>> 3
    u[n] = v[n] - bv                       u[-1] = u[0]
    p[n] = u[n] - ((pole * u[n-1]) >>> 16)
    y[n] = sym16(y[n-1] + ((gain * p[n]) >>> 14))     y[-1] = 0

y[n] is the output sample, and y[n-1] is the clamped value of the sample before.
The clamp is symmetric, so the code -32768 (0x8000) never occurs in corrected
data and is left to the reset marker. pole and gain are channel i's, read from
CM1 through port 0 before the channel's first frame reaches the stage.

Output link and credits
-----------------------

The packer sends four samples a beat, channel-major and in time order, sample k
in ``tout_data[16k+15:16k]``, 666 beats an event, with ``tout_last`` on the
last. The output FIFO holds 8 beats (32 samples).

The sequencer keeps a credit count of free FIFO samples, 32 after reset. A frame
start takes 12 credits, each beat sent returns 4, and a frame starts only with at
least 12 credits. Back-pressure therefore stalls whole frames, never splits one,
and counts the frames that are still in the pipeline.

After each core reset, before any event, the packer sends one marker beat with
-32768 in all four samples (``tout_data`` 0x8000_8000_8000_8000) and
``tout_last`` high. The receiver ends any packet there. It discards every packet
that is not 666 beats long or whose last beat holds -32768 in any sample, so an
event that a core reset cut short is never joined to the next one or kept. This
holds wherever the reset lands. After exactly 665 beats of an event the marker
is beat 666 of the packet, which is discarded by its code. After all 666 beats
the event is kept and the marker alone is discarded.

Classification
--------------

The input classifies each event as it arrives. For each trace c::

    b_c = (x_c[0] + ... + x_c[7]) >>> 3
    a_c = ((x_c[64] + ... + x_c[71]) >>> 3) - b_c

The 37 baselines b_c stay with the slot. An event is single-segment, with hit
segment k, when exactly one segment c in 0 to 35 has a_c >= ``THRESH`` and the
core has a_36 >= ``THRESH``. Every trace of an event is compared with the
``THRESH`` in force when the event's first beat is taken.

Adaptation
----------

An event is selected for adaptation when its first frame starts, and only if
``CTRL.ADAPT_EN`` is 1, the event is single-segment, and the adaptation unit
holds no sums, no division in progress and no pending write. A single-segment
event that is not selected only because the unit is busy increments the skip
count (``ADAPT_COUNT.SKIPPED``). When it selects an event, the adaptation unit
copies ``CTRL.RATE`` and uses that copy until the column has been written.

During frame (i, g) of a selected event each lane keeps two operands, taken from
the trace read bus as the traces pass::

    alpha_i = x_i[s] - b_i        alpha_k = x_k[s] - b_k

In the frame's slot cycle each lane multiplies them, the cross-lane adder tree
adds the twelve products, and the adaptation unit accumulates::

    S_i = sum over s = 0..71 of alpha_i * alpha_k

for every channel i from 0 to 36, so S_k is the denominator. After the event's
last frame, for each segment i from 0 to 35 other than k, in increasing order,
the unit reads row i through port 0 and computes::

    N_i    = sum over j = 0..36, j != k of M[i][j] * S_j
    q      = N_i / S_k, truncated towards zero, clamped to [-32768, 32767]
    target = sat16(-q)
    d      = target - M[i][k]
    r      = lfsr & (2^rate - 1)
    M'[i][k] = M[i][k] + ((d + r) >>> rate)

The target is the value of M[i][k] that leaves corrected channel i without any
component that follows segment k. It counts every other term of row i, the core
term included, because the core carries the hit segment's full charge. With
``r`` uniform over 0 to 2^rate - 1, the mean step equals d / 2^rate exactly, so
small corrections are neither lost nor biased by the 14 fraction bits.

``lfsr`` is a 16-bit Fibonacci register with feedback
``lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]`` shifted in at bit 0. It is
0xACE1 after a core reset and advances once after each entry is computed.

M[k][k] and the core row M[36][k] are never updated. If S_k is zero, the update
is abandoned and nothing is written.

The 35 new entries are written through port 0 as soon as the sequencer is
between events, and always before the next event's first frame. The sequencer
does not start an event while a write is pending. A completed write increments ``ADAPT_COUNT.UPDATES`` and
sets ``IRQ_STATUS.ADAPT_DONE``. The computation takes at most 4,000 cycles. In
back-to-back streaming the event after a selected one therefore finds the unit
busy, and the one after that can be selected again.

Run, stop and idle
------------------

``CTRL.RUN`` starts and stops the corrector. While it is 0, ``tin_ready`` is
low, the event in correction is completed, and no new event starts. Complete
events that wait in a slot are corrected after the next start. The corrector is
idle when ``RUN`` is 0, no event is in correction or in the output pipeline, up
to its last beat leaving on ``tout_``, and the adaptation unit holds no sums,
division or pending write. A stop therefore completes a pending update,
division and write included, before ``STATUS.IDLE`` rises.

Host access
-----------

The host reaches the block through a 32-bit AHB-Lite slave on ``hclk``. Word
accesses are the only ones accepted. The host can read the coefficient store at
any time outside a core reset, and write it only while the corrector is stopped
and idle. Otherwise the slave answers with an ERROR response. The register map
and every conflict are in the interface description.

Revision
--------

``REVISION`` (0x001C) gives the silicon revision in bits [7:0], 0xA0 in revision
A0, 0xA1 in revision A1 and 0xB0 in revision B0. Each of the eight bits is driven by a ``sky130_fd_sc_hd__conb_1`` tie cell
of its own (``u_ahb.g_revision[n].u_revision_tie.u_cell`` for bit n), taken
from ``HI`` for a 1 and from ``LO`` for a 0, with the other pin left open. The
read multiplexer of the slave takes the eight tie outputs directly, with no
register between. A later revision flips a bit by moving that cell's output
connection from one pin to the other, which changes metal only. Synthesis and
layout must therefore keep the eight cells and their nets, and must not fold
their values into the multiplexer.

Revision A1
-----------

Revision A1 is made from revision A0's ECO layout by metal alone, with A0's
spare cells and revision ties. It changes three things, and nothing else.

- ``REVISION`` reads 0xA1: bit 0's tie cell drives its net from ``HI``.
- ``IRQ_SET`` (0x0018) is a write-1-to-set register of the fabric domain. A
  write in which bit n of ``hwdata`` is 1 sets ``IRQ_STATUS`` bit n (n = 0, 1)
  in the same way as that bit's event, through the same register. The address
  decode of the slave takes all eight words of the fabric space, so the
  address no longer answers ERROR, and a read of it returns 0.
- ``FRAME_ERRORS[16]`` (``OVERFLOW``) is a register of the core domain, cleared
  by a core reset with the counters beside it and set by a framing error that
  arrives while the count is 0xFFFF. The counter read selects it with the count.

The RTL of revision A1 is revision A0's with one patch applied to the slave and
the crossings, kept with the ECO scripts and applied to a copy at build time.
How the patch maps onto spare cells, and which masks it changes, is in the
integration notes.

Revision B0
-----------

Revision B0 has revision A1's function, and ``REVISION`` reads 0xB0. It is a
new base: synthesized and laid out anew, with every mask new, on the updated
kit, in an outline about a quarter smaller than revision A0's. Its RTL is
revision A1's with B0's patch (``b0/rtl.patch``) applied to a copy at build
time. The patch changes the revision value, leaves the held buses of the
crossing out of the fabric reset (see Crossings), and has the input take
``THRESH`` with each event's first beat (see Classification). The register map
and the resets are revision A1's, and the interface lists the outcomes in which
B0 differs.

B0 uses the updated kit from synthesis on. No stage may use the five withdrawn
cells, and every extraction uses the rules with 10% more capacitance on met1 to
met4. B0 has no ECO stage of its own.

The outline is counted as revision A0's was (see Floorplan), at 60% starting
utilization. B0's synthesis on the updated kit gives 42,084 standard cells of
530,863 um2 with scan flip-flops, so the eight SRAMs (2,276,308 um2) and the
cells need a core of 4,678,618 um2, against A0's 6.24 mm2. The outline stays
as it was fixed: the mended RTL of release 1.7 gives 42,062 cells of
531,903 um2, 60.03% of that core. The pin edges, modes, clocks and ports are
revision A0's.

B0's layout stages read a settings file of their own (``flow/config_b0.tcl``,
and ``flow/clock_config_b0.tcl`` for the clock tree), so that A0's and A1's
stages are unchanged and rebuild their results byte for byte.

Revision B0's floorplan
~~~~~~~~~~~~~~~~~~~~~~~

B0 keeps A0's arrangement with a lower centre channel. The core is A0's width
and 582 rows tall, 2,955.04 x 1,583.04 um (1.87:1, 60.0%), and the die
2,975.28 x 1,604.80 um (4,774,729 um2). A column form at 1.95:1 was compared at
global placement and global route and not taken, because its routes left the
tracks and the router expected 1,678 detailed routing violations in it, where
it expected none in this arrangement (run 40).

Each trace bank's lane pair needs a band of at least 205 um in front of the
bank's read side (20 um halo, 25 um read band, 160 um lane band), and 250 um
more where the band faces a coefficient macro. In B0 the banks' read sides
face each other across a centre channel of 549.46 um, against the 410 um that
two bands need. The floorplan measures every band before it places anything
else, and stops with the band and its width where one is short.

No cell stands in a gap where the control sides of two macros face each other
(a control side carries a chip select and no data). The floorplan takes the
rows out of those gaps, widened to whole rows and sites, before tapping, and
blocks them. There are five: between the two macros of each row pair
(TB0-TB1, TB1-TB2, TB3-TB4, TB4-TB5) and between CM0 and CM1.

The coefficient column is 1,466 um tall with its halos in a 1,583 um core, so
wires between the lanes and the east strip can cross it only between its two
macros. The macros stand 144.9 um apart (a whole number of met5 strap pitches
apart, as in A0), the deconvolution stage sits west of the column between the
lane bands, and the adaptation unit sits in the east strip along the
macros' port 0, which it writes. Only the deconvolution stage's sample stream
and the adaptation unit's sums then cross. The input logic's region is 800 um
long, because the lane bands at the west end are 139.5 um apart. The core
reset synchronizer stands at the east end of the input region on the channel's
centre line, about 1.6 mm from its pin, where both the pin's half-period path
and the release to the north-east corner fit.

Clocks
------

=========  ===========  ==============================================
clock      frequency    domain
=========  ===========  ==============================================
clk_core   82.5 MHz     the whole datapath, the core side of crossings
hclk       50 MHz       AHB-Lite slave and the fabric side of crossings
=========  ===========  ==============================================

The clocks are asynchronous. Five units run on clocks gated by
``sky130_fd_sc_hd__sdlclkp`` cells: the lanes, the deconvolution stage, the
adaptation unit with its divider and the cross-lane sum, the baseline ring of
the input, and the output packer. The lanes' and the deconvolution stage's gates
are open while frames run and for a drain time after the last one, long enough
for the last sample to leave the stage behind them. The adaptation gate is open
while the unit works on a selected event and for a short drain time after it.
The ring and packer gates are open only in the cycles in which their registers
can change. Every gate is also open during a core reset and for a few cycles
after it, so every register behind it is cleared. Each SRAM port's clock is
gated too, open in the cycles in which the port is selected and in the cycle
after, and so are the registers that take each macro's read data. The exact
cycles are given under Scan and clock gates.

Crossings
---------

=======================  =========  ============================================
crossing                 direction  scheme
=======================  =========  ============================================
register copies          to core    held bus, request and acknowledge
coefficient and counter  both       held request, held answer, request and
access                              acknowledge; ``hreadyout`` stays low
status (idle, in reset)  to fabric  two-flop synchronizer of a level
interrupt events         to fabric  toggle with acknowledge; events that meet
                                    in flight merge
fabric reset             to core    reset synchronizer
=======================  =========  ============================================

The held buses to the core change only with their request and are not cleared
by the fabric reset, so the core never copies a bus that is changing. The held
answer is cleared by the fabric reset only after ``hresetn`` has cleared the
fabric side that takes it. Every crossing path is bounded by ``set_max_delay``
of at most 12.0 ns, the specification's limit, with the hold check removed.

Resets
------

``rst_core_n`` resets the core domain. It is sampled by a two-flop reset
synchronizer on ``clk_core``, so both its assertion and its release act two
clock edges later, in step with the clock. The registers that drive the
coefficient macros therefore never change inside a macro's setup and hold
window, and a core reset never corrupts the stored matrix.

``hresetn`` resets the fabric domain. It is released synchronously to ``hclk``
by the AHB-Lite protocol, so it clears the slave directly and the slave answers
a transfer in the first cycle after it rises. A second reset synchronizer
carries it into the core domain.

==========================  ===================================================
reset                       effect
==========================  ===================================================
core reset alone            Both slots are emptied and the sequencer stops. The
                            lanes, the output FIFO, the credits, the counters,
                            the random generator and any adaptation state are
                            cleared. The SRAM contents are kept. The core's
                            register copies return to their reset values and
                            are loaded again from the register file when the
                            core leaves reset. The fabric side answers every
                            access that needs the core with ERROR while it sees
                            the core in reset, and ends an access in flight with
                            ERROR.
fabric reset alone          The register file and the interrupt status are
                            cleared. A synchronized copy returns the core's
                            register copies to their reset values, so the
                            corrector stops after the event in progress and
                            completes any pending update with the rate that it
                            copied. Counters and the adaptation unit's copy
                            of the rate are kept.
both together               Each domain as above.
==========================  ===================================================

Each reset must stay asserted for at least 200 ns with both clocks running. That
is 10 cycles of ``hclk`` and 16 of ``clk_core``, enough for the other domain's
synchronizers and every handshake to clear.

Scan and clock gates
--------------------

Every flip-flop is a scan flip-flop except the first stage of each
synchronizer. Eight chains are stitched by placement. Chains 0 to 6 hold
``clk_core`` flip-flops and chain 7 holds ``hclk`` flip-flops, so no chain needs
a lockup latch, and the chains of ``clk_core`` are balanced. ``scan_mode`` is
held at 1 throughout test. It bypasses the reset synchronizers and holds every
SRAM chip select inactive.

``scan_en`` drives the scan enable of every scan flip-flop and the test enable
(``SCE``) of every clock gate. While it is 1 every gate is open, so each shift
edge reaches every flip-flop of the chains. In a capture cycle it is 0, and each
gate follows its functional enable, as in use. The shift mode times both clock
ports at 25 MHz with ``scan_en`` at 1, and the functional mode holds it at 0.
Neither mode times a change of ``scan_en``. The test program changes it only
between shift and capture, with both clocks stopped low, and waits at least one
shift period (40 ns) before the next clock edge, so the change has settled at
every gate and flip-flop through its buffer tree.

In functional mode each gate follows an enable formed from registers of
``clk_core``, never from an input port. ``lane_clk_en``, ``deconv_clk_en`` and
``adapt_clk_en`` are registers in the sequencer. ``ring_clk_en`` in
``xtc_tin`` and ``tout_clk_en`` in ``xtc_tout`` are the OR of the load
conditions of the registers behind them, so they need no drain time. A register
that decides when a gate opens is either on the free-running clock or behind the
gate and unable to change while it is closed (``adapt_busy``, ``tout_valid``).

A cycle is active for a gate when the condition in its row holds. An enable is
high in a cycle exactly when that cycle or one of the drain-time cycles before
it is active, or when the cycle is among the first cycles after a core reset
that the last column counts, and low in every other cycle. A frame takes the 38
cycles in which ``frame_on`` is high.

=============  ======================  =================  ========================  ============================  ================  =============
gate           registers behind it     enable             active cycle              drain time                    enable low from   after a core
                                                                                                                                    reset
=============  ======================  =================  ========================  ============================  ================  =============
lanes          2,856 bits: the lanes   ``lane_clk_en``    ``frame_on`` high         15 cycles (``LANE_DRAIN``)    the 16th cycle    16 cycles
               with their broadcast                                                                               after the last    open
               and baseline copies                                                                                active cycle
deconvolution  383 bits: the           ``deconv_clk_en``  ``frame_on`` high         63 cycles (``DECONV_DRAIN``)  the 64th cycle    64 cycles
               deconvolution stage                                                                                after the last    open
                                                                                                                  active cycle
adaptation     2,915 bits: the         ``adapt_clk_en``   ``select`` or             3 cycles (``ADAPT_DRAIN``)    the 4th cycle     4 cycles
               adaptation unit                            ``adapt_busy`` high                                     after the last    open
               (2,453), its divider                                                                               active cycle
               (122) and the
               cross-lane sum (340)
baseline ring  1,036 bits:             ``ring_clk_en``    ``take_c`` with           none                          the first cycle   3 cycles
               ``base_ring``, 2 slots                     ``beat_c`` = 1, or                                      without a load    open
               of 37 baselines of 14                      ``base_rotate``
               bits
packer         583 bits: the packer,   ``tout_clk_en``    ``sample_valid``,         none                          the first cycle   3 cycles
               the FIFO and the                           ``tout_valid``,                                         in which all of   open
               output register                            ``marker_pending``,                                     them are low
                                                          ``marker_out`` or
                                                          ``beat_sent`` high, or
                                                          a FIFO count above 0
=============  ======================  =================  ========================  ============================  ================  =============

The lanes' and the deconvolution stage's enables rise in the first cycle of a
frame, because the sequencer knows one cycle ahead that a frame starts. Between
events, while the corrector is stopped and while it is idle, no frame runs, so
both gates close at the cycles in the table. A stall of the output that holds
the next frame back for longer than a drain time closes that gate as well.

The adaptation enable rises in the cycle in which ``select`` is high, because
the sequencer forms it one cycle ahead from the same choice of event. The gate
then stays open through the sums, the division and the column write, including
any wait for ``write_allow`` between events, and closes 3 cycles after
``adapt_busy`` falls, once ``update_done`` and the multiplier's last stage have
settled. It stays closed through every event that is not adapted, because the
cross-lane sum loads its channel and final flag only together with a valid
product.

The ring gate is open only in the cycles in which a baseline enters a slot (the
beat-1 take) or the sequencer rotates one (``base_rotate``), which is 37 cycles
as an event arrives and 37 while it is corrected. The rest of the input unit stays on ``clk_core``,
because it drives ``tin_ready`` through stops and resets.

The packer gate is open while a sample arrives, while a beat waits in the FIFO
or in the output register, while the reset marker is pending or out, and in the
cycle after a beat leaves, while ``beat_sent`` returns its credits. A beat can
leave only while ``tout_valid`` is high, so ``tout_ready`` takes no part in the
enable. If you hold ``tout_ready`` low, the gate stays open for as long as
``tout_valid`` waits.

During a core reset every enable is high, and each stays high for the number of
cycles in the last column after it.

Each SRAM wrapper (``xtc_sram``) also gates every macro port and every
read-data register, as the next table gives. The read-data register has a gate
of its own so that the clock tree can match it to the slower gated macro pin.
``reset_window`` is high during a core reset and in the first cycle after it.

.. table:: SRAM port gates

   ==================  ==========  ======================  ================================  ====  =====  ======================  ==================
   gate                instances   behind each gate        enable high                       lead  drain  enable low from         reset
   ==================  ==========  ======================  ================================  ====  =====  ======================  ==================
   ``u_p0_clk_gate``   8           macro pin ``clk0``      ``p0_clk_en``: ``p0_en``,         0     1      the second cycle        open, and for one
                                   (port 0)                ``p0_accessed`` or                             without ``p0_en``       cycle after it
                                                           ``reset_window``
   ``u_p1_clk_gate``   8           macro pin ``clk1``      ``p1_clk_en``: ``p1_en``,         0     1      the second cycle        open, and for one
                                   (port 1)                ``p1_read_issued`` or                          without ``p1_en``       cycle after it
                                                           ``reset_window``
   ``u_p1_data_gate``  8           ``p1_rdata``,           ``p1_data_clk_en``:               0     0      the first cycle that    open, and for one
                                   32 flip-flops           ``p1_read_issued`` or                          does not follow a       cycle after it
                                                           ``reset_window``                               port 1 read
   ``u_p0_data_gate``  2 (CM0,     ``p0_rdata``,           ``p0_data_clk_en``:               0     0      the first cycle that    open, and for one
                       CM1)        32 flip-flops           ``p0_read_issued`` or                          does not follow a       cycle after it
                                                           ``reset_window``                               port 0 read
   ==================  ==========  ======================  ================================  ====  =====  ======================  ==================

A port gate stays open for one cycle after the port's last access
(``p0_accessed`` and ``p1_read_issued`` are the chip selects of the cycle
before). The macro registers its chip select on the rising edge and keeps the
selected row's word line and its sense or write enable on while the clock is
low, which its netlist shows and its behavioural model and timing view do not.
Without that edge a port would rest selected on its last row until its next
access, with the other port free to write that row. The deselect edge costs
one clock edge a burst of accesses.

Floorplan
---------

The outline is a rectangle 1.4 wide to 1 tall. The starting utilization of 45%
is the standard-cell area of the synthesized netlist with scan flip-flops plus
the area of the eight SRAMs, divided by the core area as OpenROAD's
``initialize_floorplan`` counts it. The outline was fixed at RTL freeze from the
measured cell area (529,490 um2 of standard cells and 2,276,308 um2 of SRAM):
a core of 2,955.04 x 2,110.72 um inside a die of 2,975.28 x 2,132.48 um
(6.34 mm2). The floorplan takes these sizes as settings, so later netlists keep
the outline, and the utilization check reports the share that the current
netlist fills.

The trace banks stand in two rows of three. The south row is in R0 and the north
row in MX, so port 1 (read data on the macro's top edge) of all six faces the
centre channel, where lanes 2b and 2b+1 sit against bank b. Port 0 faces the
outer channels, which carry the write buses from the input. The two coefficient
macros stand one above the other in a column at the east end of the centre
channel, turned R90 so that port 1 faces west toward the lanes. The width needed
is 3 x 683.1 + 416.5 + 3 x 60 + 2 x 20 = 2,686 um. Each SRAM keeps a 20 um
placement halo and neighbours stand at least 60 um apart. The deconvolution
stage, the packer and the ``tout`` pins use the strip east of the coefficient
macros.

Pins are on met2 on the north and south edges and on met3 on the east and west
edges, in bus order: trace input on the west, corrected output on the east,
AHB-Lite on the north, scan on the south, and ``clk_core`` with ``rst_core_n``
at the south-west corner.

Spare cells
~~~~~~~~~~~

Revision A0 carries spare cells, so that a later revision (A1) can change the
function by metal alone on A0's ECO database. What A1 will change is not known,
so the spares are spread for a small change in any unit and either clock
domain. They are placed by the spare stage after global placement, legalized by
the scan stitch stage with the rest and fixed there, and no later stage or the
ECO may remove, resize, swap or move them.

A cluster holds one cell of each kind below and two tie cells (``conb_1``).

==================  ===========================================================
kind                reason
==================  ===========================================================
``inv_2``,          inversion, and a stronger driver where a fix adds load
``inv_4``
``nand2_2``,        the general gates, in the two drive strengths of most of
``nand2_4``,        the logic
``nor2_2``,
``nor2_4``
``a21o_2``          an AND-OR, the common form of a select or a set term
``o21a_2``          an OR-AND, the common form of a qualified clear
``xor2_2``,         parity, compare and counter terms
``xnor2_2``
``mux2_2``          a select, in the smallest mux2 that the kit update keeps
``buf_8``           drives about 300 um of met2 or met3 within a fraction of
                    the 12.12 ns period
``sdfrtp_1``        the design's register: asynchronous reset and scan
==================  ===========================================================

Every input is tied low, the flip-flops' ``RESET_B`` high, and every output
is open. Each region also holds one spare clock gate (``sdlclkp_4``, the cell
of ``xtc_clk_gate``) with a ``clkbuf_8`` beside it, every pin tied and off the
tree. No kind is one that the kit update withdraws.

The clusters are shared out by region, from each region's logic cell count at
global placement. A cell whose name has no unit counts for the region of its
nearest named cell. The stage first covers every logic cell and every port
within 200 um with as few clusters as it can, and then the rest of the free
area within 230 um, because later stages add buffers where no cell stands
yet. Each cluster is named for a region with cells in its reach, the region
furthest under its share first. A region under its share gets more clusters
among its own cells while the total is under 2% of the standard cells. The 50 um left of the 250 um
reach below is for legalization and for the cells that later stages add.

==========  ==================================  ===========  ========
region      units                               logic cells  clusters
==========  ==================================  ===========  ========
input       ``xtc_tin``                         3,930        7
lanes       lanes, cross-lane sum, bank         28,504       49
            wrappers
output      deconvolution stage, packer         5,829        10
adapt       adaptation unit, divider            12,002       19
seq         sequencer                           789          2
coef        coefficient store                   1,101        12
host        AHB-Lite slave, register file,      1,807        4
            fabric side of the crossings
==========  ==================================  ===========  ========

The table gives run 24's counts at global placement. The cover needs 103
clusters, more than the 83 that 2% of the 53,713 standard cells would give,
so no region gets clusters beyond the cover. The coefficient store's small
logic sits beside the two turned macros and the east strip, where clusters
cover free area that no other region reaches.

Clusters stand in the outer channels, the centre channel, the gaps between
bank columns (as a column of cells) and the east strip. None stands on a macro
or its halo, or on the trunk corridor of ``clk_core``, which the floorplan
fixes as a keep-out: from the pin along the south channel, up the gap between
TB0 and TB1 and along the foot of the centre channel to the middle of the core.
That gap is too narrow for a cluster beside the trunk, so it holds no cells at
all.

Every logic kind must lie within 250 um (Manhattan, between cell centres) of
every logic cell, and a spare flip-flop of each clock domain within 250 um of
every register of that domain. A ``clk_core`` flip-flop stands in each cluster,
and ``hclk`` ones in as few clusters as reach every ``hclk`` register.

The spare flip-flops are created before the scan chains are stitched, so the
chains of their own domain take and balance them. They are not gated and not
``dont_touch``. Most registers sit behind clock gates, so a free-running leaf
is often far away. A spare flip-flop within 100 um of one hangs on it. Any
other gets a branch of its own once the tree's levels stand and have been
sized: a pre-leaf buffer beside the nearest cell of the nearest upper-level
net and a leaf beside the flip-flop, sized so that its clock lands near the
median register's. Either way it has the depth of
every other register and counts in the clock check like any register. Every
other spare, every tie and every tie net is ``dont_touch``.

Spare instances are named ``spare_<region>_<cluster>_<cell>`` and no other
instance starts with ``spare_``.

Revision B0 changes three things. Every spare has a tie cell of its own
beside it, so that no tie net runs over another spare's inputs and every input
keeps a place where a via can land (revision A0's frozen layout leaves 906
of its 2,710 tied inputs without one). Spare flip-flops stand only in the
fewest clusters that put one of each domain within 220 um of every register
of the domain, and every one of them hangs on a branch of its own added after
the tree is sized. Their clock branches must take at most 1.0 mW, against the
1.99 mW of revision A0's.

Clock tree and power grid
-------------------------

``clk_core`` enters at the south-west corner. A trunk carries it to the centre
of the lane channel, and a balanced tree spreads from there over both rows. Each
SRAM clock pin is driven from the same leaf level as its read-data register and
arrives no later than that register's clock. The insertion delay must be at
most 3.5 ns and the skew at most 0.7 ns over all ``clk_core`` sinks, SRAM clock
pins included, at every corner.

In revision B0 the trunk keeps out of every macro and every blocked gap. It
runs up the west edge to the foot of the centre channel and along it to the
middle of the core, where the lane areas join. Every clock cell that the plan
or an SRAM pin puts on a macro, its halo or a blocked gap is taken to the
nearest free place before legalization, so that a gate and its driver stay
together, and no part of an upper level spans the coefficient column, so that
no branch crosses it twice. The tree is held to 3.5 ns of insertion and
0.65 ns of skew at the tree stage.

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, and
reaches each SRAM's met4 ring from met5. The met5 straps cover at most a fifth
of met5. For static IR drop the supplies are fed at the ends of the met5 straps
on the east and west edges, each SRAM adds 4 mW, and every rail must stay within
3% of its supply.

Timing budgets
--------------

Setup is judged at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% OCV and 0.36
ns of setup and 0.05 ns of hold uncertainty. A macro read leaves the half cycle
after the falling edge, 6.06 ns, for the access, the wire to the read-data
register, its setup and the uncertainty. The SRAMs have a typical view only, so
that path keeps at least 2 ns of slack, and every figure that rests on it is an
estimate. Placed timing at ss must be within 5% of the period before the clock
tree. The frozen design keeps at least 0.3 ns of setup slack at ss.

==========================  =========  =========  ===========
interface                   input      output     against
==========================  =========  =========  ===========
trace link (``tin_``)       4.5 ns     4.5 ns     clk_core
output link (``tout_``)     6.0 ns     6.0 ns     clk_core
AHB-Lite (``h*``, ``irq``)  9.0 ns     9.0 ns     hclk
==========================  =========  =========  ===========
