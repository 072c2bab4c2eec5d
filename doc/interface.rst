Suining-XTC interface
=====================

This page gives what is seen at the ports and in the registers of ``xtc``,
fully enough to verify the block from. The behaviour behind it is in the
specification (*Suining-XTC specification*).

Ports
-----

=====================  =====  ======  ========  ========================================
port                   dir    width   clock     function
=====================  =====  ======  ========  ========================================
clk_core               in     1                 core clock, 82.5 MHz
rst_core_n             in     1       clk_core  core reset, active low
tin_valid              in     1       clk_core  trace beat valid
tin_ready              out    1       clk_core  trace beat accepted when valid and ready
tin_data               in     64      clk_core  four 14-bit samples, one in each 16 bits
tin_last               in     1       clk_core  last beat of an event (beat 665)
tout_valid             out    1       clk_core  corrected beat valid
tout_ready             in     1       clk_core  corrected beat accepted when valid and ready
tout_data              out    64      clk_core  four 16-bit corrected samples
tout_last              out    1       clk_core  last beat of an event, or the reset marker
hclk                   in     1                 fabric clock, 50 MHz
hresetn                in     1       hclk      fabric reset, active low
hsel                   in     1       hclk      AHB-Lite select
haddr                  in     16      hclk      byte address
htrans                 in     2       hclk      transfer type
hwrite                 in     1       hclk      write
hsize                  in     3       hclk      transfer size (only 3'b010 is accepted)
hready                 in     1       hclk      previous transfer complete
hwdata                 in     32      hclk      write data
hrdata                 out    32      hclk      read data
hreadyout              out    1       hclk      transfer done
hresp                  out    1       hclk      0 OKAY, 1 ERROR
irq                    out    1       hclk      level interrupt
scan_en                in     1       both      shift enable, clock gates' test enable
scan_mode              in     1       both      test mode, held at 1 in test
scan_in                in     8       both      scan chain inputs
scan_out               out    8       both      scan chain outputs
=====================  =====  ======  ========  ========================================

The AHB-Lite signals that a slave may ignore (HBURST, HPROT, HMASTLOCK) are not
ports. In functional use ``scan_en`` and ``scan_mode`` are held at 0, and
``scan_out`` is then undefined.

Links
-----

A beat moves on a rising edge of ``clk_core`` where valid and ready are both
high. Once valid is high, the sender holds valid, data and last until the beat
moves. ``tin_ready`` may fall without a beat having moved. The output link
keeps ``tout_valid``, ``tout_data`` and ``tout_last`` unchanged until the beat
moves.

A corrected event is 666 beats on ``tout_``, channel-major and in time order,
with ``tout_last`` on beat 665. Corrected samples lie in [-32767, 32767]. After
each core reset one marker beat comes before the first event. It holds -32768
in all four samples (``tout_data`` 0x8000_8000_8000_8000), a code that
corrected data never takes, with ``tout_last`` high. The receiver discards every
packet that is not 666 beats long or whose last beat holds -32768 in any sample.

Events leave in the order in which they arrived. An event that arrives while
the corrector is stopped waits until the next start.

Register map
------------

Every access is a 32-bit word access on an aligned address. Any other size, an
unaligned address, or an address outside the map gets an ERROR response. Reset
values are those after ``hresetn``.

=========  ==================  ======  ===========  ===============================================
address    name                access  reset        domain and fields
=========  ==================  ======  ===========  ===============================================
0x0000     ID                  RO      0x58544331   fabric, constant "XTC1"
0x0004     CTRL                RW      0x00000080   fabric, loaded into the core: [0] RUN, [1]
                                                    ADAPT_EN, [7:4] RATE
0x0008     THRESH              RW      0x00000200   fabric, loaded into the core: [14:0] amplitude
                                                    threshold
0x000C     STATUS              RO      see below    fabric: [0] IDLE, [1] CORE_RESET, [2] LOAD_BUSY
0x0010     IRQ_STATUS          W1C     0x00000000   fabric: [0] FRAME_ERROR, [1] ADAPT_DONE
0x0014     IRQ_ENABLE          RW      0x00000000   fabric: [1:0], one bit for each IRQ_STATUS bit
0x0018     IRQ_SET             W1S     0x00000000   fabric, revisions A1 and B0: [1:0], one bit for
                                                    each IRQ_STATUS bit, reads 0
0x001C     REVISION            RO      see below    fabric, constant: [7:0] silicon revision
0x0020     EVENTS              RO      0            core: events corrected, wraps at 2^32
0x0024     FRAME_ERRORS        RO      0            core: [15:0] framing errors, saturates at 0xFFFF,
                                                    [16] OVERFLOW (revisions A1 and B0)
0x0028     ADAPT_COUNT         RO      0            core: [15:0] UPDATES written, [31:16] SKIPPED,
                                                    each wraps at 2^16
0x1000     CM0 window          RW      kept         core: word w of CM0 at 0x1000 + 4w, w = 0..511
0x1800     CM1 window          RW      kept         core: word w of CM1 at 0x1800 + 4w, w = 0..511
=========  ==================  ======  ===========  ===============================================

Unlisted bits read as 0 and ignore writes. The core registers are cleared by a
core reset. SRAM contents are undefined at power-up and kept over both resets.

- ``RUN`` starts (1) and stops (0) the corrector.
- ``ADAPT_EN`` lets single-segment events adapt the matrix.
- ``RATE`` sets the update step 2^-RATE, 0 to 15. Its reset value is 8.
- ``THRESH`` is unsigned and is compared with each trace's amplitude
  (``a_c >= THRESH``).
- ``IDLE`` is 1 when the corrector is stopped and idle as the specification
  defines it, seen through a synchronizer. It is 0 while the core is in reset.
- ``CORE_RESET`` is 1 while the fabric side sees the core domain in reset. It is
  1 after ``hresetn`` until the synchronizer has seen the core.
- ``LOAD_BUSY`` is 1 while a load of ``CTRL`` and ``THRESH`` into the core is in
  flight.
- ``irq`` is a register that follows ``IRQ_STATUS & IRQ_ENABLE`` one ``hclk``
  cycle later.
- A write of 1 to a bit of ``IRQ_SET`` sets that bit of ``IRQ_STATUS`` exactly
  as its event does, so ``irq`` follows through ``IRQ_ENABLE``. Bits 31:2 are
  ignored. The write gets a zero-wait OKAY, and a read returns 0 with OKAY.
  In revision A0 the address is outside the map and answers ERROR.
- ``OVERFLOW`` (``FRAME_ERRORS[16]``) is set by a framing error that arrives
  while the count is 0xFFFF. It stays set until a core reset, and is read
  through the core like the count. In revision A0 it reads 0.
- ``REVISION`` reads 0x000000A0 in revision A0, 0x000000A1 in revision A1 and
  0x000000B0 in revision B0, the same value after every reset and at any time.
  A write to it, as to ``ID`` and ``STATUS``, gets OKAY and changes nothing.

Revision B0 has revision A1's register map and fields. It differs from A1 in
``REVISION`` and in two outcomes: every trace of an event is compared with the
``THRESH`` in force when the event's first beat is taken, and a fabric reset
during a host access changes no coefficient word but the one addressed (see the
conflicts below). Software tells the three revisions apart by ``REVISION`` and
by nothing else. The register features follow from it:

========  ============  ==================  ==========================
revision  ``REVISION``  ``IRQ_SET``         ``FRAME_ERRORS[16]``
========  ============  ==================  ==========================
A0        0xA0          ERROR response      reads 0
A1        0xA1          write 1 to set      ``OVERFLOW``
B0        0xB0          write 1 to set      ``OVERFLOW``
========  ============  ==================  ==========================

Software that needs ``IRQ_SET`` or ``OVERFLOW`` should test for a revision
other than 0xA0, so that later revisions with the same map need no change.

Timing of a transfer
--------------------

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. ERROR is
the two-cycle AHB-Lite response: ``hreadyout`` low with ``hresp`` high, then
both high.

===============================  ==========================  ==========================
access                           outcome                     wait states
===============================  ==========================  ==========================
fabric register, read or write   OKAY                        none
core register, read              OKAY, or ERROR in reset     at most 16 hclk cycles
CM window, read                  OKAY, or ERROR in reset     at most 40 hclk cycles
CM window, write                 OKAY when allowed, else     at most 40 hclk cycles
                                 ERROR                       when allowed
core register, write             ERROR                       one
===============================  ==========================  ==========================

A write to ``CTRL`` or ``THRESH`` completes at once. The register file then
starts a load of both registers into the core, which ends within 8 hclk cycles
and 4 clk_core cycles. The load is in flight, and ``LOAD_BUSY`` reads 1, from
the cycle after the write's data phase. A write during a load is loaded by a
second load after the first. A coefficient write is allowed only while
``CTRL.RUN`` is 0, no load is in flight, ``STATUS.IDLE`` is 1 and the core is
not in reset.

Conflicts and their outcomes
----------------------------

==============================================  ================================================
case                                            outcome
==============================================  ================================================
host read of a CM word while an adaptation      the old or the new value, order free; never a mix
write of the same word is pending               of the two halves
host read of CM and a parameter read or         served in the order parameter read, adaptation,
adaptation access in the same cycle             host; the host waits
host write of CM while running, stopping, not   ERROR, nothing written
idle, during a load, or in core reset
host access to a core register or CM while the  ERROR
core domain is in reset
core reset while a host access is in flight     ERROR; a write may or may not have landed, and
                                                the word holds its old or its new value
fabric reset while a host access is in flight   a write may or may not land; the word holds its
(B0)                                            old or its new value, and no other word changes
core reset while an adaptation update writes    each word of the column holds its old or its
its column                                      new value
write to CTRL while a load is in flight         loaded after the first load ends
write to CTRL while the core is in reset        accepted; loaded when the core leaves reset
beat on ``tin_`` during a core reset            not accepted (``tin_ready`` low)
``IRQ_SET`` write in the cycle in which the     the bit is set; the event and the write count
event of the same bit arrives (A1, B0)          as one
``IRQ_SET`` write of one bit in the cycle in    both bits are set; neither the write nor the
which the event of the other bit arrives (A1,   event is lost
B0)
``IRQ_SET`` write and a write of 1 to the same  they act in bus order: a clear followed by a set
``IRQ_STATUS`` bit in consecutive transfers     leaves the bit 1, a set followed by a clear
(A1, B0)                                        leaves it 0, and an event in the cycle of the
                                                clear keeps it 1
framing error while ``FRAME_ERRORS`` is 0xFFFF  the count stays 0xFFFF, ``OVERFLOW`` is set
(A1, B0)                                        and ``IRQ_STATUS[0]`` is set as for any
                                                framing error
host or adaptation access to CM while           neither macro is selected: a write changes
``scan_mode`` is 1                              nothing, a read returns an undefined value, and
                                                the response and its timing are those of
                                                functional use
beat on ``tin_`` while ``scan_mode`` is 1       taken and counted as in functional use, but no
                                                trace bank is written: the slot keeps the
                                                samples that it held, and the event is
                                                corrected from them
event corrected while ``scan_mode`` is 1        its beats, ``tout_last`` and the counters are
                                                those of functional use; the sample values are
                                                undefined
stop (``RUN`` 0) during an event                the event completes; later events wait
stop with an adaptation update pending          the update completes, then ``IDLE`` rises
fabric reset during an event                    the corrector stops after that event and any
                                                pending update, with the rate that the update
                                                copied
core reset during an event                      the event is lost, the output sends the marker
                                                beat, beats are dropped through the next
                                                ``tin_last``
early ``tin_last``                              framing error; next beat starts a new event
beat 665 without ``tin_last``                   framing error; beats dropped through the next
                                                ``tin_last``
core reset after exactly 665 beats of an event  the marker is beat 666 of the packet, which the
have left                                       receiver discards by the marker's code
core reset after all 666 beats of an event      the event is kept, and the marker alone is a
have left                                       packet of one beat, which is discarded
==============================================  ================================================

Resets
------

Each reset must stay low for at least 200 ns with both clocks running.
``hresetn`` acts on the slave at once, and a transfer in the first ``hclk``
cycle after it rises is served. In revision A1 a write to ``IRQ_SET`` in that
cycle sets its bits of the cleared ``IRQ_STATUS``. A core reset clears
``OVERFLOW`` with the count. ``rst_core_n`` acts two ``clk_core`` edges
after it changes, in both directions. After a core reset the core's copy of
``RUN`` is 0 until the register file has loaded it again, so ``tin_ready``
stays low until then, and the first beats that move are dropped through the
next ``tin_last``.
