Suining-XTC verification
========================

The top-level testbench ``xtc_tb`` (``tb/xtc_tb.sv``) checks ``xtc`` at its
ports against the bit-exact reference model (``model/xtc_model.py``). It is
written from the specification (*Suining-XTC specification*) and the interface
description (*Suining-XTC interface*). Each run reads four
files from its own folder in ``tests/cases/``: a script of host accesses, waits
and resets, the input beats, the expected output beats and the list of expected
packets. ``python3 model/make_cases.py`` writes all of them from the model, and
you never edit them by hand.

Running the bench
-----------------

Sign-off builds the bench with Verilator and runs it once for each entry of
``bench.plusargs`` in ``design.json``::

    signoff run signoff/xtc.toml --only design,bench

The bench expects revision A0 unless it is built with the define ``REVISION_A1``
or ``REVISION_B0``, which the design descriptions of revision A1
(``design_a1.json``) and revision B0 (``design_b0.json``) set for the bench. The
generator builds every run once for each revision. A revision gets a script of
its own only where it expects other register values or responses than the
revision before it: A1's ``script_a1.hex`` where A1 differs from A0, and B0's
``script_b0.hex`` where B0 differs from A1. It gets beats and packets of its own
(``tin_b0.hex``, ``tout_b0.hex`` and ``packets_b0.hex`` for B0) only where it
sends events after those of the revision before it, and the generator checks
that they begin with that revision's beats and packets. A run takes the first
script of its revision's list that its folder holds, and the first set of beats
and packets in the same order, with ``tin``, ``tout`` and ``packets`` in place
of ``script``. It prints each with the revision that it was written for.

========  ===============================================  ==================  ============
revision  scripts, in order of preference                  own script in       own beats in
========  ===============================================  ==================  ============
A0        ``script.hex``                                   every run           every run
A1        ``script_a1.hex``, ``script.hex``                ``framing``,        none
                                                           ``host``
B0        ``script_b0.hex``, ``script_a1.hex``,            ``adapt``,          ``adapt``,
          ``script.hex``                                   ``fabric_reset``,   ``stop``
                                                           ``host``, ``stop``
========  ===============================================  ==================  ============

B0 therefore runs every case of A1, the ``OVERFLOW`` case of the ``framing``
run included. To run revision A1 or B0, make its RTL first::

    make a1-rtl
    make b0-rtl

and then give sign-off the revision's configuration (``signoff/xtc_a1.toml``
or ``signoff/xtc_b0.toml``), whose ``design`` names the revision's design
description.

After a change to the model or to the generator, regenerate the cases and commit
them with the change, because continuous integration fails when the committed
cases differ from what the generator writes. A run prints each packet as it is
received and each section of its script as it starts, and ends with
``BENCH PASS`` or ``BENCH FAIL``.

The twelve runs simulate 22.39 ms together and must stay within the 40 s that
sign-off allows. Their times for each run and revision are given in Revision
B0 cases (Run times). Before the B0 cases they simulated 18.2 ms, and
one after another took 17.0 s for A0 and 17.5 s for A1.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - corrected events
     - Every output beat equals the model's, and ``tout_last`` is on beat 665 of each event.
   * - reset marker
     - Every marker beat holds 0x8000_8000_8000_8000 with ``tout_last``, alone or at the end of an event that a core reset cut.
   * - receiver
     - A packet is kept only if it is 666 beats long and no sample of its last beat is -32768. The kept packets are exactly the expected events, and every marker and every event cut by a core reset is discarded.
   * - clock gates
     - Every gate's enable follows the rule of the specification (*Scan and clock gates*) in every cycle, and no register behind a closed gate would change, checked by assertions (see Clock gate assertions).
   * - output hold
     - ``tout_valid``, ``tout_data`` and ``tout_last`` do not change until the beat moves.
   * - input
     - Every offered beat is taken, and ``tin_ready`` is low while the core is in reset.
   * - unknown values
     - ``tin_ready``, ``tout_valid``, ``hreadyout``, ``hresp`` and ``irq`` are never unknown outside a reset, nor ``tout_data`` while valid.
   * - AHB-Lite responses
     - The expected OKAY or ERROR, a two-cycle ERROR, and no more wait states than the interface allows.
   * - register and coefficient reads
     - The read data equal the model's, or one of the two values that the interface allows.
   * - watchdog
     - A run fails after 200,000 core cycles without progress or after 12 ms of simulated time.

Runs
----

Six runs start from random register values (``+verilator+rand+reset+2``) and
take a seed of their own for the phase of ``hclk`` and of the resets. The
remaining six start from zeros. The findings are those of the design review
(*Suining-XTC design review*). The clock gate assertions (C1) act in every run.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it drives
     - findings
   * - ``workload``
     - 16 events back to back, single- and multi-segment, with adaptation at rate 4. It prints ``FIGURE event_cycles`` and gives the activity for power.
     - R5
   * - ``adapt``
     - 14 single-segment events on segments 5, 12 and 30 at rate 2 with a read-back of the matrix, 6 at rate 5, then the sections core coupling and small steps, and in B0 a change of ``THRESH`` within an event.
     - R1, R5, S1, S2
   * - ``baseline``
     - Flat inputs at -2,000 and +2,000 counts, one pulse at two baselines, amplitudes at and one below ``THRESH``, and a hit whose reference trace is flat (S_k of 0).
     - R2
   * - ``backpressure``
     - ``tout_ready`` low for long stretches, then ready 4 of 5, 5 of 7, 2 of 19 and at random.
     - R3
   * - ``stop``
     - A stop during a division, a refused coefficient write, a host matrix with saturating rows, a restart, a column write and host writes to CM0 and CM1 with ``scan_mode`` at 1, an event that arrives with ``scan_mode`` at 1, and in B0 a waiting event started by a ``RUN`` of 1 that lasts one load.
     - R4, C3
   * - ``framing``
     - Early, late and missing ``tin_last``, ``tin_last`` on beat 0, a core reset after 300 beats with the source resuming at beat 300, ``FRAME_ERRORS`` saturation with ``OVERFLOW``, and a core reset in a stream that clears both.
     - R6, S4, S5
   * - ``core_reset``
     - A core reset in a stream during a division, the marker held by ``tout_ready``, accesses during a long reset, core resets after exactly 664, 665 and 666 output beats of an event, and core resets around a column write.
     - R8, S3, S5, C3
   * - ``fabric_reset``
     - A fabric reset during a division at rate 2, and a write and a read in the first cycle after ``hresetn`` rises, and in B0 fabric resets swept over a coefficient write and a ``CTRL`` load.
     - R8, S6
   * - ``both_resets``
     - Both resets in a stream, then releases 60 ns apart in either order.
     - R7, S5
   * - ``crossing``
     - Odd and even numbers of register writes before each reset alone, and a reset in each core cycle of a register load and of a coefficient access.
     - R7, S3
   * - ``host``
     - Register map, ``REVISION`` read before and after a write of its complement, refusals, pipelined transfers, IDLE and BUSY, an address phase behind another slave's wait states, writes during a load, reads while an update lands, interrupts, and ``IRQ_SET`` alone, against framing errors, against adaptation updates, against clears and after a fabric reset in a stream.
     - none
   * - ``idle``
     - Bring-up and start as in ``workload``, then 8,250 core cycles (100 us) with both clocks running and no event, then one event. It gives the activity for an idle-power figure.
     - C1

The findings R9 to R13 concern the floorplan, the constraints, the goals, the
synthesized size and the clock tree. They are covered by the floorplan check,
``signoff run --early`` and the full sign-off run, as the design review lists,
and not by the bench.

Second review cases
-------------------

Each case of the second review has a directed section in one run. The section
name is the note that the run prints when the section starts.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 64

   * - case
     - run
     - section
     - check
   * - S1
     - ``adapt``
     - core coupling
     - A matrix that is exact for a core leaking 1% into segment 21 (M[21][21] = 16384, M[21][36] = -164, M[21][20] = 0). Four updates on segment 20 at rate 2 keep M[21][20] at 0, and corrected segment 21 stays within 12 counts. The column read back and every output beat equal the model's. The generator also shows that the first plan's target drives the entry to -113 and the segment to 59 counts.
   * - S2
     - ``adapt``
     - small steps
     - Rate 8, with every entry of column 14 set 20 to 50 LSB away from the exact inverse. Six updates move entries by one LSB in both directions, and the column read back equals the model's. The generator checks that the sum of the steps lies within three standard deviations of the exact mean, and that a plain shift would give a different column.
   * - S3
     - ``core_reset``
     - reset in write
     - Five selected events, each followed by a core reset before, at three points inside and after the 35 cycles of the column write. Every word of the column reads back as its old or its new value, and at least one reset must leave a mix of both. The whole matrix and every pole and gain word are read back at the end.
   * - S4
     - ``framing``
     - early tin_last
     - The complete event after an early ``tin_last`` is corrected and equals the model's.
   * - S5
     - every run
     - none (receiver check)
     - Markers and cut events are discarded by the receiver, and the kept packets are the expected events. The core_reset and both_resets runs cut an event at a random beat from 150 to 549.
   * - S6
     - ``fabric_reset``
     - reset in update
     - The reset lands 800 to 1,600 cycles into the division at rate 2, and the column read back equals the model's at rate 2. The generator checks that at least eight of the last ten entries would differ at the reset rate of 8.

The core resets of the S3 section are placed by core cycles after the event's
last output beat. The column write of an event corrected alone starts about
2,295 cycles after that beat. If the RTL changes this timing, the check that at
least one reset cut the write fails, and you must move the waits
(``WRITE_RESET_WAITS`` in the generator) back into the write.

Clock gate and marker cases
---------------------------

The marker cases each have a directed section. The sink takes exactly the given
number of beats of the first of two waiting events, holds ``tout_ready`` low,
and a core reset follows 100 cycles later. After each reset an event is sent
and must equal the model's.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 64

   * - case
     - run
     - section
     - check
   * - C3
     - ``core_reset``
     - reset at 664
     - The 664 beats and the marker form a packet of 665 beats, which the receiver discards by its length.
   * - C3
     - ``core_reset``
     - reset at 665
     - The marker is beat 666 of the packet, which the receiver discards by the marker's code alone.
   * - C3
     - ``core_reset``
     - reset at 666
     - The reset lands just after ``tout_last``. The event is kept, and the marker is a packet of one beat, which is discarded.
   * - C3
     - ``stop``
     - host matrix
     - Row 7 of the host's matrix saturates downwards, and its samples stop at -32767 as the model's do.
   * - C1
     - every run
     - none (assertions)
     - Both clock enables follow the rule of the specification in every cycle.

The generator also checks its own model. The clamp stops at -32767 and 32767.
The receiver keeps a packet of 666 beats, and discards 664 or 665 beats followed
by the marker, the marker alone, and a packet whose last beat holds -32768 in
one sample. On the RTL from before the change (marker of zeros, clamp at
-32768) the ``core_reset`` run fails at every marker and at the reset at 665,
where the receiver keeps the packet, and the ``stop`` run fails on a beat of
four -32768 samples in row 7.

Clock gate assertions
~~~~~~~~~~~~~~~~~~~~~

