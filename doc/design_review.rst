Suining-XTC design review
=========================

The plan was reviewed against the requirements before any design work, and
again later by reading the plan alone. Each row is a failing case that the
review worked through, with its fix and the test or run that covers it. Bench
runs are named by their plusargs (``test=...``) in the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The column update included the core row. The core sees the hit
       segment's own charge, so its estimate is about 1 and M[36][k] moves
       towards -1, and the corrected core loses most of its amplitude.
     - serious
     - Only segment rows 0 to 35 other than k are updated. M[k][k] and
       M[36][k] never change, and the estimate is clamped to the coefficient
       range.
     - run ``test=adapt``
   * - R2
     - Samples carry their baseline. At 1,000 counts on every trace and 1%
       cross-talk the least-squares estimate is 0.41 instead of 0.010, and a
       flat input ramps in the deconvolution.
     - serious
     - The input keeps each trace's baseline with the slot, the adaptation
       operands subtract it, and the deconvolution subtracts the mean of the
       corrected v[0] to v[7].
     - run ``test=baseline``
   * - R3
     - A frame started on FIFO room ignored the frame still in the pipeline,
       and 12 samples were lost.
     - serious
     - A credit count of free FIFO samples: 12 taken at a frame start, 4
       returned for each beat sent.
     - run ``test=backpressure``
   * - R4
     - A pending update survived a stop and overwrote the host's new matrix,
       or every host write answered ERROR until a reset.
     - moderate
     - A stop completes the pending update before idle is reported. Idle
       includes the adaptation unit.
     - run ``test=stop``
   * - R5
     - Eligibility was judged on arrival, so the next event's sums destroyed a
       division in progress.
     - moderate
     - Eligibility is decided when the event's first frame starts, only with
       the adaptation unit free.
     - runs ``test=adapt`` (skip count) and ``test=workload``
   * - R6
     - A core reset in mid-event lost the input framing for every later event.
     - serious
     - tin_last is checked against beat 665. A framing error discards the
       event, counts it and raises irq. After a core reset, beats are dropped
       through the first tin_last.
     - run ``test=framing``
   * - R7
     - Register values crossing as a toggle-qualified bus kept stale values
       after a reset of one domain.
     - serious
     - Core copies are loaded by request and acknowledge, again when the core
       leaves reset, and reset by a synchronized fabric reset.
     - run ``test=crossing``
   * - R8
     - With hresetn released through a synchronizer, a write in the first
       cycle after reset was lost with an OKAY response.
     - serious
     - hresetn clears the slave directly and is timed as an hclk input.
       rst_core_n keeps its synchronizer.
     - runs ``test=fabric_reset`` and ``test=core_reset``
   * - R9
     - Four macro widths do not fit across the 45% core.
     - serious
     - Trace banks in two rows of three, coefficient macros R90 in an east
       column, 2,686 um needed.
     - floorplan width check, seen failing on a narrow core; every placed run
   * - R10
     - tin_ready and tout_ready had no budget, so the constraint check would
       fail on them.
     - serious
     - Each link's budget applies in both directions.
     - ``signoff run --early`` in CI; the full run's sdc check
   * - R11
     - The throughput goal used the first clock's period.
     - moderate
     - The goal uses the period of clk_core.
     - goals check of every full run
   * - R12
     - The locked cell ceiling lets a netlist of up to 114,000 cells pass.
     - moderate
     - None. The figure is a ceiling, and the planned 38,000 cells stand in the
       specification.
     - the first synthesis count against 38,000 (runs table)
   * - R13
     - The limits hold neither the insertion delay nor the skew target.
     - moderate
     - None in the limits. A project script measures both over every clk_core
       sink, SRAM clock pins included, at every corner.
     - the clock check of ``make signoff`` (insertion, skew and SRAM pin
       arrivals at every corner)

Second review
-------------

