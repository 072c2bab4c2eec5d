Release history
===============

Every release of Suining-XTC is given here with its commit and its changes,
newest first, followed by the open items in detail.

Release 1.7
-----------

Release 1.7 is revision B0 with two faults of the shared RTL mended, commit
``9476502``. ``REVISION`` still reads 0xB0, and the die, pins, grid and
feed points are release 1.6's. B0 was synthesized and laid out again with its
own settings (run 44). Since 1.6 it has:

- the held register bus and the held write flag, address and data of a core
  access left out of the fabric reset, so that a fabric reset during a
  coefficient write or a load of ``CTRL`` and ``THRESH`` leaves every word
  but the addressed one, and the core's copies, whole;
- one ``THRESH`` for each event, taken with the event's first beat and used
  for all 37 compares of its classification;
- two assertions in the crossing that hold each held bus unchanged from its
  request to the core's copy, and B0 sections of the bench runs that fail on
  release 1.6's B0;
- each spare cluster's clock gate beside its clock buffer in the middle of
  the cluster, and a scan capture check that reads a register's data enable;
- 42,062 synthesized standard cells, +0.702 ns of setup and +0.106 ns of hold
  at sign-off, 108.02 mW with the workload and 42.95 mW idle.

Both faults are in revisions A0 and A1 and in release 1.6's B0: a fabric reset
that meets the core's copy of a held bus can write a coefficient word that the
host never addressed or copy a ``RATE`` that nobody wrote, and a ``THRESH``
load during an event's arrival classifies the event with two thresholds. A0's
and A1's RTL, layouts and case files are unchanged, and ``make release-sums``
found their netlists and final DEFs equal to release 1.5's.

Release 1.6
-----------

Release 1.6 is revision B0, commit ``0874ce2``. B0 is revision A1's function
with ``REVISION`` reading 0xB0, synthesized and laid out anew on the updated
kit, so every mask is new. Since 1.5 it has:

- B0's RTL as A1's with ``b0/rtl.patch``, made in a copy under
  ``build/b0``, its design description (``design_b0.json``), synthesis on the
  updated kit (42,084 standard cells, no withdrawn cell) and its bench cases;