Two concurrent assertions beside the gate logic in ``xtc_seq``
(``lane_gate_check`` and ``deconv_gate_check``) compare ``lane_clk_en`` and
``deconv_clk_en`` in every cycle with the rule of the specification. An enable
must be high exactly when a frame cycle (``frame_on``), or the first cycle
after a core reset, lies in the last 16 or 64 cycles. The assertions read the
frames, the reset and the enables, and never the drain counters. The windows
are built by doubling from sampled values (``$past``), which synthesis ignores.
The synthesized netlist is the same, byte for byte, with and without them.

The assertions are off during a core reset and for the first two edges after
it, because the two stages of the reset synchronizer are unknown after
power-up. Verilator stops a run at the first failed assertion. The four-state
simulation of ``make check-xprop`` evaluates them too, and exits with an error
on a failure, which fails that check.

A lane gate that never closes (the condition ``lane_hold != 4'd0`` inverted in
``xtc_seq``) fails every run 16 cycles after the first reset, and so does a lane
drain one cycle short. A deconvolution gate that never closes fails every run
as well.

Release 1.3 adds a gate on every SRAM port, on each SRAM's read-data
registers, on the adaptation unit with the divider and the cross-lane sum, on
the input unit's baseline ring and on the packer. Each has assertions in both
directions, in the module that holds its registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - gate
     - nothing behind a closed gate would change
     - the enable equals its row of the gating table
   * - SRAM ports (``xtc_sram``)
     - ``p0_select_check``, ``p1_select_check`` (no chip select while closed)
     - ``p0_gate_check``, ``p1_gate_check``
   * - SRAM read data (``xtc_sram``)
     - ``p0_data_hold_check``, ``p1_data_hold_check``
     - ``p0_data_gate_check``, ``p1_data_gate_check``
   * - lanes (``xtc_lane_array``, ``xtc_lane``)
     - ``lane_array_hold_check``, ``lane_hold_check`` (in each of the 12 lanes)
     - ``lane_gate_check`` (``xtc_seq``)
   * - deconvolution (``xtc_deconv``)
     - ``deconv_hold_check``
     - ``deconv_gate_check`` (``xtc_seq``)
   * - adaptation (``xtc_adapt``, ``xtc_divider``, ``xtc_xsum``)
     - ``adapt_hold_check``, ``divider_hold_check``, ``xsum_hold_check``
     - ``adapt_gate_check`` (``xtc_seq``)
   * - baseline ring (``xtc_tin``)
     - ``ring_hold_check``
     - ``ring_gate_check``
   * - packer (``xtc_tout``)
     - ``tout_hold_check``
     - ``tout_gate_check``

The registers behind these gates are written in two processes, a next value
and a load, so that each hold check compares every register's next value with
its value while the gate is closed; a flag that clears itself is caught too.
Each check was seen to fail on a copy of the RTL with a fault planted: an
enable that never falls (adaptation, packer, reset window of the SRAM gates),
the adaptation gate closed while the unit is busy, the ring without
``base_rotate`` or without the take of beat 1, the packer without
``beat_sent`` or without its FIFO count, a read-data gate always open, and a
read-data next value that ignores its read.

Release 1.4 writes the lanes and the deconvolution stage as a next value and a
load as well, and adds their hold checks. Each was seen to fail on a copy of
the RTL whose enable drops one cycle before the last load behind the gate, with
the table check moved to the same shorter drain so that only the hold check can
see the fault. On the workload run a lane drain of 6 cycles and a deconvolution
drain of 27 are the shortest that pass the hold checks, against 15 and 63 in
the design. The equivalence checker proved the rewritten lane array (with its
lanes) and deconvolution stage, each synthesized alone, equal to those of
release 1.3 register by register, after the new ports and the renamed
``pole_pending`` and ``gain_pending`` (``pole_next`` and ``gain_next`` before)
were given to the old text.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - check
     - drain in the copy
     - first failure, workload run under Verilator
   * - ``lane_hold_check``
     - ``LANE_DRAIN`` 5
     - ``xtc_lane.sv:138: Assertion failed in xtc_tb.dut.u_lanes.g_lane[0].u_lane.lane_hold_check`` at 348.268 us
   * - ``lane_array_hold_check``
     - ``LANE_DRAIN`` 0
     - ``xtc_lane_array.sv:134: Assertion failed in xtc_tb.dut.u_lanes.lane_array_hold_check`` at 348.208 us
   * - ``deconv_hold_check``
     - ``DECONV_DRAIN`` 26
     - ``xtc_deconv.sv:405: Assertion failed in xtc_tb.dut.u_deconv.deconv_hold_check`` at 348.523 us

All twelve runs failed on each copy. With only the drain shortened, the table
checks fail too, and Verilator stops first at ``lane_gate_check`` or
``deconv_gate_check``. The four-state simulator goes on past a failure and reports
the hold check on the same edges.

Revision A1 cases
-----------------

Revision A1 reads 0xA1 from ``REVISION``, answers ``IRQ_SET`` and keeps
``FRAME_ERRORS.OVERFLOW`` (*Suining-XTC interface*, register map). The cases
below run in every revision. Built for A0, the bench expects ERROR from every
access to ``IRQ_SET``, 0 in ``OVERFLOW`` and 0xA0 in ``REVISION``, and the same
beats and packets as in A1.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - run
     - section
     - check
   * - ``host``
     - revision
     - ``REVISION`` reads 0xA0 or 0xA1 before and after a write of its complement, and once in the pipelined mix.
   * - ``host``
     - refusals
     - A read of ``IRQ_SET`` returns 0, and a write of 0xFFFF_FFFF sets both ``IRQ_STATUS`` bits. A pipelined read of ``IRQ_SET`` follows an ERROR and precedes a write.
   * - ``host``
     - irq set
     - Each bit is set with its ``IRQ_ENABLE`` bit on and off. ``IRQ_STATUS`` and ``irq`` are read after the set, after the enable is turned over and after the bit is cleared. Every access to ``IRQ_SET`` must be a zero-wait OKAY, and writes of 0xFFFF_FFFC and 0 change nothing.
   * - ``host``
     - set in event
     - An event of eight beats ends with an early ``tin_last``, and a write to ``IRQ_SET`` starts 0 to 15 ``hclk`` cycles after the event is offered. Each offset runs with bit 0, bit 1 and both written, 48 writes in all. ``IRQ_STATUS[0]`` and the written bits must be set every time.
   * - ``host``
     - set and clear
     - For each bit, a clear and a set in back-to-back transfers leave it 1, and a set and a clear leave it 0.
   * - ``host``
     - fabric reset
     - A fabric reset lands between output beats 200 and 399 of the first of two events, and a write of 3 to ``IRQ_SET`` is in the first ``hclk`` cycle after ``hresetn`` rises. ``IRQ_STATUS`` reads 3, ``irq`` follows ``IRQ_ENABLE``, the event completes and the second one waits for the restart.
   * - ``framing``
     - frame counter
     - 65,534 one-beat events with ``tin_last`` take the count from 1 to 0xFFFF with ``OVERFLOW`` at 0. One more sets ``OVERFLOW``, and four more leave the count at 0xFFFF. ``IRQ_STATUS[0]`` is cleared before each burst and must be set after it.
   * - ``framing``
     - overflow reset
     - A core reset cuts the second of a stream of events. A read of ``FRAME_ERRORS`` in the first ``hclk`` cycle after ``rst_core_n`` rises gets ERROR, because ``CORE_RESET`` falls only after the core's reset synchronizer and a two-flop synchronizer into ``hclk``. The count and ``OVERFLOW`` then read 0.
   * - ``stop``
     - scan mode
     - See Scan mode and the SRAM ports. This case applies to every revision.

The bench cannot see the cycle in which a framing error reaches
``IRQ_STATUS``, so the sweep was checked on a copy of A1's RTL in which a write
to ``IRQ_SET`` takes the place of the events of its cycle. With each offset run
alone, the ``host`` run failed at offset 6 only, on the write of bit 1 (read
0x2, 0x3 expected), with the ``hclk`` phases of seeds 1, 2, 3 and 13. Run whole,
the sweep failed exactly once on that copy with each of seeds 1 to 5 and 13. A
second copy with
``OVERFLOW`` cleared by the fabric reset instead of the core reset failed the
``framing`` run on both reads of ``FRAME_ERRORS`` after the core reset
(0x0001_0000).

Each revision's bench was also run on the other revision's RTL, where the new
cases must fail. The other ten runs passed there. The counts below come from
runs with ``+error_limit=1000``, because a run normally stops at its tenth
error.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - bench on RTL
     - run
     - failures
   * - A1 on A0
     - ``host``
     - 132 errors: ``REVISION`` reads 0xA0 (4 reads), all 68 accesses to ``IRQ_SET`` get ERROR, 50 reads of ``IRQ_STATUS`` lack the set bits, and ``irq`` stays low 10 times
   * - A1 on A0
     - ``framing``
     - 2 errors: ``FRAME_ERRORS`` reads 0x0000_FFFF after the overflowing error and after four more, 0x0001_FFFF expected
   * - A0 on A1
     - ``host``
     - 132 errors, the same accesses as above the other way round: 0xA1, OKAY, bits set and ``irq`` high
   * - A0 on A1
     - ``framing``
     - 2 errors: ``FRAME_ERRORS`` reads 0x0001_FFFF, 0x0000_FFFF expected

Scan mode and the SRAM ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification holds every SRAM chip select inactive while ``scan_mode`` is
1 (*Suining-XTC specification*, Scan and clock gates), so a write in test mode
changes nothing and a read returns an undefined value. The bench holds
``scan_mode`` at 0 except in the two scan mode sections of the ``stop`` run.

In the section ``scan mode`` a single-segment event on segment 6 is corrected
with adaptation on. Once its last output beat has left, ``scan_mode`` rises,
the corrector is stopped, and the update of column 6 completes while ``IDLE``
is awaited. The column write starts about 2,300 core cycles after that beat, so
it falls well inside the window. Host writes of the complement of CM0 word 0
and of CM1 word 0 follow, with the corrector stopped and idle, and must get
OKAY. ``scan_mode`` then falls, and both words and every word of column 6 must
read their old values, while ``ADAPT_COUNT`` counts the update. Reads while
``scan_mode`` is 1 return an undefined value, so none are made then.

In the section ``scan mode banks`` the corrector runs with adaptation off and
the sink holds ``tout_ready`` low. A first event arrives, its first frames
fill the output, and the sequencer then waits between frames, so that no macro
port is accessed. 300 core cycles after its last beat ``scan_mode`` rises, a
second event of 666 beats arrives whole, and ``scan_mode`` falls 300 cycles
after that event's last beat. No trace bank takes the second event's beats, so
its slot keeps the samples of the event that it held before, and the second
packet must equal the model's correction of those samples. All 666 of its
beats differ from the correction of the event's own samples. The model follows
the slot that each event fills (they alternate, from slot 0 after every core
reset) and refuses a case whose slot holds a cut event.

=============  =========  ===========================  ===========================
macros         port       used by                      test with ``scan_mode`` at 1
=============  =========  ===========================  ===========================
TB0 to TB5     0, write   input beats                  ``stop``, scan mode banks
TB0 to TB5     1, read    trace reads of each frame    none
CM0, CM1       0          host, adaptation, pole and   ``stop``, scan mode
                          gain reads