These cases were found by reading the plan and the requirements. Each held for
the plan as it stood, and the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The update target -S_i/S_k ignores the other terms of row i. With a
       correct matrix and 1% core cross-talk into segment i, repeated updates
       drive M[i][k] to -0.01 and the corrected segment to -10 counts.
     - serious
     - The target is -(sum over j other than k of M[i][j] S_j) / S_k, core term
       included.
     - run ``test=adapt``
   * - S2
     - Steps below one LSB of the 14 fraction bits are lost, or biased
       downwards by up to 255 LSB with an arithmetic shift.
     - moderate
     - A 16-bit LFSR adds a value uniform over 0 to 2^rate - 1 before the
       shift, so the mean step is exact.
     - run ``test=adapt``
   * - S3
     - An asynchronous core reset could change the coefficient macros' inputs
       inside their setup and hold window during a write, and corrupt the
       matrix that the reset must keep.
     - serious
     - rst_core_n is asserted and released synchronously to clk_core, so the
       macro inputs change only after a clock edge.
     - reset synchronizer structure (crossings check), recovery and removal
       timing; runs ``test=core_reset`` and ``test=crossing``
   * - S4
     - After an early tin_last, beats were dropped through the next tin_last,
       which discarded the following good event.
     - moderate
     - After an early tin_last the next beat is beat 0. Beats are dropped only
       after beat 665 without tin_last.
     - run ``test=framing``
   * - S5
     - A core reset left an output packet open, and the next event was joined
       to it.
     - serious
     - After every core reset one marker beat with tout_last comes before the
       first event. The receiver discards packets that are not 666 beats long.
     - runs ``test=framing`` and ``test=core_reset``
   * - S6
     - A fabric reset returned the rate to its reset value while an update was
       pending, so the step of that update changed.
     - moderate
     - The adaptation unit copies the rate when it selects an event and keeps
       the copy through a fabric reset.
     - run ``test=fabric_reset``

Review of the implementation
----------------------------

These cases were found by reading what had landed: the RTL, the bench, the
layout scripts and the run records. Each row gives the commit or run that
settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Nothing checked the clock gates of the lanes and the deconvolution
       stage. A sequencer fault that left the lane gate open for ever changed
       no output, because every register behind the gate has its own enable,
       and the mutant that makes it survived.
     - moderate
     - The plan gives the exact cycles in which each enable is high, and two
       assertions in the sequencer hold both enables to them in every run. The
       assertions fail every run on that fault. The sign-off mutant check reads
       the RTL without assertions, and the bench may not look inside the
       design, so that mutant still survives there and is listed.
     - every run; 103.3 mW idle against 136.3 mW on the workload (run 06)
   * - C2
     - Sixteen registers of the deconvolution stage (``pole_low[7:0]`` and
       ``gain_low[7:0]``) can never reach an output.
     - minor
     - The split products register only the bits that reach the result, and
       every other register that reaches no output was removed from the RTL
       (232 more bits in the tag pipeline and the trace banks' port 0 read
       path). Synthesis had already dropped all of them from the netlist, so
       no cell changed function. ``scripts/dead_registers.py`` lists the
       registers of a netlist that reach no output and finds none.
     - ``scripts/dead_registers.py``; sign-off checks equiv and rtl
   * - C3
     - A core reset after exactly 665 output beats of an event let the
       marker beat close a 666-beat packet, which the receiver kept as an
       event whose last beat is not data.
     - serious
     - Corrected samples are clamped to [-32767, 32767], the marker carries
       -32768 in all four samples, and the receiver discards a packet whose
       last beat holds -32768.
     - run ``test=core_reset`` (resets after 664, 665 and 666 beats)
   * - C4
     - The clock tree leaves the ECO no room. With the kit update's 10% more
       wire capacitance the frozen tree measures 3.673 ns of insertion and
       0.668 ns of skew at ss, over the 3.5 ns limit.
     - serious
     - Seven changes of the tree stage and one split of the late nets in the
       ECO did not shorten the tree (runs 07 and 08). The diagnosis of run 11
       puts most of the delay in the number and cost of levels. Of four
       structures (run 12), only fuller leaves shortened it enough, and they
       broke sign-off's limit of 150 ps of clock-pin slew at typical. Closed
       in release 1.2: a tree built level by level to a written budget, with
       copies of the clock gates over the leaves (run 16), gives 3.061 ns and
       0.533 ns on the frozen design and 3.189 ns and 0.562 ns on the ECO, and
       the ECO's clock check passes (run 17).
     - runs 06 to 08, 11, 12, 16 and 17; the own clock check on the ECO
   * - C5
     - The run table's area column mixed several measures (with and without
       taps and decap) and gave no utilization.
     - minor
     - The column now holds standard cells without taps, decap and fill plus
       the eight SRAMs, with the utilization over the core beside it. Rows
       whose layouts are no longer kept are left empty.
     - ``runs/runs.csv``

Review of the idle power plan
-----------------------------

