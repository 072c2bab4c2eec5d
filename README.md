# Suining-XTC

Suining-XTC is the cross-talk and preamplifier-response corrector of a segmented
germanium digitizer node. It takes each validated event of one 36-segment
crystal and its core (37 traces of 72 samples) over a 64-bit valid/ready link,
forms every corrected channel from all 37 traces with a twelve-lane
multiply-accumulate array and the inverse cross-talk matrix, removes the
preamplifier decay, and sends the corrected event out on a second link. On
single-segment events it adapts that segment's column of the matrix. It is one
flat block on sky130 (sky130_fd_sc_hd) with eight 512x32 SRAMs, clocked at
82.5 MHz, with a 32-bit AHB-Lite slave.

![layout](doc/layout.png)

*The routed frozen layout of release 1.4 (`make doc-picture`, run 30; runs 31, 32 and 37 built the same DEF; revision A1 differs from it in met3 and below only).*

The design is **signed off**: from a fresh checkout of release 1.5 (commit
`d0c2da2`), `make signoff` with the release bars gave SIGNOFF PASS at `xtc`
(the frozen design), at `xtc_eco` (the ECO onto the updated kit) and at
`xtc_a1` (revision A1), every own check passed on all three, and the idle
runs met their power bound (run 37). Release 1.4 (`2c65bba`) is revision A0,
the tape-out base with 1,561 spare cells and a `REVISION` register on eight
tie cells. Release 1.5 is revision A1, a metal-only change of A0's ECO
layout that uses 11 of those spares: `REVISION` reads 0xA1, and it adds
`IRQ_SET` and the `OVERFLOW` bit of `FRAME_ERRORS`. Some figures that release
1.4 aimed to keep from release 1.3 were not kept; they are marked "missed"
below and listed under Open items. The RTL of revision A0 is frozen at
commit `352115b`; revision A1's RTL is A0's with `eco/a1/rtl.patch`.

## Targets and results

Figures are from the release run of release 1.5 (run 37, commit `d0c2da2`,
rebuilt from a fresh checkout); the frozen design's and the ECO's equal
release 1.4's, whose layouts it rebuilt byte for byte. Figures on paths through the SRAMs, and power
and IR drop, are estimates, because the SRAMs have a typical view only.