CM0, CM1       1, read    coefficient broadcast        none
=============  =========  ===========================  ===========================

A read port cannot show a chip select that stays active in test mode. A read
changes nothing in the macro, and the specification gives no value for what it
returns, so the bench has nothing to compare it with. The corrector reads port
1 of every macro only in the frames of an event, and an event corrected with
``scan_mode`` at 1 is built from those undefined values, so its output beats
could only be compared with what the RTL's read-data registers happen to hold.
The ``scan mode banks`` section keeps the frames stopped while ``scan_mode`` is
1 for that reason.

Copies of B0's RTL with chip selects left active in test mode gave these
results (``+error_limit=1000``):

=============================================  =================================
copy                                           result
=============================================  =================================
``scan_mode`` tied to 0 at ``u_tb0``           ``stop`` FAIL, 666 errors, from
                                               packet 10 beat 0
``scan_mode`` tied to 0 at ``u_tb3``           ``stop`` FAIL, 650 errors
``scan_mode`` tied to 0 at ``u_tb5``           ``stop`` FAIL, 534 errors, from
                                               packet 10 beat 2
``p1_select = p1_en`` in ``xtc_sram``, port 1  all twelve runs PASS
of every macro
=============================================  =================================

Revision B0 cases
-----------------

Revision B0 has the function of A1 and reads 0xB0 from ``REVISION``
(*Suining-XTC interface*, register map). Its bench is built with
``REVISION_B0``. The ``host`` run expects other values in B0 than in A1 in
its six reads of ``REVISION``, and the ``adapt``, ``fabric_reset`` and
``stop`` runs end with sections that B0 alone runs (see Sections of B0 alone).
On B0 the runs take these files:

================  ==================  ====================  ===========================
run               script              beats and packets     written for
================  ==================  ====================  ===========================
``host``          ``script_b0.hex``   ``tin.hex``           B0, beats A0
``adapt``         ``script_b0.hex``   ``tin_b0.hex``        B0
``fabric_reset``  ``script_b0.hex``   ``tin.hex``           B0, beats A0
``stop``          ``script_b0.hex``   ``tin_b0.hex``        B0
``framing``       ``script_a1.hex``   ``tin.hex``           A1, beats A0
the other seven   ``script.hex``      ``tin.hex``           A0, and the same in A1
================  ==================  ====================  ===========================

Three sections were added with B0, and they run in every revision. Built for
A0, the bench expects ERROR from every ``IRQ_SET`` write there, and the bits
of the events alone.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - run
     - section
     - check
   * - ``host``
     - set in update
     - A single-segment event on one of six segments is corrected alone with adaptation at rate 3. The wait for the ``IRQ_SET`` write counts 2,323 core cycles from the event's last output beat, then 0 to 7 ``hclk`` cycles. Each offset runs with bit 0, bit 1 and both written, 24 updates in all. ``IRQ_STATUS[1]`` and the written bits must be set every time, and every column must equal the model's.
   * - ``stop``
     - scan mode banks
     - An event arrives whole with ``scan_mode`` at 1 and is corrected from the samples that its slot held before (see Scan mode and the SRAM ports).
   * - ``baseline``
     - zero reference
     - With ``THRESH`` at 0 a hit on a flat segment, with every other segment stepping down by 50 counts, gives a reference trace and S_k of 0. The adaptation unit must end the update without a division or a column write, so ``ADAPT_COUNT`` and the column stay as they were, and ``ADAPT_DONE`` stays 0. The section covers the last branch that no run reached before (``xtc_adapt.sv``, the return to ``IDLE`` from ``CHECK``).

The update sweep was checked as the framing sweep was, on a copy of B0's RTL
in which a write to ``IRQ_SET`` takes the place of the events of its cycle.
With the ``hclk`` phases of seeds 1, 2, 3 and 13 the ``host`` run failed
exactly once in this section, at offset 4 with bit 0 written
(``IRQ_STATUS`` read 0x1, 0x3 expected), and so it did with seeds 4 and 5 in
a form of the section that printed a note at each offset. On the same copy
the framing sweep failed once with seeds 2 and 13, and at two adjacent offsets
with seeds 1 and 3.

Sections of B0 alone
~~~~~~~~~~~~~~~~~~~~

Revisions A0 and A1 keep both faults that the fabric reset sweeps and the
``THRESH`` change below cover, so these sections stand in B0's scripts alone
and every case file of A0 and A1 stays as it was. The third section, run in
load, checks a rule that A0 and A1 meet as well. It stands in B0's script
alone because the case files of A0 and A1 are those of released silicon.

In the ``fabric_reset`` run the section ``write sweep`` follows the reset in
idle, with the corrector stopped and idle. Each of its 49 steps launches a
fabric reset of 200 ns and then starts a host write of a new value to a CM0 or
CM1 word (from word 100 on, the two macros in turn). The reset falls 0 to
120 ns after the write's address phase starts, 2.5 ns later at each step. The
write's request toggle flips 40 ns after the address phase starts and the core
copies the held write about three ``clk_core`` edges later, so the resets land
in every ``hclk`` cycle of the transfer at eight phases and in every
``clk_core`` cycle at four or five. After each reset the bench waits for
``IDLE``, reads the word, which must hold its old or its new value, reads one
neighbour, which must be unchanged, and writes the new value. Odd steps read
the other neighbour too, so that the swept write's request toggle rises in one
step and falls in the next. Over the sweep both values must be read back at
least once, and every swept word is read again at the end. The section
``load sweep`` steps a fabric reset in the same way over a ``CTRL`` write,
whose load request flips 60 ns after the address phase starts, after one or
two ``THRESH`` writes have been loaded. ``CTRL`` and ``THRESH`` must then read
their reset values.

A fault of the held values does not show at the ports in these sweeps. The
core then takes the cleared hold as a read of a counter, and the word keeps
its old value, which the interface allows. The sweeps rely on the two
assertions of the held values in ``xtc_cdc`` (``access_hold_check`` and
``config_hold_check``), which fail when the held values change between the
request toggle and the core's copy.

In the ``adapt`` run the section ``thresh in event`` follows the small steps.
``THRESH`` is set to 1000 and ``CTRL`` to ``RUN`` 1, ``ADAPT_EN`` 1 and
``RATE`` 8, and the bench waits for ``LOAD_BUSY`` 0, with the adaptation unit
free. In the event that follows, trace c holds -a_c/2 in samples 0 to 63
and +a_c/2 in samples 64 to 71, so its amplitude is a_c: 2,000 on segments 5
and 29, 5,000 on the core and -500 to -10 on every other segment. The source holds
``tin_valid`` low after 468 beats (the first beat of channel 26), ``THRESH`` is
written to 3000 and loaded, and the rest of the event follows. B0 compares
every trace of an event with the ``THRESH`` in force when the event's first
beat is taken, and so does the model for B0. Segments 5 and 29 both reach 1000
and neither reaches 3000, so the event is not single-segment under either
value. The corrected event must equal the model's, ``ADAPT_COUNT`` must show no
new update and no new skip, and column 5 must read back unchanged. The
generator checks that a compare with the live ``THRESH`` at each trace's last
beat would select segment 5 and move all 35 entries of column 5. The section
needs an event of its own, so B0's ``adapt`` folder holds its own beats and
packets, which add that event to A0's.

The runs below used four threads. Each copy of B0's RTL was made by
``make b0-rtl`` with the patch of that row in place of ``b0/rtl.patch``: the
patch of release 1.6, that patch with the two hold assertions added, and the
committed patch with both fixes. A run stops at its first
failed assertion, so the steps at which each assertion fails were found by
running the ``fabric_reset`` run again with ``+verilator+error+limit+1000``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - RTL
     - run
     - result
   * - B0 without the fixes (``b0/rtl.patch`` of release 1.6)
     - ``adapt``
     - FAIL, 36 errors with ``+error_limit=1000``. ``ADAPT_COUNT`` reads 0x000A_0015 where 0x000A_0014 is expected, and all 35 words of column 5 differ (the first, at 0x1008, reads 0xFF65_0002 where 0xFF5C_0002 is expected). The corrected event equals the model's.
   * - B0 without the fixes
     - ``fabric_reset``
     - PASS, 28 old and 21 new words in the write sweep
   * - B0 with the hold assertions and without the fixes
     - ``fabric_reset``
     - FAIL, ``xtc_cdc.sv:366: Assertion failed in xtc_tb.dut.u_cdc.access_hold_check`` at 645.560 us, in the write step of +50 ns. With the higher error limit ``access_hold_check`` fails at the 8 write steps from +50 to +67.5 ns, and ``config_hold_check`` at the 11 load steps from +67.5 to +92.5 ns.
   * - B0 with the hold assertions and without the fixes
     - ``crossing``
     - FAIL, ``xtc_cdc.sv:252: Assertion failed in xtc_tb.dut.u_cdc.config_hold_check`` at 189.714 us, in the section reset in load
   * - B0 with the hold assertions and without the fixes
     - ``adapt``
     - FAIL, as without the assertions
   * - B0 with the hold assertions and both fixes
     - all twelve
     - PASS in three passes, 28 old and 21 new words in the write sweep
   * - A0, and A1 (``make a1-rtl``)
     - all twelve
     - PASS, ``signoff/xtc.toml`` and ``signoff/xtc_a1.toml``

In the ``stop`` run the section ``run in load`` follows the scan mode banks.
It checks the interface's rule that a write during a load is loaded by a
second load after the first. ``CTRL`` is written with ``RUN`` 1, ``ADAPT_EN``
0 and ``RATE`` 3 while the sink holds ``tout_ready`` low. Of two
multi-segment events, the first fills the output and waits between frames,
and the second arrives whole in the other slot. ``RUN`` is then written 0 and
the sink takes every beat, so the first event completes and the second stays
in its slot. Once ``IDLE`` is 1, the packet count and ``EVENTS`` must show the
first event alone.

Two pipelined ``CTRL`` writes follow, ``RUN`` 1 and then ``RUN`` 0, whose data
phases end in consecutive ``hclk`` cycles. The second write falls in the load
of the first, so the core must hold ``RUN`` at 1 from the first load's copy to
the second's. In that time the acknowledge and the second request each cross
two synchronizer stages, which takes six or seven ``clk_core`` cycles, and the
sequencer starts a waiting event in the first cycle in which it sees ``RUN``
at 1. The event then completes with ``RUN`` at 0. ``LOAD_BUSY`` stays 1 until
the second load ends, when the event has already started, so the wait for
``IDLE`` ends after its last beat. The second packet must equal the model's,
and the packet count, ``EVENTS`` and ``CTRL`` (``RUN`` 0) are read. The model
loads each write on its own and starts the event between the two writes. The
section adds two events to A0's, so B0's ``stop`` folder holds its own beats
and packets.