Release 1.3 gates the SRAM ports and the idle units. The plan of those gates
was read against the requirements and the RTL by a reviewer who had no part
in it, who looked for faults at limits, errors and mode changes. The plan was
fixed as the rows say, and one more case came up while the gates were built
(P6).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An input gate keyed to link activity closes after an event's last
       beat. The sequencer's ``base_rotate`` then no longer turns the
       baseline ring during correction, so the column update uses channel 0's
       baseline, and a lost ``slot_release`` makes slot 0 be corrected and
       sent twice.
     - serious
     - Each enable is the OR of every load condition of the registers behind
       it. The link, framing and slot state of ``xtc_tin`` stay on the free
       clock, and only the ring is gated, on the take of beat 1 and
       ``base_rotate``.
     - runs ``test=adapt``, ``test=baseline`` and ``test=framing`` with
       ``ring_hold_check`` and ``ring_gate_check``
   * - P2
     - The packer's gate closes with its credit flag ``beat_sent`` still
       high. The sequencer then adds credits in every idle cycle, its count
       wraps, host matrix writes get ERROR while stopped, and under
       back-pressure frames start without room.
     - serious
     - A gate stays open until every flag behind it that clears itself has
       cleared. The check compares each register's next value with its
       value, not only its load condition.
     - runs ``test=backpressure``, ``test=stop`` and ``test=host`` with
       ``tout_hold_check`` and ``tout_gate_check``
   * - P3
     - A clock gate in place of an SRAM port's pin cell is about 0.09 ns
       slower at ss, while the pins led their read-data registers by only
       0.043 to 0.077 ns. Every read port would be late, failing the SRAM rule
       and shortening the half cycle after the falling edge.
     - serious
     - The read-data registers sit behind a data gate of their own, copied at
       the pre-leaf level, and each port gate's pre-leaf buffer is sized to
       keep its pin ahead of them.
     - the own clock check of every SRAM pin against its read-data registers
       at every corner, on both designs (run 20)
   * - P4
     - A routing bar of 0.5 ns skew at the tree stage lets a tree through
       that routes to about 0.66 ns: in release 1.2 the skew rose by 0.159 ns
       from the tree stage to the routed layout, and by 0.188 ns under the
       updated rules.
     - moderate
     - Route only at 3.1 ns and 0.39 ns or less at the tree stage, and
       measure the rise again on the first gated route.
     - run 20, tree stage and routed figures under both rules
   * - P5
     - Checks in one direction only ("no load while closed") pass an enable
       that never falls, such as a drain counter not reloaded after reset.
       Only the idle power shows the fault.
     - serious
     - Each gate is also checked to equal its row of the gating table (lead,
       drain, low from, reset) in every cycle, as the lanes' gate is.
     - every run of the locked testbench, ``test=core_reset`` and
       ``test=both_resets`` included (the ``*_gate_check`` assertions)
   * - P6
     - A port gate that closes right after an access leaves the macro
       selected. Its netlist registers the chip select on the clock and keeps
       the row's word line and sense or write enable on while the clock rests
       low, which its model and timing view do not show. The port then rests
       on its last row until the next access, with the other port free to
       write that row.
     - serious
     - Each port gate stays open for the cycle after the last access of a
       burst, so that the macro registers the deselect.
     - ``p0_gate_check`` and ``p1_gate_check`` in every run of the locked
       testbench

Review of the revision A0 plan
------------------------------