- a die of 2,975.28 x 1,604.80 um (4.77 mm2 against A0's 6.34 mm2), 60.0%
  utilization at the floorplan and 62.6% at the end, in A0's arrangement with
  a lower centre channel, chosen against a column form at global route
  (run 40), with a band check in the floorplan stage that stops on a lane
  channel narrower than the architecture's band rule;
- a clock trunk from the south-west corner up the west edge and along the
  foot of the centre channel to where the lane areas join, with no clock cell
  over a macro or in a gap between facing control pins (3.324 ns insertion,
  0.447 ns skew at ss over every clk_core sink with the SRAM pins);
- 1,051 spare cells with a tie each, every spare input with a routing access
  point, and 53 spare flip-flops on branches added after the tree is sized
  (0.89 mW);
- its sign-off configurations (``signoff/xtc_b0.toml``,
  ``signoff/xtc_b0_idle.toml``) on B0's own outline limit, its own checks in
  ``make signoff``, and its views (``make views-b0``); the integration notes
  say what changes when B0 replaces A0 or A1.

A0, the ECO and A1 are unchanged: the release run rebuilt their netlists and
final DEFs byte for byte as release 1.5's, and so did a second checkout that
built B0 first (run 43). Releases 1.0 to 1.5 stay at their commits (1.5 is
``d0c2da2``).

Release 1.5
-----------

Release 1.5 is revision A1, commit ``d0c2da2``. It is made from revision A0's
ECO layout by metal alone and uses A0's spare cells and revision ties. Since
1.4 it has:

- ``REVISION`` reading 0xA1 (bit 0's tie drives its net from ``HI``),
  ``IRQ_SET`` at 0x0018 (write 1 to set an ``IRQ_STATUS`` bit) and
  ``FRAME_ERRORS[16]`` (``OVERFLOW``), as the interface description gives
  them; A0 still reads 0xA0, answers ERROR at 0x0018 and reads 0 in bit 16;
- A1's RTL as a patch of A0's slave and crossings (``eco/a1/rtl.patch``),
  applied by make to a copy in ``build/a1``, its own design description
  (``design_a1.json``), synthesis, layout, sign-off configurations
  (``signoff/xtc_a1.toml``, ``signoff/xtc_a1_idle.toml``), own checks and
  views, all under ``build/a1``;
- the patch itself (``eco/a1/patch.tcl``): 11 spares (two ``nand2_2``, a
  ``nor2_2``, two ``inv_2``, three ``a21o_2``, a ``buf_8``, a ``mux2_2`` and a
  ``sdfrtp_1``), the pin D of the slave's address decode moved to its pin C's
  net, and the revision tie; the patch table (``eco/a1/patch_table.csv``)
  gives each cell, its role, the nets it joins, its distance and its setup and
  hold;
- stubs and new nets on met1 to met3 only, routed beside the held wiring of
  every other net and spliced in (``eco/a1/stub_route.py``); the masks that A1
  changes are li1, mcon, met1, via, met2, via2 and met3 (integration notes),
  and the base layers and via3 to met5 are the ECO's;
- the testbench's host run with ``IRQ_SET``, the framing run with 65,540
  one-beat framing errors for ``OVERFLOW``, and the stop run with host and
  adaptation writes to CM0 while ``scan_mode`` is 1, which catches the mutant
  that survived release 1.4.

Releases 1.0 to 1.4 stay at their commits (1.4 is ``2c65bba``); of them only
1.4's layouts were rebuilt for this release, as A1's base.

Release 1.4
-----------

Release 1.4 is revision A0, the base that the block is taped out on. It is
commit ``2c65bba``. Since 1.3 it has:

- 1,561 spare cells in 103 clusters of twelve logic kinds, a scan flip-flop
  and two tie cells, with a spare clock gate and clock buffer in each of the
  seven regions, so that a later revision (A1) can change the function by
  metal alone on the ECO database; every logic kind lies within 250 um of
  every logic cell and a spare flip-flop of each clock domain within 250 um of
  every register of it, on both designs (``scripts/check_spares.py``); the
  spares are fixed at the stitch stage and no later stage or the ECO moves,
  resizes or removes one;
- the read-only ``REVISION`` register at 0x001C, which reads 0xA0, each bit
  from a tie cell of its own that a metal change can flip (integration
  notes), checked on both final netlists by ``make check-revision``;
- every clock gate's test enable on ``scan_en``, so that the gates follow
  their enables at capture, shown by the scan check's capture test;
- next-value checks on the lanes' and the deconvolution stage's gates;
- the spare flip-flops on the clock tree without gates: on a free-running
  leaf within 100 um, or on a branch of their own from the nearest
  upper-level net, and the placed tree sized by measurement (runs 22 to 25);
- an empty open-items list, and the RTL freeze moved to ``352115b``.

Releases 1.0 (``c580cf5``), 1.1 (``5da3166``), 1.2 (``65de570``) and 1.3
(``51b1d2c``) remain buildable from their commits.

Release 1.3
-----------

Release 1.3 is commit ``51b1d2c``. Since 1.2 it has:

- clock gates on the sixteen SRAM ports, each open in the cycles in which its
  port is selected and in the cycle after, so that the macro registers the
  deselect, and on each SRAM's read-data registers;
- clock gates on the adaptation unit with its divider and the cross-lane sum,
  on the input unit's baseline ring and on the packer, each enabled by the OR
  of every load of the registers behind it, with assertions in both
  directions (the gating tables are in the specification's section Scan and
  clock gates);
- a tree by level in which each port gate stands at its pin as a leaf, each
  data gate and unit gate is copied at the pre-leaf level (308 gates and
  copies), light leaves may be delay buffers, and sizes are balanced from the
  fastest up; the leaves' clock-pin slew at typical is 132.0 and 135.5 ps,
  against 141.7 and 146.7 ps in release 1.2;
- the RTL freeze moved to ``f9f7bdc``, with the idle power breakdown of run 19
  as its reason;
- power goals of 125 mW on the workload and 55 mW over the idle stretch in
  the sign-off configurations, and ``make signoff`` running the idle ones;
- the clock tree's settings in a file of their own, so that a change of them
  reruns the flow from the tree stage, and the SRAM's Liberty read last, so
  that the flow's port slews equal sign-off's (run 18).

Release 1.2
-----------

Release 1.2 is commit ``65de570``. Since 1.1 it has:

- a core clock tree built by level to a written budget (run 16): a trunk of
  three strong inverters round TB0, three levels of strong inverters with a
  driver of its own at each branch point, and over each few leaves a strong
  buffer or one of 73 copies of the lanes' and the deconvolution stage's clock
  gates, so that every register is eight cells from the pin; light branches
  are sized to the latest pin. The insertion delay at ss fell from 3.481 to
  3.061 ns on the frozen design and from 3.673 to 3.189 ns on the ECO;
- equivalence proofs that pair the registers one to one and take each gate
  copy for the RTL's gate (verification notes);
- the flow's routed timing, of the frozen design and of the ECO, on SPEF
  extracted as sign-off extracts it, so that its clock figures equal the clock
  check's (run 15);
- ``make clock-budget``, which sets the tree's budget beside the built tree.

Releases 1.0 (``c580cf5``) and 1.1 (``5da3166``) remain buildable from their
commits.

Release 1.1
-----------

Release 1.1 is commit ``5da3166``. Its layouts are those of release 1.0. Since
1.0 it has:

- hand-off SPEF and Liberty extracted in OpenROAD as the sign-off command
  extracts, held to sign-off's parasitics within 1% and its clock arrivals
  within 20 ps by the views' check (run 10);
- equivalence proofs of the final netlists of both designs, which are the
  netlists handed off, as steps of ``make signoff``;
- the diagnosis of the clock tree (``make clock-diagnosis``, run 11), the tree
  structures that were tried (run 12), and the cause of the global route's
  intermediate overflow (run 13);
- the ECO's idle power.

Release 1.0 remains commit ``c580cf5`` and builds from it.

Release 1.0
-----------

Release 1.0 is commit ``c580cf5``: the RTL frozen at ``2565451``, the flow,
the ECO on the updated kit and the hand-off views of both designs. From a
fresh checkout, ``make signoff`` rebuilt both layouts and gave SIGNOFF PASS at
``xtc`` and at ``xtc_eco``, with every own check passing but the ECO's clock
check. ``signoff run --release`` then gave SIGNOFF PASS on both
configurations. It is released with that miss open and is not signed off
(run 09).

Open items in detail
--------------------

- **Kept figures of release 1.3.** Release 1.4 was to keep release 1.3's
  figures. It misses the frozen design's insertion delay (3.251 ns against
  3.2 ns) and skew (0.623 ns against 0.55 ns), the ECO's insertion delay
  (3.412 ns against 3.4 ns) and clock-pin slew at tt (145.5 ps against
  140 ps), and the power bound of 1 mW over release 1.3 (+2.5 to +3.0 mW).
  Every one is within the specification's limits and sign-off's. The cause
  is the 105 spare flip-flops on the tree without gates: most sit far from
  every free-running leaf, and their branches cost 0.2 ns at the top of the
  tree and 2 mW of clock power (runs 22 to 25). Fewer spare flip-flops, or a
  tree plan that takes their branches in from the start, were not tried.
- The global route prints overflowing gcell edges in its intermediate rounds
  at the mouth of the channel between TB5 and CM1. Its final table shows none
  and detailed routing is clean (run 13).
- The clock budget's wire model still falls short of the built tree; the plan
  reads 0.3 to 0.4 ns below the placed tree, and the placed tree is now sized
  by measurement instead.
- **Revision A1's spare plan findings.** The tie nets of A0's clusters run a
  met1 trunk over the spares' inputs: 72 of the 112 inputs of the five
  clusters nearest the patch had no access point while their trunk stayed.
  The tie nets of the four clusters that A1 uses were therefore routed again
  within their clusters, on met1 and met2, instead of losing only the
  branches of the spares taken (run 33). After A1 the reach of the spares
  left is reported and not judged: ``a21o_2`` and ``mux2_2`` lie up to 321 um
  from some cells of the adapt and host regions, so a later revision there
  runs longer wires or uses other kinds.
- The loads that A1's joined nets already had keep their wiring, but not
  exactly their slack: the added pin and stub cost the loads of
  ``frame_err``'s local copy up to 22 ps and those of the core clear up to
  27 ps of setup (``make check-a1-loads``); none is near a limit.
- In the reverse-order build of release 1.5, A1's steps ran first and A0's
  after, each in a fresh clone, with 6 layout threads where the release run
  used 8; the layouts came out byte for byte the same.