The section kills a mutant that survived every run before it:
``xtc_cdc.sv:155: u_cdc.load_start inverted as the condition of
'config_hold <= cfg_h;'``. The held bus then follows the register file in
every ``hclk`` cycle but the one in which a load starts. It still holds
``RUN`` 0 when the first load starts and takes the second write's ``RUN`` 0
one cycle later, before the core copies it, so ``RUN`` never reaches the core
as 1 and the event stays in its slot. On a copy of B0's RTL with the mutant
and without ``config_hold_check``, because the mutants check reads the RTL
without assertions, the ``stop`` run fails and the other eleven pass::

    xtc_tb: ERROR at 1851.049 us (core cycle 152726): 12 packets received, expected 13 so far
    xtc_tb: ERROR at 1851.229 us (core cycle 152741): read of 0020: expected 0000000c (mask ffffffff), got 0000000b
    xtc_tb: ERROR at 4275.681 us (core cycle 352778): watchdog: no progress for 200000 core cycles
    BENCH FAIL (3 errors, test stop)

With ``config_hold_check`` left in, the same copy fails every run at that
assertion (``xtc_cdc.sv:263``) in the first load of the bring-up, at
135.562 us in the ``stop`` run, because the bus changes between the request
and the core's copy at every load.

The scratch files below are copies of ``design_b0.json`` and
``signoff/xtc_b0.toml`` under ``build``, and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - bench and design
     - command
     - result
   * - B0 on B0's RTL
     - ``signoff run signoff/xtc_b0.toml --only design,bench -j 4 --out build/so_bench_b0_run1``
     - PASS, 12 of 12 runs, ``rtl_simulation_s`` 21.0 s
   * - B0 on the mutant copy without ``config_hold_check``
     - ``signoff run build/mutant155/xtc_b0_mutant.toml --only design,bench -j 4 --out build/so_bench_mutant155``
     - FAIL in ``stop`` alone, 3 errors as above
   * - B0 on the mutant copy with ``config_hold_check``
     - the same, in a first pass into the same folder
     - FAIL in all twelve runs at ``config_hold_check``
   * - B0 on A1's RTL
     - ``signoff run build/b0_on_a1/xtc_b0_on_a1.toml --only design,bench -j 4 --out build/so_b0_on_a1_run_in_load``
     - ``stop`` PASS. ``host`` fails on ``REVISION`` (0x0000_00A1 for 0x0000_00B0) and ``adapt`` on the ``THRESH`` change (``ADAPT_COUNT`` 0x000A_0015 for 0x000A_0014), as before.
   * - A0 on A0's RTL
     - ``signoff run signoff/xtc.toml --only design,bench -j 4 --out build/so_bench_a0``
     - PASS, 12 of 12 runs, ``rtl_simulation_s`` 20.1 s
   * - A1 on A1's RTL
     - ``signoff run signoff/xtc_a1.toml --only design,bench -j 4 --out build/so_bench_a1``
     - PASS, 12 of 12 runs, ``rtl_simulation_s`` 19.8 s

Results
~~~~~~~

Every run below used four threads and its own output folder. B0's RTL was
made by ``make b0-rtl`` and its synthesis netlist by ``make b0-synth``. A
scratch design description is a copy of ``design_b0.json`` in ``/tmp`` with
another RTL folder, named by a copy of ``signoff/xtc_b0.toml`` in ``/tmp``.
Neither is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - bench and design
     - command
     - result
   * - B0 on B0's RTL
     - ``signoff run signoff/xtc_b0.toml --only design,bench,coverage,mutants -j 4 --out build/so_b0_mut2``
     - SIGNOFF PARTIAL, every check passed. 12 of 12 runs pass. Lines 1,277 of 1,277, branches 468 of 468. Mutants 28 of 30 and 16 of 20 (see Mutants).
   * - B0 on B0's synthesis netlist
     - ``signoff run signoff/xtc_b0.toml --only gatesim -j 4 --out build/so_b0_gatesim2``
     - FAIL. All 12 runs pass on ``files.synth`` from three random starts and from all ones (48 simulations, 442 s). The final netlist's item fails with "the configuration has no files.odb", because B0 has no layout yet.
   * - B0 on A1's RTL
     - ``signoff run /tmp/b0_on_a1/xtc_b0_on_a1.toml --only design,bench -j 4 --out build/so_b0_on_a1`` (scratch description naming ``build/a1/rtl``, define ``REVISION_B0``)
     - FAIL in ``host`` alone: 4 errors, ``REVISION`` reads 0x0000_00A1 where 0x0000_00B0 is expected (three reads and the pipelined one). The other 11 runs pass.
   * - B0 on B0's RTL without ``OVERFLOW``
     - ``signoff run /tmp/b0_no_ovf/xtc_b0_no_overflow.toml --only design,bench -j 4 --out build/so_b0_no_overflow`` (scratch description naming ``build/plant/b0_no_overflow``, a copy of B0's RTL whose ``FRAME_ERRORS[16]`` reads 0)
     - FAIL in ``framing`` alone, which ran ``script_a1.hex``: 2 errors, ``FRAME_ERRORS`` reads 0x0000_FFFF where 0x0001_FFFF is expected. The other 11 runs pass.
   * - A1 on A1's RTL
     - ``signoff run signoff/xtc_a1.toml --only design,bench -j 4 --out build/so_a1_bench2``
     - PASS, 12 of 12 runs
   * - A0 on A0's RTL
     - ``signoff run signoff/xtc.toml --only design,bench -j 4 --out build/so_a0_bench2``
     - PASS, 12 of 12 runs
   * - the bench before these changes on B0's RTL
     - ``signoff run signoff/xtc_b0.toml --only design,bench -j 4 --out build/so_b0_base``
     - FAIL in ``framing`` and ``host``, which ran A0's scripts: ``FRAME_ERRORS`` reads 0x0001_FFFF where 0x0000_FFFF is expected, and ``REVISION`` reads 0xB0 where 0xA0 is expected

The gate simulation read B0's synthesis netlist with 42,092 cells (eight
SRAMs among them) on the updated kit. It repeats the same scripts, and its
logs name ``script_b0.hex`` for ``host`` and ``script_a1.hex`` for
``framing``.

Run times
~~~~~~~~~

The twelve runs simulate 22.39 ms together, against 18.21 ms before the B0
cases. The update sweep added 3.34 ms to ``host``, the scan mode banks
section 0.23 ms to ``stop`` and the zero reference 0.17 ms to ``baseline``.
The sections of B0 alone add 0.12 ms to ``adapt``, 0.09 ms to
``fabric_reset`` and 0.22 ms to ``stop``, and the wall times of the table were
measured before them.
Sign-off's bench check reports the sum of the runs' wall times as
``rtl_simulation_s``. The wall times vary by up to a half between passes on
the same machine, so each figure below is the shortest of three passes, run
one after another with nothing else of the project running.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - run
     - simulated (ms)
     - one at a time (s)
     - sign-off, four at a time (s)
     - script on B0
   * - ``workload``
     - 1.81
     - 1.8
     - 2.0
     - ``script.hex``
   * - ``adapt``
     - 4.40
     - 4.5
     - 5.3
     - ``script_b0.hex``
   * - ``baseline``
     - 1.42
     - 1.4
     - 1.6
     - ``script.hex``
   * - ``backpressure``
     - 0.79
     - 0.7
     - 1.2
     - ``script.hex``
   * - ``stop``
     - 1.98
     - 1.7
     - 3.1
     - ``script_b0.hex``
   * - ``framing``
     - 2.41
     - 2.2
     - 3.2
     - ``script_a1.hex``
   * - ``core_reset``
     - 2.67
     - 2.5
     - 3.4
     - ``script.hex``
   * - ``fabric_reset``
     - 0.74
     - 0.6
     - 0.8
     - ``script_b0.hex``
   * - ``both_resets``
     - 0.80
     - 1.2
     - 1.1
     - ``script.hex``
   * - ``crossing``
     - 0.78
     - 1.3
     - 1.3
     - ``script.hex``
   * - ``host``
     - 4.18
     - 4.0
     - 4.5
     - ``script_b0.hex``
   * - ``idle``
     - 0.40
     - 0.3
     - 0.4
     - ``script.hex``
   * - total
     - 22.39
     - 22.3
     - 27.9
     -

Whole passes of the twelve runs, one at a time, took 23.6 to 27.8 s for B0,
24.1 to 31.6 s for A1 and 22.9 to 30.3 s for A0. Sign-off's sums were 27.8 s
(B0), 22.1 s (A1) and 21.0 s (A0) in the runs of the table of results, 24.4 to
30.1 s in earlier runs of the same cases but the zero reference while other
jobs loaded the machine, and 32.2 s for B0 in the mutants run, whose bench
check ran beside the coverage check. Every figure is inside the 40 s that
sign-off allows, with 7.8 s to spare at the worst.

With the sections of B0 alone, sign-off's sums for B0 on its RTL with both
fixes were 22.0, 20.1 and 20.8 s in three passes while a layout job ran on the
machine, and the whole command took 21.0, 19.2 and 18.9 s. B0's runs without
these sections summed 21.8 s on the RTL without the fixes, and A0's and A1's
runs 23.5 s and 22.6 s on their RTL.

Mutants
-------

With its default seed, the mutants check of sign-off draws 30 mutants over all
modules and 20 in control logic. On the RTL of release 1.3 the runs catch 28
and 17 of them, against bars of 26 and 14 (run 20). Release 1.4 rewrites the
lanes and the deconvolution stage, which moves the draw, and the runs catch 28
of 30 and 15 of 20, with 3 and 2 others proved equivalent. Of its seven
survivors, four change nothing that a run can see, one is out of reach, one
shows only with ``scan_mode`` at 1, and one is caught by the clock gate
assertions outside this check.

With the revision A1 cases the runs catch 28 of 30 and 16 of 20, on A0's RTL and
on A1's alike (3 and 2 proved equivalent). The ``scan_mode`` mutant of CM0 is
now caught by the ``stop`` run: CM0 word 0 reads back the complement that the
host wrote (0x009B_BFFA, 0xFF64_4005 expected), and the even rows of column 6
read their new entries. The six survivors left are those of the table below
without it. A1's patch moves one mutant of the draw: on A1's RTL the ``host``
run catches ``write_irq_set`` stuck at 0, and A0's ``u_tin.channel[3]`` stuck at
0 drops out. Every other mutant and verdict is the same on both.

With the B0 cases the runs caught 28 of 30 and 16 of 20 on B0's RTL
(``build/so_b0_mut2``, 471 s) and on A1's (``build/so_a1_mut``, before the
zero reference), with 3 and 2 proved equivalent. B0's patch then changed only
the value of ``REVISION``, so its draw was A1's.

B0's patch now also changes ``xtc_cdc.sv`` (the held buses of the crossing
without reset, and their assertions) and ``xtc_tin.sv`` (``THRESH`` taken
with the first beat), and the control draw on it holds ``load_start``
inverted as the condition of ``config_hold``. The table gives the draw on the
present B0 RTL before and after the run in load section, from
``signoff run signoff/xtc_b0.toml --only mutants -j 4``. The run before it read
a checkout of the cases without the section. Both draws hold the same 55
mutants.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - cases
     - all modules
     - control
     - proved equivalent
     - survivors
   * - without run in load (``build/so_mut_before``, 404 s)
     - 28 of 30
     - 15 of 20
     - 3 and 2
     - 7, ``config_hold`` among them
   * - with run in load (``build/so_mut``, 405 s)
     - 28 of 30
     - 16 of 20
     - 3 and 2
     - 6