Release 1.4 makes the tape-out base, revision A0: spare cells, a
metal-programmable ``REVISION`` register, and the clock gates' test enable
on ``scan_en``. Its plan was read against the requirements, the specification,
the flow's scripts and the sign-off command's notes by one reviewer with no
part in it, looking for faults where the parts meet, at limits and at mode
changes. The plan was fixed as the rows S1 to S5 say. The last three rows are
items of the same release that the review did not raise.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - About 1,500 spare cells with tied inputs and open outputs, their tie
       cells and the spare flip-flops, none with an RTL register, enter the
       placed, final and ECO netlists. The equivalence report accepts only
       fill, decap, tap and diode cells as left out, so it fails in CI on
       every landing.
     - serious
     - Spares carry the prefix ``spare_``. The equivalence proofs read a copy
       of the netlist without them, each spare flip-flop's chain link joined
       across, and the report prints how many were taken out.
     - ``signoff run --only equiv,rtl,structure,crossings`` and the placed and
       final equivalence proofs on the first database with spares (run 22)
   * - S2
     - A clock gate over the spare flip-flops is either ``dont_touch`` (the
       tree builder stops, and the level script that rewires every gate
       stops too), or gets a few flip-flops and no tree, or is copied once a
       leaf at some tenths of a milliwatt.
     - serious
     - The spare flip-flops are not gated and not ``dont_touch``. They are
       created before the chains are stitched. The tree hangs each on the
       nearest free-running leaf of its domain within 100 um, or else on a
       branch of its own (a pre-leaf buffer and a leaf) from the nearest
       upper-level net, so that it has the depth of every other register.
       The spare clock gates stay off the tree with every pin tied.
     - the scan check and the clock check on both designs; the spare check's
       comparison with the stitch stage; the power of both designs against
       release 1.3 (runs 22 to 25 and 31)
   * - S3
     - Reach as "a cluster with every kind within 250 um" cannot hold for a
       kind placed once a region, ignores the clock domain, is measured before
       the cells that later stages add, and the trunk's path is not known
       when the spares are placed.
     - serious
     - Reach per kind: every logic kind within 250 um of every logic cell,
       and a spare flip-flop of each domain within 250 um of every register
       of that domain, measured on both final DEFs. The floorplan fixes the
       trunk corridor as a keep-out and blocks the trunk's gap.
     - ``scripts/check_spares.py`` on both final DEFs (``make signoff``), seen
       to fail on a DEF with one region's clusters removed
   * - S4
     - The testbench reads 0xA0 whether the eight ties drive the read
       multiplexer or synthesis folded their constants in. A tie that drives
       nothing is deleted by the stitch stage's removal of idle tie cells,
       and synthesis's ``dont_touch`` does not reach the layout database.
     - serious
     - The ties are ``dont_touch`` in synthesis and in the layout database
       from the floorplan on, and fixed in place at the stitch stage. A check
       of each final netlist traces each tie's pin to its ``hrdata`` bit, and
       a copy with one tie's pin swapped must read another ``REVISION``.
     - ``make check-revision`` on both final netlists, seen to fail on planted
       copies
   * - S5
     - A spare clock gate hung on a leaf net adds a stage of 0.42 to 0.63 ns
       at ss and could take the ECO's skew to about 1 ns, and no spare clock
       buffer exists.
     - moderate
     - Each spare clock gate has a spare ``clkbuf_8`` beside it. The
       integration notes give the recipe: the gate takes a pre-leaf place,
       fed from an upper-level net, with the buffer as its leaf.
     - the recipe in the integration notes; it is proved only when a later
       revision first uses a spare gate
   * - A1
     - The open-items list still held the row ``*`` that the idle power job
       allowed, so any failure of sign-off would have read as open.
     - moderate
     - The row is removed, and the list holds only what stands open.
     - ``signoff run --release`` (run 23)
   * - A2
     - Every clock gate's test enable was ``scan_mode``, which is 1 through
       all of test, so no capture observed the enables of the 31 gates and
       every register toggled at capture.
     - moderate
     - The test enable is ``scan_en``. ``scan_mode`` keeps the SRAM deselect
       and the reset synchronizers' bypass.
     - the scan check's capture test, which fails on release 1.3's netlist
       and passes on both designs of this release
   * - A3
     - The lanes' and the deconvolution stage's gates had only their table
       check, so a gate that closed while a register behind it still loaded
       passed.
     - moderate
     - ``lane_hold_check``, ``lane_array_hold_check`` and
       ``deconv_hold_check`` compare each register's next value with its
       value while the gate is closed.
     - every bench run; each check seen to fail on a planted early close

Review of the revision A1 plan
------------------------------

