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

*Revision B0's routed layout with the clock trunk drawn in cyan, from the south-west corner up the west edge and along the foot of the centre channel to where the lane areas join (`make b0-doc-picture`, run 44).*

## Targets and results

The frozen design's, the ECO's and revision A1's figures are from run 43,
the release run of release 1.6 (commit `0874ce2`, `make signoff` with the
release bars from a fresh checkout), which rebuilt the layouts of release 1.5
byte for byte (run 37, commit `d0c2da2`). Revision B0's figures are from run
44, the release run of release 1.7 (commit `9476502`, `make signoff-b0` with
the release bars from a fresh checkout), which laid out B0's mended RTL.
Figures on paths through the SRAMs, and power and IR drop, are estimates,
because the SRAMs have a typical view only. B0 is held to the same limits and
the release 1.3 power bounds, and its outline is its own (60% at the
floorplan).

| target | specification | frozen design | ECO, updated kit | revision A1 | revision B0, updated kit | status |
|---|---|---|---|---|---|---|
| core clock, setup | 12.12 ns at ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | +0.893 ns | +0.809 ns | +0.809 ns | +0.702 ns | met |
| hold | at ff_n40C_1v95, 0.05 ns uncertainty | +0.124 ns | +0.150 ns | +0.150 ns | +0.106 ns | met |
| setup kept for the ECO | at least 0.3 ns at ss (plan) | +0.893 ns | | | +0.702 ns (B0: kept for a later metal revision) | met |
| fabric clock, scan shift | 50 MHz; 25 MHz in shift | every mode and corner passes | every mode and corner passes | every mode and corner passes | every mode and corner passes | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | none over | none over | none over | none over | met |
| clock insertion delay | at most 3.5 ns over all clk_core sinks with the SRAM pins (own check) | 3.251 ns at ss | 3.412 ns at ss | 3.412 ns at ss | 3.337 ns at ss | met |
| kept from 1.3: insertion | 3.2 ns frozen, 3.4 ns ECO | 3.251 ns | 3.412 ns | 3.412 ns |  | missed by 51 and 12 ps |
| clock skew | at most 0.7 ns, same sinks (own check) | 0.623 ns | 0.691 ns | 0.691 ns | 0.487 ns | met |
| kept from 1.3: skew | 0.55 ns frozen, 0.7 ns ECO | 0.623 ns | 0.691 ns | 0.691 ns |  | frozen missed |
| clock-pin slew | at most 150 ps at tt_025C_1v80 (sign-off); 140 ps kept from 1.3 | 139.1 ps | 145.5 ps | 145.5 ps | 141.6 ps | 140 ps missed on the ECO |
| SRAM clock pins | no later than their read-data registers | all ahead at every corner | all ahead at every corner | all ahead at every corner | all ahead at every corner (+0.032 ns at least) | met |
| cycles per event | at most 8,700 | 8,449 | 8,449 | 8,449 | 8,449 | met |
| events per second | at least 6,000 | 9,765 | 9,765 | 9,765 | 9,765 | met |
| outline | 1.4 : 1, 45% at the floorplan, fixed at RTL freeze | die 2,975.28 x 2,132.48 um, 45.03% | same die | same die | die 2,975.28 x 1,604.80 um (4,774,729 um2, bound 4,786,000), 60.03% | met |
| utilization at the end | with the spares in (own check) | 46.98% | 46.98% | 46.98% | 62.53% |  |
| static IR drop | at most 3% per rail, fed at the met5 strap ends, 4 mW per SRAM | 0.53% (9.6 mV) | 0.53% (9.6 mV) | 0.53% (9.6 mV) | 0.57% (10.2 mV) | met |
| signal layers | met1 to met4 | routing check passes | routing check passes | routing check passes | routing check passes | met |
| DRC, LVS | no marker | pass | pass | pass | pass | met |
| power, workload | at most 125 mW at tt (goal of the configuration) | 108.47 mW | 109.57 mW | 109.57 mW | 108.02 mW | met |
| power, idle stretch | at most 55 mW at tt (goal of the idle configuration) | 44.23 mW | 44.59 mW | 44.59 mW | 42.95 mW | met |
| kept from 1.3: power | within 1 mW of 105.93 / 106.94 mW workload, 41.38 / 41.64 mW idle | +2.54, +2.85 mW | +2.63, +2.95 mW | | | missed (spare clock branches, below) |
| withdrawn cells | none left in netlist, DEF and GDS | | none (own check) | none (own check) | none, synthesized on the updated kit (own check) | met |
| SRAMs and standard cells in place | every SRAM, at least 95% of cells | | every SRAM, 56,923 of 56,926 logic and clock cells (99.99%) | every cell of the ECO, name, master, place and orientation (frozen check) | | met |
| spare cells | about 2% of the standard cells, in clusters | 1,561 cells (1,355 spares and 206 ties), 16,812 um2, 2.7% of the 56,978 placed cells (2.4% without the ties) | the same, every one in place | 11 spares used, 1,550 left | 1,062 spares and 1,062 ties in 83 clusters: 15,940 um2, 1.9% of the 55,537 other standard cells (3.8% with the ties); 0 of 2,124 tied inputs without access; 52 flip-flops, their branches 0.86 mW | met |
| spare reach | every logic kind within 250 um of every logic cell; a flip-flop of each domain within 250 um of every register of it (own check) | worst 234.5 um, flip-flops 204.4 um | worst 234.5 um, flip-flops 204.4 um | reported only: worst 321 um (a21o_2, mux2_2), flip-flops 206.6 um | worst 241.1 um (nand2_4), flip-flops 220.3 um | met on A0; A1 reported |
| spares unchanged | no stage moves, resizes, swaps or removes a spare (own check) | 1,561 of 1,561 as at the stitch stage | 1,561 of 1,561 | 1,561 of 1,561 in place, 11 rewired | 2,124 of 2,124 as at the stitch stage | met |
| REVISION register | reads 0xA0 from eight named ties; a swapped tie changes it (own check) | pass, swaps read 0xA1 and 0x20 | pass | reads 0xA1; swaps read 0xA0 and 0x21 | reads 0xB0; swaps read 0xB1 and 0x30 | met |
| A1 against the ECO | metal only: no cell added, removed, resized or moved; base layers, clock tree, ports, pins, pin order, outline and via3 to met5 held (sign-off's frozen check) | | | 0 of each; 33 nets rerouted, as the patch's list | | met |
| A1's masks | li1 to met3 only (own comparison of the GDS) | | | li1, mcon, met1, via, met2, via2, met3 changed (li1 with no change of area); 45 others the same | | met |
| A1 timing and power against the ECO | insertion, skew, clock-pin slew within 5 ps; power within 0.5 mW | | | 0 ps, 0 ps, 0 ps; +0.001 mW workload and idle | | met |
| testbench, coverage, mutants | 12 runs; 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 463 of 463 branches, 28 of 30 and 16 of 20 | same RTL | 12 runs with the A1 cases; 100% lines, 468 of 468 branches; 28 of 30 and 16 of 20 | 12 runs with the B0 cases and B0's own sections; 100% lines and branches; 28 of 30 and 16 of 20 | met |
| scan | eight chains, full scan, capture behind every gate (own check) | every chain shifts; every unit and SRAM gate seen closed and open at capture | the same | the same, with the OVERFLOW register among the captured ones | every chain shifts; every gate seen closed and open at capture | met |
| size | about 38,000 cells | 42,567 synthesized cells | | 42,332 synthesized cells | 42,062 synthesized cells | +12% on the estimate |

Over the idle stretch (clocks running, corrector started, no event) 32 mW of
the 44.2 mW is the 4 mW a macro that the specification charges for the SRAMs
whatever they do. Of the 2.54 mW that the frozen design's workload power rose
from release 1.3, the spare flip-flops' clock branches take 1.99 mW and the
spare cells themselves 0.41 mW (the sign-off run's instance table). The
branches are free-running clock buffers and delay cells, so they toggle over
the idle stretch too. The test enable on `scan_en` changes nothing in use,
because `scan_en` is 0 there.

## Status

Revisions A0, A1 and B0 are **signed off**. From a fresh checkout of release
1.6 (commit `0874ce2`), `make signoff` with the release bars gave SIGNOFF PASS
at `xtc` (the frozen design), at `xtc_eco` (the ECO onto the updated kit) and
at `xtc_a1` (revision A1), every own check passed, and the idle runs met their
power bound (run 43). From a fresh checkout of release 1.7 (commit
`9476502`), `make signoff-b0` with the release bars gave SIGNOFF PASS at
`xtc_b0` (revision B0 with the mended RTL), every own check of B0 passed, its
idle run met its bound, and `release-sums` found A0's and A1's netlists and
final DEFs equal to release 1.5's (run 44).

Release 1.4 (`2c65bba`) is revision A0, the tape-out base with 1,561 spare
cells and a `REVISION` register on eight tie cells. Release 1.5 (`d0c2da2`)
is revision A1, a metal-only change of A0's ECO layout that uses 11 of those
spares: `REVISION` reads 0xA1, and it adds `IRQ_SET` and the `OVERFLOW` bit
of `FRAME_ERRORS`. Some figures that release 1.4 aimed to keep from release
1.3 were not kept; they are marked "missed" in the table above and listed
under Open items. The RTL of revision A0 is frozen at commit `352115b`;
revision A1's RTL is A0's with `eco/a1/rtl.patch`.

Revision B0 is A1's function with `REVISION` reading 0xB0, laid out anew on
the updated kit in A0's arrangement with a lower centre channel: a die of
2,975.28 x 1,604.80 um (4.77 mm2 against A0's 6.34 mm2) at 60% starting
utilization. Every mask is new. Release 1.7 mends two faults of the shared
RTL in B0: the held buses of the clock-domain crossing keep their values
through a fabric reset, and each event is classified with the `THRESH` taken
with its first beat. A0, A1 and release 1.6's B0 have both faults. B0's RTL
(`build/b0/rtl`, made from `rtl/`, `eco/a1/rtl.patch` and `b0/rtl.patch`),
synthesis (42,062 standard cells, none withdrawn) and layout (`make b0-gds`,
settings in `flow/config_b0.tcl` and `flow/clock_config_b0.tcl`) are built
under `build/b0`. The arrangement was chosen against a column form at global
route (run 40), the layout's closure is run 42, and the layout of the mended
RTL is run 44.

The releases, newest first, and what each one changed are listed in the
[Release history](doc/release_history.rst).

## Open items

- B0's worst setup path is now `tout_ready` to the packer's data (+0.702 ns at sign-off). In release 1.6's layout it was the core reset's release to the lanes (+0.565 ns), and in the one before that the release to the slave's copies (+0.137 ns), so the reset's release is still the path that a later change of B0 should watch.
- A spare clock gate of B0 stands up to 18.0 um from its spare clock buffer against the spare check's 20 um (run 44).
- Release 1.4 misses some figures kept from release 1.3, though every one is within the specification's limits and sign-off's ([detail][open-items]).
- The ECO's skew is 0.691 ns against the clock check's 0.7 ns, so a change that adds to it may fail that check.
- The global route prints overflowing gcell edges in its intermediate rounds, though its final table shows none ([detail][open-items]).
- The clock budget's wire model still falls short of the built tree ([detail][open-items]).
- The sign-off command's RTL check leaves some registers' next states to 64 random runs (verification notes).
- Some mutants of the sign-off command survive, and the verification notes give each one's reason.
- The spare clock gates' recipe in the integration notes is proved only when a later revision first uses one, and A1 uses none.
- The tie nets of the four spare clusters that A1 uses were routed again, and the reach of the spares left is reported only ([detail][open-items]).
- The pins and stubs that A1 adds cost the loads already on its joined nets up to 27 ps of setup, and none is near a limit ([detail][open-items]).
- The reverse-order build of release 1.5 gave the same layouts byte for byte ([detail][open-items]).

[open-items]: doc/release_history.rst#open-items-in-detail

## Hand-off views

`make views` writes the views of the frozen design to `build/views/frozen` and
those of the ECO to `build/views/eco`, checks them against each other, and
holds their parasitics to those of the sign-off run (run 10). Once revision
A1's layout exists, it also writes A1's set to `build/a1/views`, which adds the
patch table and the report of the masks changed against the ECO, and once
revision B0's exists, B0's set to `build/b0/views` (run 43 wrote all four,
and run 44's checkout wrote B0's again from the mended RTL's layout).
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
| `make views` | the hand-off views of the frozen design and the ECO, and of revisions A1 and B0 once their layouts exist |
| `make signoff` | every layout, the sign-off runs of the frozen design, the ECO and revisions A1 and B0, the own checks and the idle power runs of all four, and the release sums |
| `make a1` | revision A1: its RTL patched in a copy, its synthesis and its layout on the ECO (`build/a1`) |
| `make signoff-a1`, `make views-a1` | revision A1's sign-off runs and own checks alone, and its hand-off views |
| `make b0`, `make b0-place`, `make b0-gds` | revision B0: its RTL in a copy, its synthesis on the updated kit, its layout through placement and through the GDS (`build/b0`) |
| `make signoff-b0`, `make check-b0-floorplan` | revision B0's sign-off run and own checks of its final layout, and the floorplan check of its placed design |
| `make views-b0`, `make b0-doc-picture` | revision B0's hand-off views (`build/b0/views`), and its routed layout with the clock trunk drawn for this README |
| `make b0-figures`, `make b0-congestion` | the data-flow paths and the congestion map of a B0 layout, for the floorplan comparison (`B0_LAYOUT_DIR`, `B0_CONFIG`) |
| `make release-sums` | A0's and A1's netlists and final DEFs against release 1.5's sha256 |
| `make doc-picture` | the routed layout picture in `doc/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make check-spares`, `make check-revision` | the spare cells of the frozen layout, and the REVISION ties of a netlist |
| `make equiv-final`, `make equiv-eco` | equivalence of the frozen design's and the ECO's final netlists with the RTL |
| `make clock-diagnosis` | tables of the frozen clock tree at ss under the kit's and the updated rules |
| `make clock-budget` | the clock tree's budget beside the built tree, level by level (after `make clock-diagnosis`) |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` |

Every build output goes to `build/`, everything of revision A1 to
`build/a1` and everything of revision B0 to `build/b0`. A stage runs again only when the content of its inputs changes.

## Layout of the repository

| folder or file | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench, its open-items list and its generated cases |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and view scripts and settings, revision B0's settings file (`config_b0.tcl`), and the kit scripts |
| `eco/` | the ECO's stages on the frozen layout, and revision A1's patch on the ECO |
| `b0/` | revision B0's RTL change (`rtl.patch`) and its make include (`b0.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, verification notes, design review, release history (`release_history.rst`) |
| `runs/` | table of runs and a record of each run that decided something |
| `design.json`, `design_a1.json`, `design_b0.json` | design descriptions of revisions A0, A1 and B0 |