The ``stop`` run catches the ``config_hold`` mutant. The six survivors left are
those of the table below without the ``scan_mode`` mutant, which the ``stop``
run also catches, and each stays for the reason given there:
``u_seq.slot_release`` and ``u_lanes.frame_base_k`` in the draw over all
modules, and ``u_adapt.accumulate_read``, ``u_adapt.take_low``,
``u_cdc.update_count[12]`` and ``lane_hold != 4'd0`` in the control draw. No
mutant of the draw falls on a trace bank's chip select, so the scan mode banks
section moves no count. The planted copies in Scan mode and the SRAM ports
show that it catches one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - outcome
   * - ``u_seq.slot_release`` never reset
     - Not observable. Its stale value is used once, at the first edge after a core reset, to free slot 0, which the reset has already emptied.
   * - ``u_lanes.frame_base_k`` never reset
     - Not observable. It is loaded in the first cycle of every frame, one cycle before its first use.
   * - ``u_cdc.update_count[12]`` stuck at 0
     - Not reachable. ``ADAPT_COUNT.UPDATES`` needs 4,096 updates, over 40 million core cycles.
   * - ``u_adapt.take_low`` never reset
     - Not observable. The register loads the answer flag of port 0, which is low in reset, on every edge, and the adaptation gate is open through a core reset, whose synchronizer holds it for at least two edges.
   * - ``u_adapt.accumulate_read`` never reset (release 1.4)
     - Not observable, as ``take_low``. It loads ``state == SUM && sum_valid``, which is low in reset, on every edge of the adaptation gate.
   * - ``scan_mode`` stuck at 0 in the port 0 chip select of ``u_coef.u_cm0`` (release 1.4)
     - Caught from the revision A1 cases on by the ``stop`` run, whose host write and column write with ``scan_mode`` at 1 then land in CM0 (see Scan mode and the SRAM ports).
   * - ``load_start`` inverted as the condition of ``config_hold <= cfg_h`` in ``u_cdc`` (B0)
     - Caught by the ``stop`` run in B0 from the run in load section on. The first of two back-to-back ``CTRL`` loads then carries the second write's ``RUN`` 0, and a waiting event is never started (see Sections of B0 alone).
   * - ``lane_hold != 4'd0`` inverted in ``u_seq``
     - Survives this check only. The lane clock gate then never closes, and every run fails on ``lane_gate_check``. The mutants check reads the RTL with its assertions left out, and every register behind the gate has an enable of its own, so no port shows the change.

An earlier survivor, ``u_deconv.gain_low[7]`` inverted, is gone and is caught by
no test. The low byte of the gain's low partial product is no longer
registered, because it cannot carry into the kept bits, so that register bit no
longer exists. The draw names ``gain_low[7]`` again, but that is now the former
bit 15, which reaches the result and is caught.

Equivalence
-----------

The netlists are proved equal to the RTL by the equivalence checker, on three
netlists. Each proof compares every output, every SRAM input pin and the
clock gates' pins, and pairs the registers one to one with those of the RTL
from the first cycle. It is guided by the inner stages of synthesis. Only a
complete proof passes. An undecided proof, a refused
netlist or a crash fails the target.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 28

   * - command
     - netlist
     - where it runs
     - cells left out
   * - ``make equiv``
     - placed and stitched (``build/layout/5_stitch.v``)
     - ``make check``
     - 47,954 taps
   * - ``make equiv-final``
     - frozen design, final (``build/layout/final.v``)
     - ``make signoff``
     - 431,022 fill, decap and tap cells, and 47 antenna diodes
   * - ``make equiv-eco``
     - ECO, final (``build/eco/final.v``), read with the updated Liberty
     - ``make signoff``
     - 431,025 fill, decap and tap cells, and 49 antenna diodes

Fill, decap and tap cells have no signal pin, and an antenna diode only loads
its net, so the checker leaves them out. A proof fails unless the cells left
out are exactly these (``PHYSICAL_CELLS`` and ``ANTENNA_CELLS`` in the
Makefile). Clock tree buffers and inverters, hold delay cells and repair
buffers are part of the proof. A withdrawn cell in the ECO's netlist is refused,
because the updated Liberty no longer has it.

From release 1.2 the clock tree gives each few leaves behind a clock gate a
copy of that gate (run 16), on the gate's enable and test enable. In release
1.3 the RTL has 31 gates (the lanes, the deconvolution stage, the adaptation
unit, the baseline ring, the packer, 16 SRAM ports and 10 read-data gates),
and the tree adds 277 copies of the unit and read-data gates. The checker is told that a register may take its clock
from a copy of a clock gate (its cloned-gates setting). It then takes each
copy for the RTL's gate and assumes that the copies' latches power up alike,
which its pass line names; the final netlists of release 1.3 show 9,318
registers and latches against the RTL's 9,041, the difference being the 277
copies, and every proof compares 667 points (102 outputs, 472 SRAM input pins
and 93 clock gate pins). Without that
setting the copies stood without a partner and the proof of the final netlist
stayed undecided, as it did with the registers free to differ.

From release 1.4 the layout holds spare cells (every instance named
``spare_*``), which have no counterpart in the RTL. The proofs read a copy of
the netlist without them (``scripts/netlist_without_spares.py``). Each spare
flip-flop sits on a scan chain, so in the copy the net that its output drove
is joined to its scan input, and the chain stays whole. The report prints how
many spare cells were taken out beside the cells that the checker leaves out.
The REVISION tie cells are ordinary cells of the RTL and stay in the proof.

A metal-only revision uses some spares, and they keep their names. Its proof
reads the revision's list of used spares (``eco/a1/used_spares.txt`` for A1),
with one line for each spare: the instance, the cell, and the RTL register
that a used flip-flop implements (``-`` for the other cells). Lines that begin
with ``#`` are comments. The copy keeps every used spare as an ordinary cell
and a used flip-flop whole, with its chain link. It also keeps a spare tie
that drives a used spare, so that no used cell reads an undriven net. The copy
refuses to take out a spare whose output reaches a kept cell, other than a
flip-flop's chain link through buffers and inverters to a scan input, so a
list that misses a used spare fails before the proof starts. The checker pairs
registers by what they do and not by name. A0's ECO netlist with
``u_cdc.frame_error_count[0]`` renamed to ``spare_host_99_sdfrtp_1_clk_core``
was still proved equal, with 9,041 registers paired and none left over. A used
flip-flop therefore keeps its spare name in the copy. The report only checks
that the register which the list names is a register of the reference, and
fails otherwise. The macro takes the list, the revision's RTL files and its
synthesis folder (for the hints) as optional arguments. A0's three proofs pass
none of them, and their copy and job are the same as before.

The proofs hold ``scan_en`` at 0 and leave ``scan_out`` out, because the RTL has
no scan chains. ``scan_mode`` is left free. Registers are paired from the first cycle,
so each register of the netlist must power up and act as its partner in the
RTL. Glitches on
clocks and resets and the clock-domain crossings are not judged here, and are
left to the crossings and timing checks of sign-off. Shift mode is covered by
the scan check (``make check-scan``).

The sign-off command compares the final netlist twice, register by register,
with the next state, clock and reset of each register. Its ``equiv`` check
compares it with the synthesized netlist and decides every point. Its ``rtl``
check compares it with the RTL and decides 26,860 of the 27,535 compare points
(26,861 on release 1.2's layout, run 17). The other 675 (674) are the next states of registers fed by multipliers and adders
that synthesis restructured. The check's SAT sweep (ABC, at most 3,000
conflicts a point) leaves them undecided and lists them in ``build/signoff/xtc/rtl/points.txt``. They then rest on 64 random
runs of 20,000 cycles, and the check passes with the note "not a full proof:
675 of 27535 compare points rest on 20000 random cycles". The ECO's run lists
the same 675 registers. On release 1.2 both runs list 674.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - registers
     - bits
     - what feeds them
   * - ``u_lanes.g_lane[*].u_lane.partial_low``, ``partial_high``
     - 480
     - coefficient times sample, 20 bits of each byte product in 12 lanes
   * - ``u_adapt.product_low``, ``product_high``
     - 82
     - coefficient times channel sum
   * - ``u_deconv.pole_low``, ``pole_high``, ``gain_low``, ``gain_high``
     - 86
     - pole and gain products
   * - ``u_tin.beat_sum``
     - 13
     - sum of the four samples of a beat
   * - ``u_tin.hit_base``
     - 12
     - baseline of the channel that crossed the threshold
   * - ``u_adapt.entries``
     - 2
     - bits 552 and 553 of the queued column entries

The three proofs above compare the outputs and SRAM pins that these registers
feed, so a difference in them that can reach a port or an SRAM fails the
proofs. The registers themselves are not compared one to one there.

The figures below come from the layouts of release 1.0 (the final netlists are
the same files that its sign-off runs read). Each proof ran with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - proof
     - result
     - compare points
     - registers (RTL, netlist)
     - time
   * - ``make equiv``
     - equivalent
     - 580 of 580
     - 8,989, 8,989
     - 10 s
   * - ``make equiv-final``
     - equivalent
     - 580 of 580
     - 8,989, 8,989
     - 12 s
   * - ``make equiv-eco``
     - equivalent
     - 580 of 580
     - 8,989, 8,989
     - 11 s
   * - sign-off ``equiv``, frozen
     - pass
     - 27,535 of 27,535
     - 8,987
     - 207 s
   * - sign-off ``rtl``, frozen
     - pass, 675 points by simulation
     - 26,860 of 27,535
     - 8,987
     - 744 s

On the final netlists of release 1.4 (run 31), ``make equiv-final`` and
``make equiv-eco`` were equivalent on 667 of 667 compare points, with 9,041
registers in the RTL against 9,312 in each netlist, in 16 and 14 s, after
1,561 spare cells were taken out of each netlist. On release 1.3 (run 20) the
same proofs compared 9,041 registers against 9,318, in 14 and 15 s; the
sign-off ``rtl`` check proved 8,341 of 9,026 registers' next states and left
the rest to 64 random runs of 20,000 cycles.

With the used-spare handling in place, ``make equiv-eco`` on release 1.4's ECO
netlist was again equivalent on 667 of 667 compare points, with 9,041
registers against 9,312, after 1,561 spare cells were taken out, in 16 s. Its
copy of the netlist, its reference and its job file were byte for byte those
of the release build.