Release 1.5 makes revision A1 from revision A0's ECO layout by metal alone:
``REVISION`` 0xA1, ``IRQ_SET`` and the ``OVERFLOW`` bit. Its plan was read
against the requirements, the RTL, scripts and configurations of revision A0,
its spare table and the sign-off command's notes by one reviewer with no part
in it, looking for faults where the parts meet. No flow was run for the
review. The plan was fixed as the rows T1 to T5 say, and the last row is a
finding of the work itself.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The change needs several AND-OR terms beside the slave and the
       crossings, but a cluster holds one ``a21o_2``, so the nearest free
       spare of a kind runs out; no spare is a delay cell, so a hold miss on
       a new path cannot be mended by a buffer.
     - serious
     - Spares are chosen by function (``nand2``, ``nor2`` and ``inv`` for the
       strobe, ``a21o`` for the set terms, ``mux2`` for the read select) from
       four clusters, none at the mouth of the TB5 to CM1 channel. The
       candidate flip-flops were ranked by clock arrival at ff; the chosen
       one arrives 20 ps before ``answer_data[16]``. Each term's setup and
       hold were estimated on placed wires before routing.
     - ``eco/a1/patch_table.csv`` (estimate and routed slack per term, hold
       at least +0.31 ns); hold in A1's sign-off run; the spare check after
       A1
   * - T2
     - The ECO stage destroys and routes each changed net whole, so the long
       nets that the patch joins (``frame_err``, the core clear,
       ``hwdata[1:0]``) would move their met4 and via3 shapes and the timing
       of loads that the patch never touched.
     - serious
     - Every other net keeps its wiring: the stubs and new nets are routed on
       met1 to met3 in a scratch design of the patch's window where every
       other wire is held as special wiring, and spliced into the patched
       DEF. A net that loses a pin loses that branch, except the tie nets of
       the used clusters, which are routed again within their cluster
       because their trunks cover the spares' inputs. Antennas are mended by
       rerouting alone.
     - A1's sign-off with ``--only frozen,antenna,drc,lvs`` on the first
       patched layout: 0 cells added, removed, resized or moved, via3 to
       met5 held, ``nets_rerouted`` equal to the patch's list; the slack of
       the untouched loads compared with A0's ECO (``check-a1-loads``)
   * - T3
     - The spare class is chosen by name, so the equivalence copy would drop
       the patch's gates and join the used flip-flop across, and the spare
       check would fail every used spare; the spares' ``dont_touch`` stops
       the patch's first reconnect.
     - serious
     - One committed list of used spares, written from the patch table, is
       read by the equivalence copy (used spares kept, the flip-flop paired
       with ``u_cdc.frame_error_overflow``) and by the spare check (ties,
       outputs and reach over unused spares only). The patch lifts and sets
       again ``dont_touch`` on exactly the cells and nets that it edits.
     - A1's equivalence proof and spare check, each seen to fail without the
       list; A1's sign-off with ``--only equiv,rtl,structure``
   * - T4
     - The bench has twelve runs, sign-off's maximum, and cannot reach inside
       the design, so the new cases must go into existing runs; OVERFLOW
       needs 65,536 real framing errors; the proposed CM0 mutant test passed
       on the mutant.
     - serious
     - IRQ_SET cases in the host run, OVERFLOW in the framing run with
       one-beat events, the runs' time measured; the CM0 test writes from the
       host and lets an adaptation write land while ``scan_mode`` is 1, then
       reads both words back with ``scan_mode`` at 0.
     - ``signoff run --only design,bench,coverage,mutants,gatesim`` on A1 and
       A0: twelve runs within the budget, the CM0 mutant caught; A1's bench
       fails on A0's final netlist
   * - T5
     - A top parameter cannot choose A1 in sign-off, the synthesis stage
       hashes ``rtl/*.sv``, and A1's synthesis in ``build/synth`` would
       overwrite A0's, so results would depend on the order of targets.
     - serious
     - A0's ``rtl/`` is unchanged; A1's RTL is ``eco/a1/rtl.patch`` applied to
       a copy in ``build/a1/rtl``, named by ``design_a1.json``; all of A1
       lives under ``build/a1`` with its own ``REVISION`` value.
     - builds of both orders from fresh clones, with the sha256 of A0's
       synthesis netlist and final DEFs equal to release 1.4's
   * - B1
     - The OVERFLOW flip-flop (``sdfrtp_1``) drove the 200 um branch to the
       read multiplexer itself, and four loads of its net read 0.79 ns of
       slew at ss against the 0.75 ns limit.
     - moderate
     - The spare ``buf_8`` of the same cluster drives that branch.
     - the electrical check of A1's sign-off run

Review of the revision B0 plan
------------------------------

Revision B0 is revision A1's function with ``REVISION`` 0xB0, synthesized and
laid out anew on the updated kit in an outline about a quarter smaller than
revision A0's. Its plan was read against the requirements, the specification,
the floorplan, grid, clock and spare scripts, the configurations, the bench and
the run records of the signed-off design, and the sign-off command's notes, by
one reviewer with no part in it, looking for faults where the parts meet. No
flow was run for the review. Its first form put the coefficient macros in a
row inside the centre channel at 1.4:1. The plan was fixed as the rows U1 to
U5 say. U4 and U5 are covered by the runs of B0's first step (run 38), U4
also by the release run (run 43), and U1 to U3 by B0's floorplan comparison
(run 40) and its layout and sign-off (run 42).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - At 60% and 1.4:1 the centre channel is about 798 um tall; a row of
       coefficient macros in it leaves lane bands of 100 to 125 um after the
       read bands and halos, where A0's region study overflowed at global
       route with 120 um bands and was clean at 160 um. The stacked form
       (893 um) never fits.
     - serious
     - A band rule from A0's runs: at least 205 um from each bank face for
       its lane pair, 250 um to a facing coefficient macro. The centre-channel
       row is dropped (it needs about 53%); A0's arrangement with a lower
       centre channel (about 2,955 x 1,582 um) and an R90 column arrangement
       at 1.4:1 are compared at global placement and global route.
     - Run 40: the columns form at 1.4:1 stopped by the floorplan's band
       check (lane channels 191.12 and 211.36 um), (a) and the columns form
       at 1.95:1 compared at global placement and global route (overflow in
       every round, congestion map, SRAM read, broadcast and cross-lane sum
       slack, wire length), and (a) taken. The floorplan stage stops on a
       planted 404.56 um centre channel (``tools/logs``), and the floorplan
       check of ``make check`` fails on a copy with TB3 moved 150 um into the
       channel (run 41)
   * - U2
     - A trunk to the centre of the lane area ends between or on the
       coefficient macros, where both macros' control pins face the gap; the
       first split points fall on the macros, each branch goes round the
       macro row, and balancing adds that to every sink, while A0's ECO read
       3.412 ns and 0.691 ns against B0's 3.5 and 0.65 ns.
     - serious
     - The trunk ends where the lane areas join and never runs over a macro
       or through a gap between facing control pins; no clock cell in such a
       gap; the tree stage is held to 3.5 ns and 0.65 ns before routing.
     - Run 42: the trunk up the west edge and along the foot of the centre
       channel to the middle of the core, no clock cell in a blocked gap (the
       floorplan check on the final DEF), the tree stage's and sign-off's
       clock figures against 3.5 ns and 0.65 ns, and the layout picture
       with the trunk marked
   * - U3
     - Spare flip-flops in the tree plan from its first build, at most
       0.5 mW: 75 to 105 of them with a leaf and a pre-leaf cell of at least
       ``clkbuf_2`` each cost 0.8 to 1.1 mW with wire, and putting them on
       leaves before the levels are planned is what gave A0's tree runs 22 to
       24 0.699 to 0.829 ns of routed skew.
     - serious
     - Spare flip-flops only in as many clusters as each domain's 250 um
       reach needs, on branches added after the tree is sized, their clock
       power measured and at most 1.0 mW.
     - Run 42: the spare check's reach per kind and per domain and its count
       of inputs without access on B0's final DEF, the 53 spare flip-flops'
       branches at 0.89 mW in sign-off's instance table, the clock check
   * - U4
     - Every A0 stage hashes ``flow/config.tcl``, and the floorplan, grid and
       placement scripts place A0's arrangement; editing them for B0 reruns
       A0 with other ties and tree, changes its final DEF, and A1's patch,
       bound to A0's nets and clusters, no longer applies.
     - serious
     - B0's stages read ``flow/config_b0.tcl``, named by ``FLOW_CONFIG``,
       with ``flow/config.tcl`` as the default; each B0 behaviour of a shared
       script sits behind a setting that A0's file does not set (so far the
       withdrawn cells); ``make release-sums``, a step of ``make signoff``,
       compares A0's and A1's synthesis netlists and final DEFs with
       ``flow/release_1.5.sha256``.
     - run 38: fresh clones built in both orders (B0's synthesis first, and
       last), the sums equal to release 1.5's; the step fails on a planted
       line in A1's final DEF. Run 43: the same with B0's whole layout, in
       the release run and in a clone that built B0 first
   * - U5
     - The bench took the revision's own script, else ``script.hex``, so a
       B0 branch with scripts only where B0 differs from A1 would run A0's
       framing script and never simulate ``OVERFLOW``.
     - moderate
     - A run takes B0's script, else A1's, else A0's, and the bench's log
       names the script of each run.
     - run 38: the bench's log on B0, and B0's framing run failing on a
       planted copy of B0's RTL without the ``OVERFLOW`` bit