| target | specification | frozen design | ECO, updated kit | revision A1 | status |
|---|---|---|---|---|---|
| core clock, setup | 12.12 ns at ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | +0.893 ns | +0.809 ns | +0.809 ns | met |
| hold | at ff_n40C_1v95, 0.05 ns uncertainty | +0.124 ns | +0.150 ns | +0.150 ns | met |
| setup kept for the ECO | at least 0.3 ns at ss (plan) | +0.893 ns | | | met |
| fabric clock, scan shift | 50 MHz; 25 MHz in shift | every mode and corner passes | every mode and corner passes | every mode and corner passes | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | none over | none over | none over | met |
| clock insertion delay | at most 3.5 ns over all clk_core sinks with the SRAM pins (own check) | 3.251 ns at ss | 3.412 ns at ss | 3.412 ns at ss | met |
| kept from 1.3: insertion | 3.2 ns frozen, 3.4 ns ECO | 3.251 ns | 3.412 ns | 3.412 ns | missed by 51 and 12 ps |
| clock skew | at most 0.7 ns, same sinks (own check) | 0.623 ns | 0.691 ns | 0.691 ns | met |
| kept from 1.3: skew | 0.55 ns frozen, 0.7 ns ECO | 0.623 ns | 0.691 ns | 0.691 ns | frozen missed |
| clock-pin slew | at most 150 ps at tt_025C_1v80 (sign-off); 140 ps kept from 1.3 | 139.1 ps | 145.5 ps | 145.5 ps | 140 ps missed on the ECO |
| SRAM clock pins | no later than their read-data registers | all ahead at every corner | all ahead at every corner | all ahead at every corner | met |
| cycles per event | at most 8,700 | 8,449 | 8,449 | 8,449 | met |
| events per second | at least 6,000 | 9,765 | 9,765 | 9,765 | met |
| outline | 1.4 : 1, 45% at the floorplan, fixed at RTL freeze | die 2,975.28 x 2,132.48 um, 45.03% | same die | same die | met |
| utilization at the end | with the spares in (own check) | 46.98% | 46.98% | 46.98% | |
| static IR drop | at most 3% per rail, fed at the met5 strap ends, 4 mW per SRAM | 0.53% (9.6 mV) | 0.53% (9.6 mV) | 0.53% (9.6 mV) | met |
| signal layers | met1 to met4 | routing check passes | routing check passes | routing check passes | met |
| DRC, LVS | no marker | pass | pass | pass | met |
| power, workload | at most 125 mW at tt (goal of the configuration) | 108.47 mW | 109.57 mW | 109.57 mW | met |
| power, idle stretch | at most 55 mW at tt (goal of the idle configuration) | 44.23 mW | 44.59 mW | 44.59 mW | met |
| kept from 1.3: power | within 1 mW of 105.93 / 106.94 mW workload, 41.38 / 41.64 mW idle | +2.54, +2.85 mW | +2.63, +2.95 mW | | missed (spare clock branches, below) |
| withdrawn cells | none left in netlist, DEF and GDS | | none (own check) | none (own check) | met |
| SRAMs and standard cells in place | every SRAM, at least 95% of cells | | every SRAM, 56,923 of 56,926 logic and clock cells (99.99%) | every cell of the ECO, name, master, place and orientation (frozen check) | met |
| spare cells | about 2% of the standard cells, in clusters | 1,561 cells (1,355 spares and 206 ties), 16,812 um2, 2.7% of the 56,978 placed cells (2.4% without the ties) | the same, every one in place | 11 spares used, 1,550 left | met |
| spare reach | every logic kind within 250 um of every logic cell; a flip-flop of each domain within 250 um of every register of it (own check) | worst 234.5 um, flip-flops 204.4 um | worst 234.5 um, flip-flops 204.4 um | reported only: worst 321 um (a21o_2, mux2_2), flip-flops 206.6 um | met on A0; A1 reported |
| spares unchanged | no stage moves, resizes, swaps or removes a spare (own check) | 1,561 of 1,561 as at the stitch stage | 1,561 of 1,561 | 1,561 of 1,561 in place, 11 rewired | met |
| REVISION register | reads 0xA0 from eight named ties; a swapped tie changes it (own check) | pass, swaps read 0xA1 and 0x20 | pass | reads 0xA1; swaps read 0xA0 and 0x21 | met |
| A1 against the ECO | metal only: no cell added, removed, resized or moved; base layers, clock tree, ports, pins, pin order, outline and via3 to met5 held (sign-off's frozen check) | | | 0 of each; 33 nets rerouted, as the patch's list | met |
| A1's masks | li1 to met3 only (own comparison of the GDS) | | | li1, mcon, met1, via, met2, via2, met3 changed (li1 with no change of area); 45 others the same | met |
| A1 timing and power against the ECO | insertion, skew, clock-pin slew within 5 ps; power within 0.5 mW | | | 0 ps, 0 ps, 0 ps; +0.001 mW workload and idle | met |
| testbench, coverage, mutants | 12 runs; 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 462 of 463 branches, 28 of 30 and 16 of 20 | same RTL | 12 runs with the A1 cases; 100% lines, 467 of 468 branches; 28 of 30 and 16 of 20 | met |
| scan | eight chains, full scan, capture behind every gate (own check) | every chain shifts; every unit and SRAM gate seen closed and open at capture | the same | the same, with the OVERFLOW register among the captured ones | met |
| size | about 38,000 cells | 42,567 synthesized cells | | 42,332 synthesized cells | +12% on the estimate |

Over the idle stretch (clocks running, corrector started, no event) 32 mW of
the 44.2 mW is the 4 mW a macro that the specification charges for the SRAMs
whatever they do. Of the 2.54 mW that the frozen design's workload power rose
from release 1.3, the spare flip-flops' clock branches take 1.99 mW and the
spare cells themselves 0.41 mW (the sign-off run's instance table). The
branches are free-running clock buffers and delay cells, so they toggle over
the idle stretch too. The test enable on `scan_en` changes nothing in use,
because `scan_en` is 0 there.

## Release 1.5

Release 1.5 is revision A1, commit `d0c2da2`. It is made from revision A0's
ECO layout by metal alone and uses A0's spare cells and revision ties. Since
1.4 it has:

- `REVISION` reading 0xA1 (bit 0's tie drives its net from `HI`), `IRQ_SET`
  at 0x0018 (write 1 to set an `IRQ_STATUS` bit) and `FRAME_ERRORS[16]`
  (`OVERFLOW`), as the interface description gives them; A0 still reads
  0xA0, answers ERROR at 0x0018 and reads 0 in bit 16;
- A1's RTL as a patch of A0's slave and crossings (`eco/a1/rtl.patch`),
  applied by make to a copy in `build/a1`, its own design description
  (`design_a1.json`), synthesis, layout, sign-off configurations
  (`signoff/xtc_a1.toml`, `signoff/xtc_a1_idle.toml`), own checks and views,
  all under `build/a1`;
- the patch itself (`eco/a1/patch.tcl`): 11 spares (two `nand2_2`, a
  `nor2_2`, two `inv_2`, three `a21o_2`, a `buf_8`, a `mux2_2` and a
  `sdfrtp_1`), the pin D of the slave's address decode moved to its pin C's
  net, and the revision tie; the patch table (`eco/a1/patch_table.csv`) gives
  each cell, its role, the nets it joins, its distance and its setup and hold;
- stubs and new nets on met1 to met3 only, routed beside the held wiring of
  every other net and spliced in (`eco/a1/stub_route.py`); the masks that A1
  changes are li1, mcon, met1, via, met2, via2 and met3 (integration notes),
  and the base layers and via3 to met5 are the ECO's;
- the testbench's host run with `IRQ_SET`, the framing run with 65,540
  one-beat framing errors for `OVERFLOW`, and the stop run with host and
  adaptation writes to CM0 while `scan_mode` is 1, which catches the mutant
  that survived release 1.4.

Releases 1.0 to 1.4 stay at their commits (1.4 is `2c65bba`); of them only
1.4's layouts were rebuilt for this release, as A1's base.

## Release 1.4

Release 1.4 is revision A0, the base that the block is taped out on. It is
commit `2c65bba`. Since 1.3 it has:

- 1,561 spare cells in 103 clusters of twelve logic kinds, a scan flip-flop
  and two tie cells, with a spare clock gate and clock buffer in each of the
  seven regions, so that a later revision (A1) can change the function by
  metal alone on the ECO database; every logic kind lies within 250 um of
  every logic cell and a spare flip-flop of each clock domain within 250 um of
  every register of it, on both designs (`scripts/check_spares.py`); the
  spares are fixed at the stitch stage and no later stage or the ECO moves,
  resizes or removes one;
- the read-only `REVISION` register at 0x001C, which reads 0xA0, each bit
  from a tie cell of its own that a metal change can flip (integration
  notes), checked on both final netlists by `make check-revision`;
- every clock gate's test enable on `scan_en`, so that the gates follow their
  enables at capture, shown by the scan check's capture test;
- next-value checks on the lanes' and the deconvolution stage's gates;
- the spare flip-flops on the clock tree without gates: on a free-running
  leaf within 100 um, or on a branch of their own from the nearest upper-level
  net, and the placed tree sized by measurement (runs 22 to 25);
- an empty open-items list, and the RTL freeze moved to `352115b`.

Releases 1.0 (`c580cf5`), 1.1 (`5da3166`), 1.2 (`65de570`) and 1.3
(`51b1d2c`) remain buildable from their commits.

## Release 1.3

Release 1.3 is commit `51b1d2c`. Since 1.2 it has:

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
- the RTL freeze moved to `f9f7bdc`, with the idle power breakdown of run 19
  as its reason;
- power goals of 125 mW on the workload and 55 mW over the idle stretch in
  the sign-off configurations, and `make signoff` running the idle ones;
- the clock tree's settings in a file of their own, so that a change of them
  reruns the flow from the tree stage, and the SRAM's Liberty read last, so
  that the flow's port slews equal sign-off's (run 18).

## Release 1.2

Release 1.2 is commit `65de570`. Since 1.1 it has:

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
- `make clock-budget`, which sets the tree's budget beside the built tree.

Releases 1.0 (`c580cf5`) and 1.1 (`5da3166`) remain buildable from their
commits.

## Release 1.1

Release 1.1 is commit `5da3166`. Its layouts are those of release 1.0. Since
1.0 it has:

- hand-off SPEF and Liberty extracted in OpenROAD as the sign-off command
  extracts, held to sign-off's parasitics within 1% and its clock arrivals
  within 20 ps by the views' check (run 10);
- equivalence proofs of the final netlists of both designs, which are the
  netlists handed off, as steps of `make signoff`;
- the diagnosis of the clock tree (`make clock-diagnosis`, run 11), the tree
  structures that were tried (run 12), and the cause of the global route's
  intermediate overflow (run 13);
- the ECO's idle power.

Release 1.0 remains commit `c580cf5` and builds from it.

## Release 1.0

Release 1.0 is commit `c580cf5`: the RTL frozen at `2565451`, the flow, the
ECO on the updated kit and the hand-off views of both designs. From a fresh
checkout, `make signoff` rebuilt both layouts and gave SIGNOFF PASS at `xtc`
and at `xtc_eco`, with every own check passing but the ECO's clock check.
`signoff run --release` then gave SIGNOFF PASS on both configurations. It is
released with that miss open and is not signed off (run 09).

## Open items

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
- The ECO's skew is 0.691 ns against the clock check's 0.7 ns, so a change
  that adds to it may fail that check.
- The global route prints overflowing gcell edges in its intermediate rounds
  at the mouth of the channel between TB5 and CM1. Its final table shows none
  and detailed routing is clean (run 13).
- The clock budget's wire model still falls short of the built tree; the plan
  reads 0.3 to 0.4 ns below the placed tree, and the placed tree is now sized
  by measurement instead.
- The sign-off command's RTL check leaves some registers' next states, products
  of the lanes, the adaptation unit and the deconvolution stage, to 64 random
  runs of 20,000 cycles. The project's equivalence proofs compare the outputs
  and SRAM pins that they feed (verification notes).
- Seven mutants of the sign-off command survive (verification notes). New in
  release 1.4 are `u_adapt.accumulate_read` without its reset, which no input
  can show, and `scan_mode` stuck at 0 in CM0's chip select, which the
  testbench cannot show because it holds `scan_mode` at 0.
- The spare clock gates' recipe in the integration notes is proved only when a
  later revision first uses one; revision A1 uses none.
- **Revision A1's spare plan findings.** The tie nets of A0's clusters run a
  met1 trunk over the spares' inputs: 72 of the 112 inputs of the five
  clusters nearest the patch had no access point while their trunk stayed.
  The tie nets of the four clusters that A1 uses were therefore routed again
  within their clusters, on met1 and met2, instead of losing only the
  branches of the spares taken (run 33). After A1 the reach of the spares
  left is reported and not judged: `a21o_2` and `mux2_2` lie up to 321 um
  from some cells of the adapt and host regions, so a later revision there
  runs longer wires or uses other kinds.
- The loads that A1's joined nets already had keep their wiring, but not
  exactly their slack: the added pin and stub cost the loads of
  `frame_err`'s local copy up to 22 ps and those of the core clear up to
  27 ps of setup (`make check-a1-loads`); none is near a limit.
- In the reverse-order build of release 1.5, A1's steps ran first and A0's
  after, each in a fresh clone, with 6 layout threads where the release run
  used 8; the layouts came out byte for byte the same.

## Hand-off views

`make views` writes the views of the frozen design to `build/views/frozen` and
those of the ECO to `build/views/eco`, checks them against each other, and
holds their parasitics to those of the sign-off run (run 10). Once revision
A1's layout exists, it also writes A1's set to `build/a1/views`, which adds the
patch table and the report of the masks changed against the ECO.
Each set holds the GDS, a LEF abstract, a Liberty timing model and SPEF at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist with and without
supply pins, a stand-alone SDC for each mode, the pin order
(`xtc_pins.csv`) and the table of spare cells (`xtc_spares.csv`). The tables
of release 1.4 are committed as `doc/spare_cells_frozen.csv` and
`doc/spare_cells_eco.csv`, written by `scripts/check_spares.py`. The
integration notes describe them.

## Using it

You need the installed tools of the flow (see `tools/README.rst`), Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command of continuous integration |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages through placement |
| `make gds` | the frozen layout through the final GDS |
| `make eco` | the kit update and the ECO on the frozen layout (`build/eco`) |
| `make views` | the hand-off views of both designs, and of revision A1 once its layout exists |
| `make signoff` | every layout, the sign-off runs of the frozen design, the ECO and revision A1, the own checks and the idle power runs of all three |
| `make a1` | revision A1: its RTL patched in a copy, its synthesis and its layout on the ECO (`build/a1`) |
| `make signoff-a1`, `make views-a1` | revision A1's sign-off runs and own checks alone, and its hand-off views |
| `make doc-picture` | the routed layout picture in `doc/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make check-spares`, `make check-revision` | the spare cells of the frozen layout, and the REVISION ties of a netlist |
| `make equiv-final`, `make equiv-eco` | equivalence of the frozen design's and the ECO's final netlists with the RTL |
| `make clock-diagnosis` | tables of the frozen clock tree at ss under the kit's and the updated rules |
| `make clock-budget` | the clock tree's budget beside the built tree, level by level (after `make clock-diagnosis`) |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` |

Every build output goes to `build/`, and everything of revision A1 to
`build/a1`. A stage runs again only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench, its open-items list and its generated cases |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and view scripts and settings, and the kit scripts |
| `eco/` | the ECO's stages on the frozen layout, and revision A1's patch on the ECO |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, verification notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
