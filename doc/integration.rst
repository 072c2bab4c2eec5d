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

The pin order of the hand-off is written by the flow with the other views.

Signals use met1 to met4 only. met5 carries the block's power straps, which
cover at most a fifth of it, so your own met5 routes can cross the block
between the straps.

Power
-----

The supplies are ``vccd1`` and ``vssd1`` at 1.8 V. Connect them at the ends of
the block's met5 straps on the east and west edges. The static IR-drop figures
of the block assume exactly those feed points, at most 3% of the supply on
each rail inside the block. The limit is shared between the levels, so keep the
chip's own drop to the feed points within what remains of your budget.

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
both reset synchronizers, opens the clock gates and holds every SRAM chip
select inactive. The eight chains run from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by ``hclk``. Shift at
25 MHz on both clocks with ``scan_en`` at 1. The SRAMs are not tested through
scan.