The copy was seen to fail on an A1-like netlist, made by hand in a scratch
copy of release 1.4's ECO netlist and DEF and never committed. In it
``spare_host_3_inv_2`` reads ``u_cdc.frame_error_count[15]`` and drives the
data input of ``spare_host_3_sdfrtp_1_clk_core``, whose output also drives pin
A of ``_36935_`` beside its chain link. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - run on the A1-like netlist
     - exit
     - what it printed
   * - copy without a list
     - 1
     - ``spare_host_3_sdfrtp_1_clk_core (sdfrtp_1) drives _36935_ A``, and
       ``kept cells read 1 spare outputs``
   * - copy with a list of both cells
     - 0
     - 1,558 spares taken out, 104 chain links joined, 3 used spares kept
       (the two listed and ``spare_host_3_conb_1_b``, the tie on the
       flip-flop's reset)
   * - copy with the gate listed as ``inv_4``
     - 1
     - ``used spare spare_host_3_inv_2 is inv_2 in the netlist, listed as
       inv_4``
   * - copy of release 1.4 (before this change), no list
     - 0
     - 1,561 spares taken out, and ``_36935_ A`` joined to the chain link
       ahead of the spare flip-flop, without a word
   * - report of A0's ECO proof given that list
     - 1
     - ``u_cdc.frame_error_overflow of used flip-flop
       spare_host_3_sdfrtp_1_clk_core is no register of the reference``

In release 1.0 the 580 compare points were the 102 outputs, the 472 SRAM input
pins and the 6 inputs of the two clock gate cells. Each proof was seen to fail on a copy of its
netlist with one gate changed. A ``nand2_1`` turned into a ``nor2_1`` in the
final netlist and an ``and2_1`` turned into an ``or2_1`` in the ECO's netlist
both ended as not equivalent, with the changed gate named as the suspect. A
clock tree buffer turned into an inverter ended the same way. With the diodes
left out of ``ANTENNA_CELLS``, ``make equiv-final`` failed on the 46 loads that
were let off.

Scan capture
------------

``make check-scan`` runs two simulations of a gate netlist with ``scan_mode``
at 1 and both resets inactive. The first shifts a pattern through every
chain. The second checks what a capture cycle does behind each
clock gate, because a closed gate must hold its registers once the test enable
follows ``scan_en``.

The check traces each scan register's clock back through buffers and
inverters to ``clk_core`` or ``hclk`` and notes every clock gate on the way,
copies of a gate included. It loads 16 patterns. Pattern 1 sets every register
that feeds a gate's enable to 0, pattern 2 sets them to 1, and every other bit
is random. Each pattern is shifted in with ``scan_en`` at 1, ``scan_en`` falls
in the low phase before one capture edge on both clocks, and the next pattern
shifts the capture out. Just before the capture edge the bench samples every
gate's GATE and SCE and every register's D, data enable (DE) and Q, through
references that the check writes for the netlist in hand. A register without a
DE pin counts as enabled.

=========================================  ==================================================
rule                                       failure
=========================================  ==================================================
behind a gate whose GATE was 0, or with    the register shifts out anything but its loaded
DE 0                                       value
on a free-running clock or behind open     the register shifts out anything but its D
gates, with DE 1
every gate in the capture cycle            SCE is not 0
lanes, deconvolution and adaptation gates  not seen both closed and open
registers behind closed gates              none had a D that differed from its value
=========================================  ==================================================

A register whose D or gate enable is unknown is counted and not judged. These
are the read-data registers of SRAM ports that were never read. The check
prints each gate's closed and open count, with all copies of a gate as one
row, and fails if the copies ever disagree.

The table gives the runs so far. "Held" counts the register captures behind a
closed gate whose D differed from the loaded value.

==========================================  ==========  ======  =========================================
netlist                                     gate cells  result  figures
==========================================  ==========  ======  =========================================
release 1.3, final                          308         FAIL    SCE 1 on 308 of 308 gates, 7,273 captures
                                                                behind a closed gate took D, held 0
release 1.3, final, SCE moved to            308         PASS    held 7,273
``scan_en`` by hand in a copy
REVISION RTL with the gates on              31          FAIL    SCE 1 on 31 of 31 gates, 9,921 captures
``scan_mode``, placed and stitched                              behind a closed gate took D, held 0
release 1.4 RTL, placed and stitched        31          PASS    held 9,093, 2,432 not judged
release 1.4 RTL, final                      281         PASS    held 9,093, 2,432 not judged
B0 with the held crossing buses without     326         FAIL    473 captures with DE 0 counted as behind
reset, final, before the check read DE                          open gates that did not take D
release 1.7 B0, final (run 44), DE read     316         FAIL    39 changed with DE 0, 473 missed
inverted in a scratch copy of the check
release 1.7 B0, final (run 44)              316         PASS    held 11,322, 2,592 not judged
==========================================  ==========  ======  =========================================

The held buses of the crossing have no reset in B0, so synthesis maps them to
flip-flops with a data enable pin (``sedfxtp``), which keep their value with DE
at 0 under an open clock. The check read DE from then on.

On the final netlist of the release 1.4 RTL the 143,968 captures split into
78,779 that took D and 62,757 that kept their value behind a closed gate. The
gates were seen as follows over the 16 patterns.

=======================================  =====  =========  ======  ====
gate                                     cells  registers  closed  open
=======================================  =====  =========  ======  ====
``u_lane_clk_gate``                      107    2,856      8       8
``u_deconv_clk_gate``                    12     383        7       9
``u_adapt_clk_gate``                     97     2,915      11      5
``u_ring_clk_gate``                      24     1,036      3       13
``u_tout_clk_gate``                      15     583        1       15
SRAM port gates (16)                     1      none       2 to 5  11 to 14
SRAM read-data gates (10)                1      32         2 to 6  10 to 14
=======================================  =====  =========  ======  ====

The simulation has no delays and pulses both clocks together, so it says
nothing about the timing of ``scan_en`` or of paths between the two clocks in
capture.

REVISION
--------

The bench reads ``REVISION`` in the ``host`` run. It cannot tell the eight tie
cells from a constant that synthesis folded in, so ``make check-revision``
checks them on a gate netlist:

- Each of ``u_ahb.g_revision[N].u_revision_tie.u_cell`` (N = 0 to 7) exists
  once as a ``conb_1``. Bit N is taken from HI for a 1 and from LO for a 0,
  and the other pin is open. Synthesis writes both pins, so a net that no
  other pin or port shares counts as open.
- Nothing else drives the tie's net or a net named for the tie.
- The net reaches ``hrdata[N]`` through combinational cells and reaches nothing
  else. A register in between is accepted only if it feeds that port alone.
- A simulation of the netlist resets the block, reads ``ID`` and ``REVISION``,
  writes ``0xFFFFFF5F`` to ``REVISION`` and reads it again. Both reads must
  give 0x000000A0 with OKAY.
- Copies of the netlist with bit 0 moved from LO to HI and bit 7 from HI to
  LO must read 0x000000A1 and 0x00000020.

The value comes from ``REVISION`` in the Makefile. ``make signoff`` runs the
check on the final netlists of the frozen design and of the ECO
(``signoff-revision``, ``signoff-eco-revision``), and on revision A1's with
0xA1 (``signoff-a1-revision``). There the swaps of bit 0 and bit 7, both from
HI to LO, must read 0x000000A0 and 0x00000021.

=====================================================  ======  ==========================================
netlist                                                result  output
=====================================================  ======  ==========================================
release 1.3, final                                     FAIL    no instance of any bit; ``REVISION``
                                                               answers ERROR
release 1.4 RTL, placed and stitched                   PASS    reads 000000a0, swaps read 000000a1 and
                                                               00000020
release 1.4 RTL, final                                 PASS    as above
final, a second ``conb_1`` on the net of bit 3         FAIL    "the net _00590_ of
                                                               u_ahb.g_revision[3].u_revision_tie.u_cell
                                                               pin LO is also driven by planted_tie LO"
final, bit 3 also feeding ``u_ahb.irq_enable[0]``      FAIL    "the net _00590_ also reaches
                                                               u_ahb.irq_enable[0]$_DFFE_PN0P_ D"
final, the load of bit 0 moved to a ``conb_1`` of its  FAIL    "the net _00548_ does not reach hrdata[0]",
own                                                            and the swap of bit 0 still reads 000000a0
placed, bit 5 taken from LO                            FAIL    LO reaches the read path, HI is open, and
                                                               ``REVISION`` reads 00000080
=====================================================  ======  ==========================================

The copies with a second ``conb_1``, an extra load and a folded bit 0 still
read 000000a0, so only the structural part and the swap catch them.

Spare cells
-----------

``scripts/check_spares.py`` measures the spare cells (every instance whose
name starts with ``spare_``) in the final DEF of each design. It compares them
with the DEF of the scan stitch stage, where they are legalized. For each
design it prints the spares by region and kind with their area, and the worst
distance from a logic cell of each region to the nearest spare of each kind. A
register is measured only against spare flip-flops of its own clock domain. You
run it on both designs at once::

    python3 scripts/check_spares.py --def build/layout/final.def build/eco/final.def \
      --reference build/layout/5_stitch.def --lef TECH_LEF CELL_LEF SRAM_LEF \
      --keepout build/layout/reports/spare_keepouts.txt --reach 250 --halo 20 \
      --table 'build/layout/reports/spares_{name}.csv'

``--lef`` takes the same three LEF files as the utilization check. The check
fails on any of these:

- a cell farther than the reach from a spare of some logic kind, or a
  register farther than the reach from a spare flip-flop of its domain
- a spare on a macro or its halo, or on a keep-out box
- a region without a spare clock gate, or a spare clock gate without a spare
  ``clkbuf_8`` or ``clkbuf_16`` within 20 um
- a spare input that is not tied to a spare tie cell, or a spare output that
  is connected (the flip-flops' scan connections excepted)
- a spare flip-flop clocked from another domain or behind a clock gate
- a spare moved, turned, changed or removed since the stitch stage

It also fails on a missing file, on a DEF line that it cannot read and on a DEF
without spares. ``{name}`` in the table's path becomes the DEF's folder and
name (``layout_final``, ``eco_final``).

For a metal-only revision you add ``--used`` with the revision's list of used
spares, in the format that the equivalence proof reads. A used spare is logic
of the design, so its ties and open outputs are not checked, and it is left
out of the reach and of the spare clock gates' cover. A used flip-flop must
still be clocked from the domain in its name, on a leaf and outside a clock
gate, with its scan input, scan enable and output on its chain. The table
gains a ``used`` column (``yes`` or ``no``). The check fails when a listed
instance is not a spare of the layout or is another cell. Without ``--used``
it prints the same log and writes the same table as before, as was seen on
release 1.4's ECO layout.

On the A1-like DEF of the equivalence section (the same scratch edit), the
check without ``--used`` failed on exactly the hand-made connections::

    flip-flop output drives more than the scan chain: 1, spare_host_3_sdfrtp_1_clk_core (_36935_ A)
    input not tied to a spare tie cell alone: 2, spare_host_3_inv_2 A, spare_host_3_sdfrtp_1_clk_core D
    output not open: 1, spare_host_3_inv_2 Y

With a list of both cells it passed, and the reach table was unchanged,
because the neighbouring clusters cover for the two cells. With all four
``inv_2`` spares of the host region listed as used, the ``inv_2`` reach in the
host region grew from 191.9 to 367.8 um and the check failed, so the reach is
measured over unused spares alone.

With ``--access`` the check also counts the tied spare inputs that a later
revision could not reach (``make check-b0-spares`` sets it for revision B0).
Each unused spare is taken off its tie nets, and the tie routing that only its
pins needed is removed, all of it where the tie serves that spare alone. An
input is then without access when no via from its pin to met1 fits anywhere
on the pin, its touching rectangles taken as one shape (the cut inside the pin, and the via's
met1 landing at least 0.14 um from every met1 wire and via of another net and
from the tie routing that the other spares still need). Pins on li1 take the
``L1M1_PR`` landing and pins on met1 (``RESET_B`` of ``sdfrtp_1``) the
``M1M2_PR`` landing, in either orientation. Met2 above a met1 pin and the
cells' own obstructions are not looked at. The check fails on any input
without access, and on a tie net without routing or a tie pin that its
routing does not reach. A0's targets run without the option.

On A0's frozen DEF the access count fails as it must::

    python3 scripts/check_spares.py --def build/layout/final.def \
      --reference build/layout/5_stitch.def --lef TECH_LEF CELL_LEF SRAM_LEF \
      --keepout build/layout/reports/spare_keepouts.txt --reach 250 --halo 20 \
      --table 'build/layout/reports/spares_{name}.csv' --access

    tied spare inputs without room for a via to met1, with their spare taken off its tie net: 906 of 2710

Every other part of the check passes on that DEF. The first form of the count
read 1,027 of 2,710 there, and 101 of 2,102 on B0's first signed layout, 82 of
them the B pin of ``xor2_2``. That pin is a met1 strip 0.14 um tall with a tab
at each end, drawn as five rectangles, and the count had looked for a cut
inside each rectangle alone, where none fits. It had also kept the via pads and
patches of a tie net that served the spare alone. With both mended, B0's layout
read 0 of 2,102 (run 42). In the four clusters that A1 uses, the first form
found 47 of their 108 tied inputs without access (adapt_3 11 of 26, adapt_9 10
of 26, adapt_11 13 of 28, adapt_17 13 of 28); this was not counted again. A1's
router probe counted 72 of 112 inputs in five clusters on a scratch copy. Its
clusters and its rule for an access point are not recorded, so the counts are
not comparable.

Mask comparison
---------------

A metal-only revision may change only metal and via masks.
``scripts/compare_masks.py`` compares two GDS files layer by layer. It
flattens the top cell of each and names every layer and datatype from the
kit's KLayout layer table (``sky130A.lyp``, for example ``met4.drawing`` for
71/20). A pair that the table lacks is still compared under its numbers. For
each layer it prints, as it goes, the shapes in both files, the shapes added
and removed (exact matches of polygons), the XOR area of the merged layers and
the labels that changed, and it writes the same table to ``--report``. The
XOR is measured inside the changed shapes alone, since both layers are alike
outside them. You run it in KLayout's Python (``$PYTHON_EXE``)::

    $PYTHON_EXE scripts/compare_masks.py --before build/eco/final.gds \
      --after build/a1/layout/final.gds --top xtc \
      --allow li1 mcon met1 via met2 via2 met3 \
      --report build/a1/masks/masks.rpt

``--allow`` takes a layer name (every purpose of it), a name with its purpose
(``met4.drawing``) or a layer and datatype (``71/20``). The script exits 1 when
a layer outside ``--allow`` changed, and also when a file cannot be read, the
top cell is missing, the layer table cannot be read or ``--allow`` names a
layer that the table lacks. It still prints the base layers (``diff``,
``poly``, ``licon1``, ``nwell`` and the others), but whether they hold is the
verdict of sign-off's frozen check.

Comparing release 1.4's ECO GDS (52 layers) took about 7 minutes and 2.4 GB
on one thread. These runs decided the script:

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - run
     - exit
     - result
   * - ECO GDS against itself, metals up to ``via3`` allowed
     - 0
     - 0 of 52 layers changed
   * - against a copy with one 1.6 by 10 um met4 rectangle added in the
       top cell, met4 not allowed
     - 1
     - ``met4.drawing (71/20) changed: 1 shapes added, 0 removed, XOR
       16.000 um2``, every other layer the same
   * - the same copy with met4 allowed
     - 0
     - met4 changed as above and marked ``allowed``, 0 layers not allowed
   * - against a copy cut off at 50 MB
     - 1
     - ``Unexpected end-of-file``
   * - ``--allow met9``, ``--top xtc_top``, or a missing layer table
     - 1
     - each named in the failure line

Revision A1
-----------

Revision A1 is checked on its final layout in ``build/a1`` with the same own
checks as the ECO, and with a few more that hold it to the ECO layout that it
starts from. ``make signoff-a1`` runs these steps alone and in this order, and
``make signoff`` runs them after the ECO's. Every step writes under
``build/a1`` only.

==========================  =====================================================
step                        what must hold
==========================  =====================================================
``a1-sources``              The feed points of A1's DEF equal the ECO's committed
                            ones, because the held masks keep the grid.
``check-a1``                Against the ECO's final DEF and netlist, no withdrawn
                            cell is left in A1's netlist, DEF or GDS, every SRAM
                            is in place and at least 95% of the logic and clock
                            cells are.
``check-a1-table``          The patch table, the list of nets whose wiring
                            changes and the list of used spares, written again
                            from the patch stage's edits, stub plan and term
                            timing, equal the committed ones.
``check-a1-loads``          The loads of the nets that the patch joins, which
                            the patch leaves wired as they were, keep positive
                            slack, and those of ``frame_err``'s local copy and
                            of the core clear lose at most 50 ps against the
                            ECO (seen to fail with a 10 ps bound: 13 pins).
``equiv-a1``                A1's final netlist is proved equal to A1's RTL, read
                            with the updated Liberty and the hints of A1's
                            synthesis. The spares named in
                            ``eco/a1/used_spares.txt`` stay in the netlist that
                            is proved.
``check-a1-masks``          Between the ECO's GDS and A1's, only li1, mcon, met1,
                            via, met2, via2 and met3 may differ.
``signoff-a1-run``          The sign-off run of ``signoff/xtc_a1.toml`` passes.
                            Its frozen check holds the base layers, clock tree,
                            ports, pins, pin order, outline and the via3 to met5
                            masks to the ECO's final DEF.
``signoff-a1-scan``         Every chain shifts and every gate is seen closed and
                            open at capture.
``signoff-a1-xprop``        No control output is unknown after reset, on A1's RTL
                            and on its final netlist.
``signoff-a1-revision``     ``REVISION`` reads 0xA1 from its eight ties, and the
                            planted swaps read as given above.
``signoff-a1-clock``        Insertion delay and skew of ``clk_core`` are within
                            3.5 ns and 0.7 ns at every corner, on the updated
                            Liberty and the parasitics of A1's sign-off run.
``signoff-a1-utilization``  As for A0.
``signoff-a1-spares``       The spare check passes with the used spares marked;
                            the reach over the spares left is reported and not
                            judged.
``signoff-a1-idle``         The idle run gives its figures, on A1's layout.
==========================  =====================================================

The mask comparison allows li1, mcon, met1, via, met2, via2 and met3, the
layers on which the patch routes, and fails on a change of any other mask.

Before A1's layout was built, the steps ran with a copy of the ECO's layout in
its place, which is A1's synthesis and RTL against a layout without the patch
(a comment line was added to the DEF, because sign-off refuses a frozen start
equal to the final layout). Every check that A1 leaves alone passed, and those
that A1 changes failed as they must:

==========================  ====================================================
step                        result on the ECO's layout
==========================  ====================================================
``a1-sources``              PASS
``check-a1``                PASS
``equiv-a1``                FAIL, registers without a partner and no answer
                            (exit 2)
``check-a1-masks``          not run, because the comparison script was missing
``signoff-a1-run``          SIGNOFF FAIL. ``equiv`` and ``rtl`` differ at
                            ``hrdata[0]``, ``u_ahb.irq_status[1:0]``,
                            ``u_ahb.phase[2]``, ``u_ahb.phase_fabric`` and
                            ``u_cdc.answer_data[16]``, and find no partner for
                            ``u_cdc.frame_error_overflow``. ``bench``,
                            ``coverage``, ``mutants`` and ``gatesim`` fail in the
                            framing and host runs, whose bench still expected
                            A0's values. ``record`` has no row for ``xtc_a1``.
                            The other 24 checks passed, ``frozen`` among them.
``signoff-a1-scan``         PASS
``signoff-a1-xprop``        PASS
``signoff-a1-revision``     FAIL, ``REVISION`` reads 000000a0 where 000000a1 is
                            expected
``signoff-a1-clock``        PASS, 3.412 ns and 0.691 ns at ``ss_100C_1v60``
``signoff-a1-utilization``  PASS
``signoff-a1-spares``       PASS, with an empty list of used spares
``signoff-a1-idle``         44.59 mW, but FAIL on the same bench runs
==========================  ====================================================

On A1's own layout (run 36 in the run records) every step passed, the mask
comparison by hand on the same layout. Without the list of used spares, the
equivalence copy refuses to take out ``spare_adapt_9_mux2_2``, because it
drives ``answer_data[16]``, and the spare check fails A1 on 23 inputs off
their ties, 10 outputs in use and the flip-flop's new load; both pass with
the list. A1's testbench (``REVISION_A1``) on A0's ECO netlist fails the host
run (REVISION reads 000000a0 where 000000a1 is expected) and the framing run
(FRAME_ERRORS reads 0000ffff where 0001ffff is expected) in sign-off's gate
simulation, and its ten other runs pass.

The ``record`` check of A1's run needs rows for ``xtc_a1`` in
``runs/signoff.csv``. They are written by a run on A1's own layout with
``make signoff-a1-run SIGNOFF_FLAGS=--record``, and until then the check fails.

Revision B0
-----------

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds a placed design to the settings file that
built it. The outline (core and die) is read from that file, after the file
that it sources, and the starting utilization and the range of the core's
aspect ratio are given as options. ``make check-floorplan`` gives A0's 45% and
1.4:1, and ``make check-b0-floorplan`` gives B0's 60% and 1.4:1 to 2:1, on
``flow/config_b0.tcl``. The macro orientations are A0's unless the settings
name another arrangement in ``macro_arrangement``. Its orientations must then
be given in ``macro_orientations``, and the check fails without them.

Where the settings give ``lane_band_min``, the read side of each trace bank is
found from the placed orientation and the SRAM LEF's ``dout1`` pins. The space
in front of it, to the nearest macro across the side's span or else to the
core edge, must be at least:

=========================================  ======================================  ======
the read side faces                        at least                                B0
=========================================  ======================================  ======
the read side of another trace bank        2 x ``lane_band_min``                   410 um
a coefficient macro                        ``lane_band_min`` +                     455 um
                                           ``coefficient_band_min``
another side of a macro, or the core edge  ``lane_band_min``                       205 um
=========================================  ======================================  ======

Where ``block_control_gaps`` is set, every gap between two macro sides that
face each other and carry ``csb`` pins and no data pins is found from the DEF
and the LEF. No standard cell may overlap such a gap, tap cells included. The
check does not read the floorplan's list of gaps (``reports/control_gaps.txt``),
so that a fault in the floorplan's search is not repeated. On B0's placed
design it finds the floorplan's five gaps, between CM0 and CM1 and between the
neighbouring banks of each row::

    check_floorplan: ok   band of u_tb0: 549.46 um from its north read side to the read side of u_tb3, at least 410.00
    check_floorplan: 5 gaps between facing control sides
    check_floorplan: ok   control gap u_cm0 north to u_cm1 south (2260.44 766.70 2676.98 828.80): 0 cells
    check_floorplan: ok   control gap u_tb0 east to u_tb1 west (713.46 108.66 773.72 525.20): 0 cells

The check was seen to fail on planted copies of B0's placed DEF, run with the
same options as ``make check-b0-floorplan`` (LEFS stands for the kit's
technology and cell LEFs and the SRAM's LEF). A cell moved into the gap
between CM0 and CM1 fails the gap check alone::

    sed 's/- _35778_ sky130_fd_sc_hd__nand2_1 + PLACED ( 2043320 1555840 ) N/- _35778_ sky130_fd_sc_hd__nand2_1 + PLACED ( 2400000 790000 ) N/' \
      build/b0/layout/5_stitch.def > build/b0/planted/cell_in_gap.def
    python3 scripts/check_floorplan.py --floorplan-def build/b0/layout/2_scan.def \
      --placed-def build/b0/planted/cell_in_gap.def --lef LEFS --config flow/config_b0.tcl \
      --utilization 60 --aspect 1.4 2.0

    check_floorplan: FAIL control gap u_cm0 north to u_cm1 south (2260.44 766.70 2676.98 828.80): 1 cells, _35778_
    check_floorplan: 1 failed

TB3 moved 150 um south into the centre channel shortens the band between TB0
and TB3 to 399.46 um. The row, grid and halo checks fail with it::

    sed 's/- u_tb3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30360 1074660 ) FS/- u_tb3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30360 924660 ) FS/' \
      build/b0/layout/5_stitch.def > build/b0/planted/short_band.def

    check_floorplan: FAIL u_tb3 top edge 1341.20 um on the 6.9 um grid
    check_floorplan: FAIL trace banks in a south and a north row
    check_floorplan: FAIL cells inside the 20.0 um SRAM halos: 5106
    check_floorplan: FAIL band of u_tb0: 399.46 um from its north read side to the read side of u_tb3, at least 410.00
    check_floorplan: FAIL band of u_tb3: 399.46 um from its south read side to the read side of u_tb0, at least 410.00
    check_floorplan: 5 failed

A settings file that sources ``flow/config_b0.tcl`` and sets
``macro_arrangement`` alone fails with ``macro arrangement columns without a
setting macro_orientations``. With ``macro_orientations`` giving TB5 as
``R0`` it fails with ``u_tb5 orientation FS (N)``. On B0's placed design with
A0's options it fails the utilization (60.01% against 45%) and the aspect
ratio (1.867 against 1.4). On A0's placed design it passes as before.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

The step ``ci-b0`` of ``make check`` checks B0's synthesis netlist for
withdrawn cells, places B0 (``make b0-place``), proves the placed netlist
``build/b0/layout/5_stitch.v`` equal to B0's RTL (``make equiv-b0-place``),
runs the floorplan check (``make check-b0-floorplan``) and
``signoff run --early`` on ``build/b0/layout/5_stitch.def``, and reads B0's
sign-off configuration. Like A0's, B0's placement fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply.

The early run fails B0's placed design on its taps, because the floorplan
takes out the taps of every row that a control gap's edge crosses (run 41).
``ci-b0`` fails until the gaps are snapped to whole rows.

Final layout
~~~~~~~~~~~~

B0's own checks read its final layout in ``build/b0/layout``, the updated
Liberty and the parasitics of B0's sign-off run. ``make signoff-b0`` runs
these steps alone and in this order, and ``make signoff`` runs them after
A1's. Every step builds B0's layout first, so that a failure there fails B0's
steps and leaves the others to run.

==========================  =====================================================
step                        what must hold
==========================  =====================================================
``release-sums``            A0's and A1's synthesis netlists and final DEFs equal
                            release 1.5's sha256.
``check-b0-withdrawn``      No withdrawn cell in B0's synthesis netlist.
``equiv-b0``                B0's synthesis netlist is proved equal to B0's RTL.
``check-b0-revision``       ``REVISION`` reads 0xB0 from the synthesis netlist.
``signoff-b0-run``          The sign-off run of ``signoff/xtc_b0.toml`` passes,
                            into ``build/b0/signoff/xtc_b0``.
``equiv-b0-final``          B0's final netlist is proved equal to B0's RTL, read
                            with the updated Liberty and the hints of B0's
                            synthesis.
``signoff-b0-scan``         Every chain shifts and every gate is seen closed and
                            open at capture.
``signoff-b0-xprop``        No control output is unknown after reset, on B0's RTL
                            and on its final netlist.
``signoff-b0-revision``     ``REVISION`` reads 0xB0 from its eight ties, and the
                            planted swaps read as given above.
``signoff-b0-clock``        Insertion delay and skew of ``clk_core`` are within
                            3.5 ns and 0.7 ns at every corner, on the updated
                            Liberty and the parasitics of B0's sign-off run.
``signoff-b0-utilization``  60% at the floorplan, and the figure at the end.
``signoff-b0-spares``       The spare check passes on B0's final DEF, against
                            B0's stitch DEF and B0's keep-outs.
``signoff-b0-withdrawn``    No withdrawn cell in B0's final netlist, DEF and GDS.
``signoff-b0-sources``      The feed points of B0's final DEF equal the committed
                            ``signoff/xtc_b0_sources.toml``.
``signoff-b0-idle``         The idle run of ``signoff/xtc_b0_idle.toml`` gives its
                            figures and stays within the idle power bound.
==========================  =====================================================

``signoff/xtc_b0_sources.toml`` is written by ``signoff-b0-sources`` into
``build/b0/sources`` and committed from there once B0's grid is final. Until
it is committed, ``signoff-b0-sources`` fails, and so do
``signoff validate signoff/xtc_b0_idle.toml`` and ``signoff-b0-idle``, because
the idle configuration includes it.

B0's first layout stopped at global route (run 41), so these steps have not
run on a final layout. Each step fails there, because it builds the layout
first. Before B0 routes, you can try the checks on an earlier stage. Name the
stage in ``B0_CHECK_STAGE``, ``B0_FINAL_NETLIST`` and ``B0_FINAL_DEF``, and add
``-o b0-gds`` so that make does not build the layout::

    make -o b0-gds signoff-b0-scan B0_CHECK_STAGE=build/b0/layout/stamps/cts.done \
      B0_FINAL_NETLIST=build/b0/standin/7_cts.v B0_FINAL_DEF=build/b0/layout/7_cts.def

The clock tree stage writes no netlist, so the one named here was written from
``7_cts.odb`` with ``write_verilog``. On B0's clock tree stage the
equivalence proof, scan, four-state reset,
REVISION and utilization checks passed. The clock check had no extracted
parasitics, and the spare check failed on one spare clock gate 24.0 um from
its buffer. Run 41 gives the figures.

Known weaknesses
----------------

- The clock gate assertions do not count in the mutants check, which reads the
  RTL without them. A mutant that only keeps a gate open survives there.
- ``EVENTS`` and ``ADAPT_COUNT`` are never run up to their wrap, nor
  ``ADAPT_COUNT.SKIPPED`` past a few counts.
- The bench holds ``scan_en`` at 0, and ``scan_mode`` at 0 outside the two
  scan mode sections of the ``stop`` run. Scan is left to the scan check's
  shift and capture simulations, which have no delays. No read port is tested
  in test mode, because the specification gives no value for a read then (see
  Scan mode and the SRAM ports). A mutant that leaves a read port selected in
  test mode survives every run.
- ``scan_mode`` changes only while the macros are idle. An event whose beats
  straddle a change of ``scan_mode``, and an event corrected with ``scan_mode``
  at 1, are not tried, and the interface gives no outcome for either.
- The trace bank case relies on the specification's rule that ``scan_mode``
  holds every chip select inactive. The interface's table of conflicts has no
  row for a beat taken with ``scan_mode`` at 1.
- Each ``IRQ_SET`` sweep runs at one phase of ``hclk`` in a run. The update
  sweep covers 8 ``hclk`` cycles, and ``ADAPT_DONE`` meets the write at offset
  4, after a fixed wait from the event's last output beat. If the RTL moves the
  column write by more than about six core cycles, the event leaves the sweep
  without a failure, and you must move ``UPDATE_SWEEP_WAIT`` in the generator
  and check the sweep again on the planted copy.
- The update sweep meets ``ADAPT_DONE`` only from an event corrected alone. An
  update whose write waits for the end of the next event is not swept.
- ``OVERFLOW`` is reached only in the ``framing`` run, because 65,536 framing
  errors take 0.8 ms of simulated time.
- The floorplan check takes the outline from the settings file that it is
  given, so a changed outline in ``flow/config.tcl`` passes it. The outline
  is held by sign-off's goal on ``die_area_um2`` and by the release sums.
- Sign-off's gate simulation has run the B0 cases on B0's synthesis and final
  netlists (run 44). The gate simulation of A0 and A1 has not been run since
  the B0 cases were added, though their case files are unchanged.
- A fabric reset that meets the core's copy of a held crossing bus shows only
  through the two hold assertions of the crossing, because a zero-delay
  simulation clears every bit at once and the copy then takes whole values.
  The mutants check and the gate simulation read no assertion, and no
  simulation reproduces the spread of the clear pins on the reset's tree.
- A revision's bench runs the script of the revision before it in every folder
  without a script of its own. The generator writes one wherever the two
  scripts differ, and each run prints the script that it read and the
  revision that it was written for.
- The twelve runs take 21 to 32 s of sign-off's 40 s, depending on the load of
  the machine, and the idle configuration's bench check in a whole
  ``make signoff`` summed 36.4 s (run 39). Another case of the length of the
  update sweep (3.3 ms) would not fit on a loaded machine.
- The counts of the table of A1's bench on A0's RTL and back (Revision A1
  cases) predate the B0 cases. The update sweep adds 24 writes to
  ``IRQ_SET`` in ``host``, so those counts are now higher. They were not run
  again.
- Every run uses the clock periods of the specification, 12.12 ns and 20 ns.
  Only the phase of ``hclk`` varies with the seed.
- The mean step of S2 is a statistical property. The bench sees it only as
  equality with the model, and the generator checks it on the model's
  numbers.
- The 674 to 675 compare points of the sign-off ``rtl`` check rest on random cycles
  there. The equivalence proofs cover them only at the outputs and SRAM pins.
- The spare cells are checked for place, reach, ties and connections, but no
  test uses one. A later revision's change is first simulated when it is made.
- A used spare is checked only for its clock and scan chain. Whether its new
  connections are right is left to the revision's equivalence proof and bench.
- The equivalence copy follows a spare flip-flop's chain link through at most
  eight buffers or inverters and fails on a longer one.
- The mask comparison matches shapes exactly. A shape split in two with the
  same cover counts as removed and added, although its XOR area is 0.
- The spare flip-flops take part in the scan shift and capture tests and in
  the clock check, but nothing reads their outputs, so the bench and the
  equivalence proofs say nothing about them.
- The plain read of ``REVISION`` in the netlist simulation also passes on a
  copy whose constant was folded into the read multiplexer; only the
  structural part of the REVISION check and the planted swap catch that.
- The layers that A1's mask comparison allows are read from the patch table.
  A table that names via3, met4, via4 or met5 lets that comparison pass, and
  only the frozen check of A1's sign-off run then holds those masks.
